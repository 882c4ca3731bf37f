# Kyushu-RLD

Kyushu-RLD is the return-link burst demultiplexer and aligner of a
beam-hopping payload processor, in IHP SG13G2 at 115.2 MHz. Four port slices
(`rld_slice`, one hardened partition placed four times) take the MF-TDMA
bursts of 32 carriers from the demodulator bank on the west edge, check their
header and CRC-16, stamp them with superframe, slot and beam, hold them for two
slots and release them through a 4x4 crossbar to four output ports on the east
edge. The top (`rld_top`) owns the hopping plans, the slot timing, the
crossbar, the framers with their credit counts, the per-beam counters and the
APB register block.

![Routed top level, run top-10](runs/top-10.png)

The design is **not signed off**. The slice is signed off: its full
`signoff run` gives SIGNOFF PASS (run slice-10). The top is routed to GDS on
the routed slice, and its full sign-off run (run top-10) passes 26 checks,
DRC and LVS of the whole die among them, but misses setup by 0.430 ns and
hold by 0.004 ns, and slew, capacitance, clock-pin slew and one antenna net
are open. Those misses stand in signoff/pending with their figures. An
earlier top (run top-09) missed setup by 0.189 ns and met hold.

## Targets and results

Every figure comes from the RTL of commit 9809850 (frozen, see below) and
names the run that made it (runs/README.rst and the record beside it, which
gives the commit of its flow). Flat figures read both routed levels with
extracted parasitics. Top figures are judged through the slice's Liberty
views, as sign-off does.

| target | specification | measured | run |
|---|---|---|---|
| `clk_core`, slice | 8.68 ns, setup uncertainty 0.26 ns, hold 0.05 ns, 5% OCV | SIGNOFF PASS, both modes, every corner: setup +0.140 ns (slow), hold +0.025 ns (fast) | slice-10 |
| `clk_core`, top | as above | full sign-off run: setup -0.430 ns (slow, 10 endpoints, a crossbar FIFO read pointer to the port arbiters), hold -0.004 ns (fast, one FIFO scan input); run top-09: -0.189 ns and +0.032 ns | top-10, top-09 |
| flat timing | both levels, both corners and modes | func setup -0.430 ns (slow), hold -0.001 ns (fast), both in the top's own logic; shift setup passes; no path inside or across a slice fails (worst +0.132 ns setup, +0.059 ns hold) | checks-03 (slice-10, top-10) |
| slice budgets | every placed instance | worst margin +0.251 ns (`u_slice0`) | checks-03 |
| release latency | at most 8 cycles | 6 cycles, every uncontended burst (RTL) | bench `test=workload`, `test=shared` |
| throughput | 14.7 Gb/s | 14.747 Gb/s (RTL) | bench `test=workload` |
| coverage | 90% of lines and branches | slice 100% and 98.6%, top 99.8% and 98.5% | slice-10, top-10 |
| slice utilization | 52% | 52.7% (cells and SRAMs over the core) | slice-10 |
| outline | 1.5 : 1 rectangle | 3339.84 x 2226.42 um (1.500) | top-10 |
| channels between slices | at most 30 um | 223.0 um (band) and 540.5 um (strip), both holding the top's logic | checks-02 |
| slice layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, grid as specified, routing check passed | slice-10 |
| top layers | signals to TopMetal1, grid Metal5, TopMetal1, TopMetal2 | signals Metal2 to TopMetal1, routing and grid checks passed; no Metal5 straps in the cross | top-10 |
| static IR drop | 1.5% per level | slice 0.062%, top 0.167% | slice-10, top-10 |
| power on the workload | | slice 15.46 mW, top 104.4 mW with its four slices | slice-10, top-10 |
| clock insertion, skew (slow) | | slice 1.85 ns, 0.357 ns; top 3.73 ns, 0.745 ns | slice-10, top-10 |
| DRC, LVS | clean | slice clean; top clean over the whole die, the slices checked in their own run (density rules not checked) | slice-10, top-10 |
| antennas | kit rules | slice clean; top one net at 580 of 200 | slice-10, top-10, antenna-01 |
| scan | every chain shifts | every chain of both routed levels flushes | checks-03 |
| size | about 15,000 cells a level, 75,000 in all, 14 SRAMs | slice 11,166 logic cells at 8 carriers, top 21,351 of its own, 66,015 over both levels; 14 SRAMs | slice-10, top-10 |

The slice holds fewer cells than the plan estimated even at the largest
`CARRIERS` (8), and the top more, mostly in its 32 four-way beam counters.
Neither was padded or cut.

## RTL freeze

The RTL is frozen at commit 9809850, the last commit that changed rtl/. From
here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit. The first such candidate is the beam counters'
four-way add, a 16-level ripple that misses setup after routing (runs top-09
and flat-02).

## Status

Closed:

- the specification (doc/plan.rst, doc/interface.rst, doc/floorplan.rst) and
  the design review table (doc/design_review.rst),
- the full-size RTL of both levels, the reference model with its cases, and
  the testbench: eleven runs pass, coverage (over 90% of lines and branches
  at both levels) and the mutant bars run in CI,
- constraints by level and mode, with the top's APB handshake crossings
  listed,
- the slice from RTL to GDS and views, whose full sign-off run passes (run
  slice-10),
- the top from RTL to GDS on the routed slice's views, with diodes at the
  slices' edges, and its full sign-off run (run top-10): DRC and LVS of the
  whole die, crossings, equivalence, rtl, gate-level simulation, bench,
  coverage, mutants, power, IR drop and levels pass; slack fails, and
  antenna, clocks and electrical are open in signoff/pending,
- `make signoff`, which chains every stage of both levels from RTL to GDS,
  runs the sign-off command on each and then the project's own checks; its
  stages ran as make targets for runs slice-10 and top-10, but the whole
  target has not yet run from a clean checkout in one go,
- the own checks on the routed levels: flat timing at both corners and modes,
  the slice budgets in all four placements, clock figures, utilization,
  channels and outline, scan shift through every chain and the four-state
  reset check on the final netlists, and the strict antenna deck (records
  flat-02, scan-02, checks-02 on runs slice-09 and top-09, checks-03 and
  antenna-01 on runs slice-10 and top-10).

Open:

- the top's misses in signoff/pending (run top-10): setup -0.430 ns and
  hold -0.004 ns, 30 pins over the slew limit and one over capacitance, five
  clock pins over 150 ps at the typical corner, one antenna net at 580,
- the timing ECO on the routed top (`make top-eco-gds`): its repair reaches
  +0.09 ns (estimated), but its detailed route stalled on markers at upsized
  clock buffers (run top-09), so it is not part of `make signoff`,
- run top-10, the top that `make signoff` builds (on run slice-10's views),
  came out worse than run top-09: setup -0.430 ns through a 1 pF net that
  a reroute took round the north-east slice by the die edge (3.89 mm of
  wire for a 1.2 mm span; blocking that gap made it longer, run top-10),
  hold -0.004 ns, and a hold repair after global
  route that adds one buffer an iteration; footprint matching was ruled out
  as the cause and is now overridden off in the top's back end, which has not
  been routed since,
- top-09 was placed on the views of run slice-09, which differ from the final
  slice's in timing only; its sign-off reads the final slice's views and GDS,
  and its GDS was merged in a variant of its own, outside `make`,
- the GDS decks' density rules are not checked by the sign-off command,
- the netlist the flow writes (6_final.v) leaves out the antenna diodes that
  its SPEF files name, so the hand-off pair reads two partly unannotated
  drivers (checks-02),
- the top's own `clk_core` flops all stand in scan chain 4 (6,702 flops
  against 3,420 in chains 0 to 3),
- the top's back end keeps every flow setting in every stage (`KEEP_VARS`,
  for the placement search after global route); footprint matching, which it
  also kept, is overridden, and no other kept setting is known to act in
  those stages,
- antenna repair at global route does not foresee the detailed route: both
  routed tops needed three more rounds of diodes, about 40 minutes each run.

Listed weaknesses of the checks are in tb/README.rst (what the testbench does
not check, and the surviving mutants) and in the run records.

## Build and test

The project needs these tools on the machine: `signoff` (the sign-off
command, which judges every level), OpenROAD-flow-scripts with OpenROAD and
Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 PDK with its SRAMs in `$PDK_ROOT`, and Python 3 with pytest.

| command | what it does |
|---|---|
| `make test` | the test command: lock check, pytest (model, check scripts), bench and mutants at both levels, the slice flow through placement with its stage checks, early sign-off of both levels, floorplan check |
| `make signoff` | both levels from RTL to GDS (`slice-backend`, `top-backend`), `signoff run` on each, and `make own-checks` |
| `make slice-backend`, `make top-backend` | one level to GDS; the slice also writes its views for the top |
| `make own-checks` | the project's own checks on the routed levels (scripts/) |
| `make top-eco-gds` | the timing ECO on the routed top, by hand (open) |
| `make xcheck` | four-state reset simulation of the RTL in Icarus |
| `make cases` | regenerates the reference cases in tests/cases/ from the model |

build/ is a link to a folder under /var/cache on the development machines, so
that long results survive a fresh checkout. Every stage is redone when the
content of its inputs changes. A clean `make signoff` takes about four hours
on 15 cores, most of it in the top's detailed route and sign-off.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file (`rld_slice*`, `rld_top*`, wrappers) |
| tb/ | the top-level testbench and the four-state reset check |
| model/ | Python reference model and case generator |
| tests/ | reference cases (tests/cases/) and pytest checks |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configuration and hooks of both levels, flow make targets |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | specification (plan, interface, floorplan) and design review |
| runs/ | run table, run records and layout pictures |
| scripts/ | the project's own checks |

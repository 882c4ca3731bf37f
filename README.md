# Kyushu-RLD

Kyushu-RLD is the return-link burst demultiplexer and aligner of a
beam-hopping payload processor, in IHP SG13G2 at 115.2 MHz. Four port slices
(`rld_slice`, one hardened partition placed four times) take the MF-TDMA
bursts of 32 carriers from the demodulator bank on the west edge, check their
header and CRC-16, stamp them with superframe, slot and beam, hold them for two
slots and release them through a 4x4 crossbar to four output ports on the east
edge. The top (`rld_top`) owns the hopping plans, the slot timing, the
crossbar, the framers, the per-beam counters and the APB register block.

![Routed top level, run top-12](runs/top-12.png)

The design is **not signed off**, and release 1.0 is not made. The slice is
signed off: its full `signoff run` gives SIGNOFF PASS (runs slice-11,
slice-12 and slice-13, the last two from clean builds with the same views).

The latest release run, top-13 (`make -j2 signoff SIGNOFF_FLAGS=--record`
and `make handoff` from a clean checkout of commit 550fe0a, the Makefile at
version 1.0), built and signed off the slice and routed the top, then stopped
at the top's final report: the top's wire settings had given every layer zero
resistance (PSM-0021). Its ECO rounds, its sign-off and the own checks did
not run, and `make handoff` failed on the missing top. The fix is in commit
4f811eb. Run by hand on that run's routed database, the top reads setup
+0.038 ns and hold -0.160 ns before any ECO (-1.972 ns of setup in run
top-12). One ECO round made both worse (setup -0.634 ns, hold -0.368 ns at
the fast corner), and the same round without its clock leaf upsizing, as the
ECO now stands, ends at setup -0.219 ns (one endpoint) and hold +0.020 ns,
with 16 slew pins at two slice outputs, 3 capacitance pins and 3 clock pins
over. These misses and their causes stand in signoff/pending and
runs/top-13.rst.

The targets table holds the last full sign-off figures: the release run
top-12 (commit 59eb075), whose sign-off gave SIGNOFF FAIL with 27 checks
passing, and a second ECO round run by hand on its database, which passed
slack and 28 checks and left one capacitance pin and one clock pin.

## Targets and results

Every figure names the run that made it (runs/README.rst and the record beside
it). Runs slice-12 and top-12 are the release run: `make -j2 signoff
SIGNOFF_FLAGS=--record` and `make handoff` from a clean clone of commit
59eb075 (the top's RTL of commit 0a73507). Run slice-11 and top-11 figures
come from commits 48f864a (RTL) and 69b037d (flow). Flat figures read both
routed levels with extracted parasitics. Top figures are judged through the
slice's Liberty views, as sign-off does.

| target | specification | measured | run |
|---|---|---|---|
| `clk_core`, slice | 8.68 ns, setup uncertainty 0.26 ns, hold 0.05 ns, 5% OCV | SIGNOFF PASS, both modes, every corner: setup +0.140 ns (slow), hold +0.025 ns (fast) | slice-12 (equal to slice-11) |
| `clk_core`, top | as above | sign-off after the release run's ECO: setup -0.171 ns (slow, 1 endpoint, a beam counter's low-half carry), hold -0.032 ns (fast, a scan input of a gated beam counter register), SIGNOFF FAIL with 27 checks passing; before the ECO -1.972 ns and -0.015 ns; after a second ECO round by hand: setup +0.056 ns, hold +0.042 ns, slack passes at every corner and mode | top-12, top-12 ECO round 2 |
| flat timing | both levels, both corners and modes | after the second ECO round: pass, setup +0.056 ns (slow), hold +0.042 ns (fast); after the first: setup -0.171 ns, hold -0.028 ns; no path inside or across a slice fails (worst +0.152 ns setup, +0.069 ns hold) | checks-06, checks-05 |
| slice budgets | every placed instance | met in all four, worst +0.107 ns (`u_slice0` `ev_crc_err` hold) | checks-05, checks-06 |
| release latency | at most 8 cycles | 7 cycles, every uncontended burst (RTL) | bench `test=workload`, `test=shared` |
| throughput | 14.7 Gb/s | 14.747 Gb/s (RTL) | bench `test=workload` |
| coverage | 90% of lines and branches | slice 100% and 99.3%, top 99.6% and 99.1% | slice-12, top-11 |
| slice utilization | 52% | 52.7% (cells and SRAMs over the core) | slice-12 |
| outline | 1.5 : 1 rectangle, frozen | 3339.84 x 2226.42 um (1.500), 7,435,887 um2 of 7,435,900; slice 1,376,204 of 1,376,300 | top-12, slice-12 |
| channels between slices | at most 30 um of gap with no top logic | band 223.0 um (west half 53.4% filled, east half 27.9%), strip 540.5 um (north half 50.9%, south half 51.1%) | checks-05 (check_floorplan.py) |
| slice layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, grid as specified, routing check passed | slice-12 |
| top layers | signals to TopMetal1, grid Metal5, TopMetal1, TopMetal2 | signals Metal2 to TopMetal1, routing and grid checks passed; no Metal5 straps in the cross | top-12 |
| static IR drop | 1.5% per level | slice 0.062%, top 0.149% | slice-12, top-12 |
| power on the workload | | slice 15.46 mW, top 106.8 mW with its four slices | slice-12, top-12 |
| clock insertion, skew (slow) | | slice 1.85 ns, 0.357 ns; top registers 3.57 to 4.40 ns (mean 3.86) | slice-12, checks-05 |
| DRC, LVS | clean | slice clean; top clean over the whole die, the slices checked in their own run (density rules not checked) | slice-12, top-12 |
| antennas | kit rules | slice clean; clean | slice-12, top-12 |
| scan | every chain shifts | every chain of both routed levels flushes; the top's own `clk_core` flops in two chains of 3,572 | checks-05 |
| size | about 15,000 cells a level, 75,000 in all, 14 SRAMs | slice 11,899 cells at 8 carriers, top 22,481 of its own, 65,866 over both levels; 14 SRAMs | slice-12, top-12 |

The channel rule is read as the specification states it for gaps: a gap
between neighbouring slices that holds none of the top's logic is at most
30 um. The band and the strip between the slices are the top's own region,
where its logic and SRAMs stand, so they are not capped. The floorplan check
measures each channel as the rectangle between the facing slice edges and
gives the share of its free area (less the top's SRAMs in it) that the top's
cells fill, from the ECO'd database of run top-12.

The slice holds fewer cells than the plan estimated even at the largest
`CARRIERS` (8), and the top more, mostly in its 32 four-way beam counters.
Neither was padded or cut.

## RTL freeze

The RTL was frozen at commit 9809850. One change has been made since, at
commit 48f864a, for reasons that the routed tops gave (runs top-09 and
top-10): a transit register after each crossbar output register, so that no
path that reads a FIFO and arbitrates also runs down the band (release latency
7 of the specification's 8 cycles), the beam counters' add in two registered
halves, the counters' clear and sample requests registered beside their clock
gates, and scan ports for a second chain through the top's own `clk_core`
flops. It was reviewed as the plan was (doc/design_review.rst, C1 to C4). The
outline did not change.

A second change, at commit 0a73507, decodes the beam counters' clear and
read-sample index before the request register into one select per counter,
so that the sample is an AND-OR behind registered selects (run top-11: the
index fanned out to all 32 counters in the sampling cycle, 5.5 ns of the
read-sample path). It changes no behaviour at the pins, and the bench,
coverage and mutant bars pass on it.

## Status

Closed:

- the specification (doc/plan.rst, doc/interface.rst, doc/floorplan.rst),
  the design review table with the review of the closure change
  (doc/design_review.rst), and the integration notes (doc/integration.rst),
- the full-size RTL of both levels, the reference model with its cases, and
  the testbench: eleven runs pass, every timed header is checked at its
  decision plus 7 cycles, coverage and the mutant bars run in CI,
- constraints by level and mode,
- the slice from RTL to GDS and views, whose full sign-off run passes, also
  from clean builds (runs slice-11, slice-12 and slice-13),
- the top from RTL to GDS through its timing ECO from a clean checkout in one
  `make -j2 signoff` (run top-12): global route with no overflow, one antenna
  round after the first detailed route, an ECO whose reroute converges, and
  DRC, LVS, antennas, IR drop, power, crossings, equivalence and the function
  checks of the top's sign-off (27 of its checks pass; slack, clocks and
  electrical fail),
- the top's slack after a second ECO round (by hand on the release run's
  database): setup and hold pass at every corner and mode in sign-off, which
  passes 28 checks,
- the own checks on the final databases: every part passes after the second
  ECO round (record checks-06); after the release run's single round all but
  flat timing pass (record checks-05).

Open:

- the top's sign-off. Release run top-13 stopped at the top's final report
  (zero layer resistance, fixed in commit 4f811eb, which has not run through
  `make signoff`). On its routed database by hand: setup +0.038 ns and hold
  -0.160 ns before the ECO; after one round of the ECO as it now stands,
  setup -0.219 ns (a repaired net that the ECO timed from placement,
  +0.350 ns estimated), hold +0.020 ns, 16 slew, 3 capacitance and 3 clock
  pins over (signoff/pending). With its clock leaf upsizing, which is taken
  out, the round had ended at hold -0.368 ns on 67 endpoints,
- slice outputs over their slew limit at the crossbar FIFOs (`rel_data[207]`,
  2.61 ns of 2.51 extracted): no repair touches a net that a block drives. A
  buffer at the block pin clears it in a scratch session; in the flow it
  stopped the repair (EST-0104 after global route, DPL-0036 before it, and
  EST-0104 in the ECO), so it is not committed,
- release 1.0 is not made. The Makefile carries version 1.0 since commit
  550fe0a, and run top-13 did not reach the top's sign-off,
- the top's detailed route took 201 minutes in run top-13, most of it on
  markers in the crossbar FIFOs of the strip,
- the slice's repair after global route runs without wire resistance (its
  hook sets capacitance alone); its sign-off reads its own extraction and
  passes,
- the second ECO round, the leaf split that cuts until every group fits and
  the ECO's driver swap for capacitance have not been through a full sign-off
  run; on run top-13's database three clock pins stay at 184.6 ps after the
  split,
- the top's clock skew between gated and ungated branches (registers from
  3.57 to 4.40 ns at the slow corner) is not reduced,
- hold repair after global route fixes one endpoint an iteration, 2.6 s each
  at this size (555 endpoints, 24 minutes in run top-12); in run top-13,
  timed without wire resistance, it stopped after four buffers (RSZ-0064),
- the slice's RTL deviates from the interface in two corner cases found by
  the bench work (tb/README.rst, Not checked): a beat one beat slot late with
  three or four slices on a port after a slot whose length is not a multiple
  of their number, and no `LATE_DROP` for a release more than 32 slots
  behind,
- the GDS decks' density rules are not checked by the sign-off command, and
  the top has no Metal5 straps in the cross.

Listed weaknesses of the checks are in tb/README.rst (what the testbench does
not check, and the surviving mutants) and in the run records.

## Build and test

The project needs these tools on the machine: `signoff` (the sign-off
command, which judges every level), OpenROAD-flow-scripts with OpenROAD and
Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 PDK with its SRAMs in `$PDK_ROOT`, and Python 3 with pytest.

| command | what it does |
|---|---|
| `make test` | the test command: lock check, pytest (model, check scripts), bench, coverage and mutants at both levels, the slice flow through placement with its stage checks, early sign-off of both levels, floorplan check |
| `make -j2 signoff` | both levels from RTL to GDS (`slice-backend`, then the top through two rounds of its timing ECO, `top-eco2-gds`), `signoff run` on each (the slice's beside the top's back end), and `make own-checks`; a release run adds `SIGNOFF_FLAGS=--record` |
| `make slice-backend`, `make top-backend` | one level to GDS; the slice also writes its views for the top |
| `make top-eco-gds`, `make top-eco2-gds` | one or two rounds of the timing ECO on the routed top (flow/scripts/eco.tcl), each with its fill, final report and GDS |
| `make own-checks` | the project's own checks on the final databases (scripts/) |
| `make handoff` | the hand-off views of both levels and the flat reports into build/handoff (doc/integration.rst) |
| `make xcheck` | four-state reset simulation of the RTL in Icarus |
| `make cases` | regenerates the reference cases in tests/cases/ from the model |

build/ is a link to a folder under /var/cache on the development machines, so
that long results survive a fresh checkout. Every stage is redone when the
content of its inputs changes. A clean `make -j2 signoff` took about five
hours on 15 cores in run top-12, most of it in the top's global and detailed
route (43 and 107 minutes) and its sign-off. In run top-13 the top's
detailed route alone took 201 minutes.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file (`rld_slice*`, `rld_top*`, wrappers) |
| tb/ | the top-level testbench and the four-state reset check |
| model/ | Python reference model and case generator |
| tests/ | reference cases (tests/cases/) and pytest checks |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configuration and hooks of both levels, flow and hand-off make targets |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | specification (plan, interface, floorplan), design review and integration notes |
| runs/ | run table, run records and layout pictures |
| scripts/ | the project's own checks |

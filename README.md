# Kyushu-RLD

Kyushu-RLD is the return-link burst demultiplexer and aligner of a
beam-hopping payload processor, in IHP SG13G2 at 115.2 MHz. Four port slices
(`rld_slice`, one hardened partition placed four times) take the MF-TDMA
bursts of 32 carriers from the demodulator bank on the west edge, check their
header and CRC-16, stamp them with superframe, slot and beam, hold them for two
slots and release them through a 4x4 crossbar to four output ports on the east
edge. The top (`rld_top`) owns the hopping plans, the slot timing, the
crossbar, the framers, the per-beam counters and the APB register block.

![Routed top level, run top-11](runs/top-11.png)

The design is **not signed off**. The slice is signed off: its full
`signoff run` gives SIGNOFF PASS (run slice-11, which repeats run slice-10 on
the current flow). The top is routed to GDS with its timing ECO (run top-11):
DRC and LVS of the whole die, antennas, IR drop, crossings and the function
checks pass, but setup misses by 0.162 ns on the beam counters' read sample,
hold by 0.087 ns on one scan input, and some slew, capacitance and clock-pin
slew figures are over. Those misses stand in signoff/pending with their
figures. The crossbar path and the congestion of run top-10 are gone.

## Targets and results

Every figure names the run that made it (runs/README.rst and the record beside
it, which gives the commit of its flow). The figures of runs slice-11 and
top-11 come from the RTL of commit 48f864a and the flow of commit 69b037d,
whose stages have not changed since; their sign-off runs ran at commits
69b037d (slice) and f55af25 (top), and the own checks (record checks-04) at
commit f55af25. Flat figures read both routed levels with extracted
parasitics. Top figures are judged through the
slice's Liberty views, as sign-off does.

| target | specification | measured | run |
|---|---|---|---|
| `clk_core`, slice | 8.68 ns, setup uncertainty 0.26 ns, hold 0.05 ns, 5% OCV | SIGNOFF PASS, both modes, every corner: setup +0.140 ns (slow), hold +0.025 ns (fast) | slice-11 |
| `clk_core`, top | as above | full sign-off run after the ECO: setup -0.162 ns (slow, 2 endpoints, the beam counters' read sample), hold -0.087 ns (fast, one scan input of a gated beam counter register); before the ECO -0.469 ns and -0.023 ns | top-11 |
| flat timing | both levels, both corners and modes | func setup -0.162 ns (slow), hold -0.087 ns (fast), both in the top's own logic; no path inside or across a slice fails (worst +0.153 ns setup, +0.070 ns hold) | checks-04 |
| slice budgets | every placed instance | u_slice0, 2, 3 met (worst +0.160 ns); u_slice1 `rel_data[9]` 0.004 ns short of its hold budget (flat hold through its pins +0.332 ns) | checks-04 |
| release latency | at most 8 cycles | 7 cycles, every uncontended burst (RTL) | bench `test=workload`, `test=shared` |
| throughput | 14.7 Gb/s | 14.747 Gb/s (RTL) | bench `test=workload` |
| coverage | 90% of lines and branches | slice 100% and 99.3%, top 99.6% and 99.1% | slice-11, top-11 |
| slice utilization | 52% | 52.7% (cells and SRAMs over the core) | slice-11 |
| outline | 1.5 : 1 rectangle, frozen | 3339.84 x 2226.42 um (1.500), 7,435,887 um2 of 7,435,900; slice 1,376,214 of 1,376,300 | top-11, slice-11 |
| channels between slices | at most 30 um of gap with no top logic | band 223.0 um (west half 47.3% filled, east half 27.2%), strip 540.5 um (north half 49.5%, south half 53.4%) | top-11 (check_floorplan.py) |
| slice layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, grid as specified, routing check passed | slice-11 |
| top layers | signals to TopMetal1, grid Metal5, TopMetal1, TopMetal2 | signals Metal2 to TopMetal1, routing and grid checks passed; no Metal5 straps in the cross | top-11 |
| static IR drop | 1.5% per level | slice 0.062%, top 0.135% | slice-11, top-11 |
| power on the workload | | slice 15.46 mW, top 106.2 mW with its four slices | slice-11, top-11 |
| clock insertion, skew (slow) | | slice 1.85 ns, 0.357 ns; top 3.88 ns, 0.99 ns (port skew 0.326 ns of 0.5) | slice-11, top-11 |
| DRC, LVS | clean | slice clean; top clean over the whole die, the slices checked in their own run (density rules not checked) | slice-11, top-11 |
| antennas | kit rules | both levels clean | slice-11, top-11 |
| scan | every chain shifts | every chain of both routed levels flushes; the top's own `clk_core` flops in two chains of 3,546 and 3,545 | checks-04 |
| size | about 15,000 cells a level, 75,000 in all, 14 SRAMs | slice 11,899 cells at 8 carriers, top 23,155 of its own, 66,473 over both levels; 14 SRAMs | slice-11, top-11 |

The channel rule is read as the specification states it for gaps: a gap
between neighbouring slices that holds none of the top's logic is at most
30 um. The band and the strip between the slices are the top's own region,
where its logic and SRAMs stand, so they are not capped. The floorplan check
measures each channel as the rectangle between the facing slice edges and
gives the share of its free area (less the top's SRAMs in it) that the top's
cells fill, from the ECO'd database of run top-11.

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

## Status

Closed:

- the specification (doc/plan.rst, doc/interface.rst, doc/floorplan.rst),
  the design review table with the review of the closure change
  (doc/design_review.rst), and the integration notes (doc/integration.rst),
- the full-size RTL of both levels, the reference model with its cases, and
  the testbench: eleven runs pass, every timed header is checked at its
  decision plus 7 cycles, coverage and the mutant bars run in CI,
- constraints by level and mode,
- the slice from RTL to GDS and views, whose full sign-off run passes (runs
  slice-10 and slice-11),
- the top from RTL to GDS on the routed slice's views, with the crossbar in a
  placement region, long-net and slice-edge diodes, and the timing ECO as a
  make stage (`make top-eco-gds`): global route converges after three extra
  iterations, the first detailed route leaves 34 antenna violations and one
  round of diodes clears them, and the ECO's reroute converges (run top-11),
- `make signoff` chains both levels, the ECO, the sign-off command on each
  and the own checks; `make handoff` writes every hand-off view (on runs
  slice-11 and top-11 every view was written and its flat part failed with
  the top's misses),
- the own checks on the final databases: flat timing at both corners and
  modes, the slice budgets in all four placements, clock figures (with the
  arrival at each slice's port registers), utilization, channels and outline,
  scan shift through every chain and the four-state reset check.

Open:

- the top's misses in signoff/pending (run top-11 after its ECO): setup
  -0.162 ns on the beam counters' read sample, whose index fans out through
  trees of small buffers to the counters in the west band and the strip, hold
  -0.087 ns on one scan input of a gated beam counter register, 9 slew and 6
  capacitance pins over their limits (the ECO added most of them: before it 1
  and 6), and 2 clock pins at 168 ps of 150,
- the flat timing and the slice budget check fail with those misses (u_slice1
  `rel_data[9]` 0.004 ns short of its hold budget),
- the ECO's estimate does not hold once its rerouted nets are extracted
  (+0.121 ns estimated, -0.162 ns read), and a second round (`make
  top-eco2-gds`, by hand) stalled at 22 to 36 markers beside the west
  slices' pins,
- the top's clock skew (0.99 ns at the slow corner) comes from the tree
  splitting at the `clk_core` port into gated and ungated branches, so OCV
  acts on nearly the whole insertion delay of paths between them,
- hold repair after global route goes one buffer an iteration, 1.2 s a buffer
  here; congestion explains part of run top-10's slowness, not all of it,
- the slice's RTL deviates from the interface in two corner cases found by
  the bench work (tb/README.rst, Not checked): a beat one beat slot late with
  three or four slices on a port after a slot whose length is not a multiple
  of their number, and no `LATE_DROP` for a release more than 32 slots
  behind,
- `make signoff` and `make handoff` have not yet run from a clean checkout in
  one go, and release 1.0 is not made,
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
| `make signoff` | both levels from RTL to GDS (`slice-backend`, then the top through its timing ECO, `top-eco-gds`), `signoff run` on each, and `make own-checks` |
| `make slice-backend`, `make top-backend` | one level to GDS; the slice also writes its views for the top |
| `make top-eco-gds` | the timing ECO on the routed top (flow/scripts/eco.tcl), its fill, final report and GDS |
| `make own-checks` | the project's own checks on the final databases (scripts/) |
| `make handoff` | the hand-off views of both levels and the flat reports into build/handoff (doc/integration.rst) |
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
| flow/ | ORFS configuration and hooks of both levels, flow and hand-off make targets |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | specification (plan, interface, floorplan), design review and integration notes |
| runs/ | run table, run records and layout pictures |
| scripts/ | the project's own checks |

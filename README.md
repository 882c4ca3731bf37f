# Kyushu-RLD

Kyushu-RLD is the return-link burst demultiplexer and aligner of a
beam-hopping payload processor, in IHP SG13G2 at 115.2 MHz. Four port slices
(`rld_slice`, one hardened partition placed four times) take the MF-TDMA
bursts of 32 carriers from the demodulator bank on the west edge, check their
header and CRC-16, stamp them with superframe, slot and beam, hold them for two
slots and release them through a 4x4 crossbar to four output ports on the east
edge. The top (`rld_top`) owns the hopping plans, the slot timing, the
crossbar, the framers, the per-beam counters and the APB register block.

![Routed top level, run top-14](runs/top-14.png)

Release 1.0 is commit fb31bbf, and it is signed off at both levels. Its
release run top-14 (`make -j2 signoff SIGNOFF_FLAGS=--record` and `make
handoff` from a clean checkout of commit a79b591) built both levels from
their RTL and ended with SIGNOFF PASS at `rld_slice` and at `rld_top`, every
own check passing (record checks-07) and HANDOFF PASS. While its top was in
detailed route, the checkout was brought to commit fb31bbf, which changes
only the pending file and the marker report of an ECO round that changes no
cell, before any stage read either. The top meets setup by 0.438 ns at the slow corner and hold by
0.014 ns at the fast corner, after one ECO round that mended hold alone
(runs/top-14.rst).

That run's `--record` rewrote runs/signoff.csv in the checkout, so the
hand-off's sources.txt names fb31bbf-dirty. A release run now passes no
`--record`. Its record check compares the figures with the committed
runs/signoff.csv, so the checkout stays clean and the hand-off names an exact
commit. Figures that a change moves are recorded beforehand, in a working
checkout, and committed with the change.

Release 1.1 is commit ad689d1: a functional ECO of the routed slice that
fixes its two known deviations from the interface, signed off at both levels
in release run eco-02 (section Release 1.1). The targets table below holds
release 1.0's figures; release 1.1's are in its own section.

## Targets and results

Every figure names the run that made it (runs/README.rst and the record beside
it). Runs slice-14 and top-14 and record checks-07 are the release run. Flat
figures read both routed levels with extracted parasitics. Top figures are
judged through the slice's Liberty views, as sign-off does.

| target | specification | measured | run |
|---|---|---|---|
| `clk_core`, slice | 8.68 ns, setup uncertainty 0.26 ns, hold 0.05 ns, 5% OCV | SIGNOFF PASS, both modes, every corner: setup +0.140 ns (slow), hold +0.025 ns (fast) | slice-14 (equal to slice-12) |
| `clk_core`, top | as above | SIGNOFF PASS, both modes, every corner: setup +0.438 ns (slow), hold +0.014 ns (fast); before the ECO +0.443 ns and -0.012 ns (2 endpoints) | top-14 |
| flat timing | both levels, both corners and modes | pass: setup +0.153 ns (slow, inside a slice), hold +0.010 ns (fast) | checks-07 |
| slice budgets | every placed instance | met in all four, worst +0.249 ns (`u_slice2` `slot_index[2]` hold) | checks-07 |
| release latency | at most 8 cycles | 7 cycles, every uncontended burst (RTL) | bench `test=workload`, `test=shared` |
| throughput | 14.7 Gb/s | 14.747 Gb/s (RTL) | bench `test=workload` |
| coverage | 90% of lines and branches | slice 100% and 99.3%, top 99.6% and 99.1% | slice-14, top-14 |
| slice utilization | 52% | 52.7% (cells and SRAMs over the core) | slice-14 |
| outline | 1.5 : 1 rectangle, frozen | 3339.84 x 2226.42 um (1.500), 7,435,887 um2 of 7,435,900; slice 1,376,204 of 1,376,300 | top-14, slice-14 |
| channels between slices | at most 30 um of gap with no top logic | band 223.0 um (west half 49.5% filled, east half 29.2%), strip 540.5 um (north half 52.9%, south half 54.7%) | checks-07 (check_floorplan.py) |
| slice layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, grid as specified, routing check passed | slice-14 |
| top layers | signals to TopMetal1, grid Metal5, TopMetal1, TopMetal2 | signals Metal2 to TopMetal1, routing and grid checks passed; no Metal5 straps in the cross | top-14 |
| static IR drop | 1.5% per level | slice 0.062%, top 0.155% | slice-14, top-14 |
| power on the workload | | slice 15.46 mW, top 108.4 mW with its four slices | slice-14, top-14 |
| clock insertion, skew (slow) | | slice 1.85 ns, 0.357 ns; top registers 3.60 to 4.37 ns (mean 3.99) | slice-14, checks-07 |
| clock slew | sign-off's 150 ps at the typical corner | slice 110.0 ps, top 93.4 ps | slice-14, top-14 |
| DRC, LVS | clean | slice clean; top clean over the whole die, the slices checked in their own run (density rules not checked) | slice-14, top-14 |
| antennas | kit rules | slice clean, top clean. Nets across a slice edge are protected by diodes by construction, and no check has judged them in the assembled GDS | slice-14, top-14 |
| scan | every chain shifts | every chain of both routed levels flushes; the top's own `clk_core` flops in two chains of 3,572 | checks-07 |
| size | about 15,000 cells a level, 75,000 in all, 14 SRAMs | slice 11,899 cells at 8 carriers, top 22,481 of its own, 65,866 over both levels; 14 SRAMs | slice-14, top-14 |

The channel rule is read as the specification states it for gaps: a gap
between neighbouring slices that holds none of the top's logic is at most
30 um. The band and the strip between the slices are the top's own region,
where its logic and SRAMs stand, so they are not capped. The floorplan check
measures each channel as the rectangle between the facing slice edges and
gives the share of its free area (less the top's SRAMs in it) that the top's
cells fill, from the final database of run top-14 (record checks-07).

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

## Release 1.1

Release 1.1 fixes the slice's two deviations of release 1.0 from the
Kyushu-RLD interface (a beat one beat slot late when three or four slices
share a port and a release runs over a slot boundary after a slot whose
length is not a multiple of `n`; a burst released more than 32 slots behind
not counted as `LATE_DROP`) and the review's faults E8 and E9, as a
functional ECO of the released design. The frozen RTL and scripts stay as
they are, so `make signoff` and `make handoff` still build release 1.0. The
RTL and test change is eco/rld-1.1.patch, which make applies to a copy; the
layout change is flow/scripts/eco_slice.tcl on the routed 1.0 slice (run
records eco-01 and eco-02); each level has its own sign-off configuration
(signoff/rld_slice_eco.toml, signoff/rld_top_eco.toml) with the locked
limits, a `[frozen]` table against release 1.0 and its own goals.

Release 1.1 is commit ad689d1, and it is signed off at both levels. Its
release run (run record eco-02) ran `make eco` with no `--record` in a clone
that had built release 1.0 from an empty build folder at commit 877e705 and
was then brought to ad689d1, whose later commits change only the ECO's own
files; every stage of release 1.0 read as up to date by content. It ended
with SIGNOFF PASS at `rld_slice_eco` (30 checks) and `rld_top_eco` (31
checks), their figures equal to the rows committed from the working
checkout's run, every own check passing on the ECO'd slice in the top's four
places, and HANDOFF PASS into build/handoff-1.1, whose sources.txt names
`Kyushu-RLD 1.1` and ad689d1. The figures below are that run's.

| figure | release 1.0 | release 1.1 | run |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (frozen, goals and record among them) | slice-14; eco-02 |
| top sign-off | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks (frozen: the top's layout unchanged on every layer) | top-14; eco-02 |
| slice setup (slow), hold (fast) | +0.140 ns, +0.025 ns | +0.123 ns, +0.048 ns | slice-14; eco-02 |
| top setup (slow), hold (fast), estimates through the slice views | +0.438 ns, +0.014 ns | +0.438 ns, +0.014 ns | top-14; eco-02 |
| flat timing | +0.153 ns, +0.010 ns | +0.123 ns, +0.010 ns (inside a slice; between two top registers) | checks-07; eco-02 |
| ECO size (sign-off's count) | | 736 cells added, 444 removed, 25 resized, 11 moved (all resized), 2,101 nets rerouted | eco-02 |
| scan chains of the slice | 4 x 855 flops | 858, 857, 855, 855 flops | eco-02 |
| slice power on the workload, top with its slices | 15.46 mW, 108.4 mW | 15.59 mW, 108.96 mW | slice-14, top-14; eco-02 |

![ECO'd slice, added and resized cells in red, run eco-02](runs/eco-02.png)

## Release 1.2 (in progress)

Release 1.2 reworks the top's back end for power and area, on the slice of
release 1.1 as `make eco` builds it. The top's RTL, netlist logic, scan
chains, outline, pins and macro placement stay as they are. It starts from
release 1.0's floorplan up to its tap cells and builds, in the flow variant
top12 (flow/release12.mk):

- a grid with Metal5 straps in the top's own region, midway between two cell
  rails and joined to the TopMetal1 straps (flow/rld_top/pdn12.tcl), at the
  TopMetal1 pitch (doc/floorplan.rst, Power grid),
- placement with release 1.1's scan chains copied flop by flop
  (flow/rld_top/scan_keep.tcl), since sign-off compares the logic with
  release 1.1's top,
- a clock tree with buffers every 200 um and no dummy loads, its long leaves
  split beside their buffer, and a balance step (flow/rld_top/clock_tree.tcl)
  that moves late branches and the slices' clock pins up their own path and
  gives early ones delay buffers, toward a target 0.06 ns after the slices'
  register arrival,
- hold repair with no margin after the tree, 0.02 ns at global route and
  0.04 ns in two ECO rounds (release 1.0: 0.03, 0.10 and 0.05 ns),
- global and detailed route with diodes only at the level's inputs and the
  slices' edges, every other net left to the detailed route's antenna repair.

The figures so far are runs top-16 and top-17, from the working build of
commits 4d95c12 to 63db73a (the power breakdown on release 1.1 built in the same folder). At global route the top12 top has no overflow,
functional setup +0.483 ns at the slow corner and hold +0.020 ns at the fast
one, 1,022 diodes where release 1.0 has 7,400, 2,741 tree cells where it has
3,213, and 533 hold buffers where it has 889. Two goals are missed there: the
registers span 0.485 ns on the placed tree (0.365 ns on the placement of
run top-16, goal 0.40 ns after routing), and the hold buffers stand above
the goal of 220. Both have one cause in run top-17: the step balances at the
slow corner, and gated branches behind long wires come out 0.10 ns late at
the fast corner, where the scan inputs between a gated and an ungated
neighbour then need a hold buffer. The Metal5 straps take 3.9% of the
band's Metal5 and do not change the flow's drop estimate. The detailed route
stood at seven markers from its 16th iteration, all on Metal2 at FIFO 1's
entry gates beside the tree builder's wide-spaced gated roots, and was
stopped in its 26th, so release 1.2 has no routed top yet.

Release 1.1's top draws 108.96 mW on the workload, 46.61 mW of it in the
top's own cells: registers 21.46 mW, clock buffers 15.86 mW (all
`sg13g2_buf_8` and dummy-load inverters), logic 6.91 mW, repair buffers
1.89 mW, and hold buffers and diodes almost nothing (run record power-01).
The power goal (105.7 mW) thus rests on the tree's buffers. The 1.2
sign-off configuration holds the goals for power, clock power (below
18.797 mW) and hold (above +0.014 ns).

`make release12` is to build release 1.2 from a clean checkout: release 1.0's
databases, release 1.1's slice and top database, the 1.2 top, the sign-off of
the slice of record (signoff/rld_slice_eco.toml) and of the 1.2 top
(signoff/rld_top_12.toml, frozen against release 1.1's top database), the own
checks with the tree's span (at most 0.40 ns) and the top's hold buffers (at
most 220), the picture and the 1.2 hand-off. Release 1.0 is built by `make
-j2 signoff` and `make handoff`, and release 1.1 by `make eco`, at any later
commit.

## Status

Closed:

- the specification (doc/plan.rst, doc/interface.rst, doc/floorplan.rst),
  the design review table with the review of the closure change
  (doc/design_review.rst), and the integration notes (doc/integration.rst),
- the full-size RTL of both levels, the reference model with its cases, and
  the testbench: eleven runs pass, every timed header is checked at its
  decision plus 7 cycles, coverage and the mutant bars run in CI,
- constraints by level and mode,
- both levels from RTL to GDS in one `make -j2 signoff` from a clean
  checkout, with SIGNOFF PASS at both (run top-14, the slice as run
  slice-14), the ECO included: global route with no overflow, a detailed
  route of 79 minutes with two antenna rounds, one ECO round that mended
  hold on two scan inputs and a second that found nothing to repair,
- every own check on the release run's databases (record checks-07): flat
  timing at both corners and modes, the slice budgets in all four
  placements, the clock report, both floorplan checks, scan shift through
  every chain of both levels and the four-state reset check,
- release 1.0: the hand-off views of both levels and the flat reports
  (`make handoff`, HANDOFF PASS, doc/integration.rst),
- release 1.1, the functional ECO of the slice for its two interface
  deviations and the review's faults E8 and E9 (section above): both ECO
  sign-off runs, the own checks and the 1.1 hand-off in release run eco-02,
  the review's E11 path judged in the layout (doc/design_review.rst).

Open:

- release 1.2, the power and back-end rework of the top (section above), is
  not made: its flow, grid, tree balance, kept scan chains, ECO rounds,
  sign-off configuration with goals and own checks are in place and judged
  at global route; its detailed route did not converge (run top-17), and
  its sign-off runs and release run are to come,
- in release 1.1 the top's clock skew between gated and ungated branches
  (registers from 3.60 to 4.37 ns at the slow corner) is not reduced, and the
  top's fast hold margin after the ECO is 0.014 ns,
- the slice's ECO repair strings five `sg13g2_buf_2` in series on the
  `slot_start` look-ahead path (review row E11), which meets setup by
  0.367 ns in the slice and by 3.686 ns or more flat (run record eco-02);
  it was not reworked,
- a stage's record hashes its inputs under the names that make passes, and
  the RTL files are named by their absolute path, so a build folder serves
  only a checkout at the same path: another path synthesizes both levels
  again,
- the slice's repair after global route runs without wire resistance (its
  hook sets capacitance alone); its sign-off reads its own extraction and
  passes,
- the sign-off command traces no scan chain, so the own checks (floorplan
  check and scan shift) are the only check of the chains: the ECO's attempt
  K passed the slice's sign-off with a forked chain (run record eco-01),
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
| `make test` | the test command: lock check, pytest (model, check scripts), bench, coverage and mutants at both levels, the slice flow through placement with its stage checks, early sign-off of both levels, floorplan check, and the ECO's bench, coverage and mutants on the patched copy (`make eco-function`) |
| `make -j2 signoff` | both levels from RTL to GDS (`slice-backend`, then the top through two rounds of its timing ECO, `top-eco2-gds`), `signoff run` on each (the slice's beside the top's back end), and `make own-checks`; a release run passes no `--record` |
| `make slice-backend`, `make top-backend` | one level to GDS; the slice also writes its views for the top |
| `make top-eco-gds`, `make top-eco2-gds` | one or two rounds of the timing ECO on the routed top (flow/scripts/eco.tcl), each with its fill, final report and GDS |
| `make own-checks` | the project's own checks on the final databases (scripts/) |
| `make eco` | release 1.1: the layout ECO of the slice on release 1.0, both ECO sign-off runs, the own checks on the ECO'd slice, its picture and the 1.1 hand-off (below) |
| `make handoff` | the hand-off views of both levels and the flat reports into build/handoff (doc/integration.rst) |
| `make xcheck` | four-state reset simulation of the RTL in Icarus |
| `make cases` | regenerates the reference cases in tests/cases/ from the model |

build/ is a link to a folder under /var/cache on the development machines, so
that long results survive a fresh checkout. Every stage is redone when the
content of its inputs changes. A clean `make -j2 signoff` took 168 minutes on
15 cores in run top-14, most of it in the top's detailed route (79 minutes)
and its sign-off. A single `make -j2 eco` from an empty build folder at
commit 9c6013e, with nothing else running on the 15 cores, took 7 hours
37 minutes: release 1.0's databases (the top's detailed route ran three
antenna rounds), the ECO and both ECO sign-off runs, of which the top's LVS
alone took 37 minutes.

Release 1.1 changes the slice's function by an ECO on the routed slice of
release 1.0, whose RTL and scripts stay as they are, so `make signoff` and
`make handoff` still build and hand off release 1.0. The RTL and test change
is one patch, eco/rld-1.1.patch, described by its lines above the first diff.
`make eco-source` copies the files that git tracks, with their content in the
working tree, to build/eco/src and applies the patch there. The copy is made
again only when the content of a tracked file or of the patch changes, and its
own build folder is kept. The target fails when the patch is missing or does
not apply cleanly, and when a signoff/*.limits.toml of the copy differs from
the checkout's, because the lock check reads N/A inside the copy (no locked
folder stands beside it).

The ECO's sign-off configurations (signoff/rld_slice_eco.toml and
signoff/rld_top_eco.toml) run from the copy's root, where the patched cases
are. Their record check needs rows of their own in runs/signoff.csv, which a
first whole run with `SIGNOFF_FLAGS=--record` writes into the copy's file and
which are then committed here. `make eco-function` runs their bench, coverage
and mutants, and `make test` includes it.
`make eco` is the whole ECO from a clean checkout: the release 1.0 databases,
the copy and its synthesis, the comparison of the two netlists (`make
eco-cones`), the layout ECO (`make slice-eco`, flow/scripts/eco_slice.tcl),
the slice's final report, GDS and views in the flow variant eco11, the top's
GDS streamed again with the new slice, both sign-off runs, the own checks on
the ECO'd slice, its picture (`make eco-picture`) and the hand-off of
release 1.1 into build/handoff-1.1. On top of a built release 1.0, the ECO
itself (layout ECO, final report, GDS and views) takes about 25 minutes at
four threads, the slice's sign-off 11 and the top's 32 at eight jobs (run
record eco-02).
`make eco-frozen` writes the removed cells, added flops and moved cells of
the layout ECO into the frozen table of signoff/rld_slice_eco.toml, and the
slice's ECO sign-off fails first when the committed list differs from the
change list. The frozen table's start of the top is release 1.0's DEF,
since sign-off takes no start that equals the final database, and the top's
database is a copy of release 1.0's. Do not run an ECO target while an ECO
sign-off runs: a changed tracked file makes the copy again under it.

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

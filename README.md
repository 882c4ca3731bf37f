# Kyushu-RLD

Kyushu-RLD is the return-link burst demultiplexer and aligner of a
beam-hopping payload processor, in IHP SG13G2 at 115.2 MHz. Four port slices
(`rld_slice`, one hardened partition placed four times) take the MF-TDMA
bursts of 32 carriers from the demodulator bank on the west edge, check their
header and CRC-16, stamp them with superframe, slot and beam, hold them for two
slots and release them through a 4x4 crossbar to four output ports on the east
edge. The top (`rld_top`) owns the hopping plans, the slot timing, the
crossbar, the framers, the per-beam counters and the APB register block.

![Routed top level of release 1.5, run top-23 (release run top-24 built the same layout)](runs/top-23.png)

Release 1.5 is signed off at both levels. Its release run (run top-24),
`make -j2 signoff` and `make handoff` from a clean checkout with an empty
build folder, taken at commit ae24899 and brought to commit 45bb879 during
its run, ended with SIGNOFF PASS at `rld_slice` and at `rld_top`, every own
check passing and HANDOFF PASS. Its RTL is release 1.4's: release 1.1's
change and the mends of five faults against the Kyushu-RLD interface
(design review rows F1 to F5, run record fix-01). Release 1.5 puts an
antenna diode beside every input pin of each SRAM and slice and beside
every gate that one of them drives, and lays out both levels again, since
release 1.4's slice held an SRAM input gate above the antenna ratio that
sign-off's check could not see. The targets table gives the release run's
figures, and the README's other figures come from the commits that each
run names.

| release | commit | content | built by |
|---|---|---|---|
| 1.0 | fb31bbf | both levels from RTL, signed off (runs slice-14, top-14, checks-07) | `make -j2 signoff`, `make handoff` at fb31bbf |
| 1.1 | ad689d1 | functional ECO of the routed slice for two interface deviations and the review's E8 and E9, signed off (run eco-02) | `make eco` at ad689d1, or at any commit up to 198bd97 |
| 1.2 | not made | power rework of the top, stopped at its detailed route (runs top-16, top-17) and deferred | `make top12-groute` and the other `top12` targets at 198bd97 |
| 1.3 | 962a068 | release 1.1's change and the mends F1 to F5 in the RTL, both levels laid out again, signed off (release run top-20) | `make -j2 signoff`, `make handoff` at 962a068 |
| 1.4 | 402223b | F5's last window closed in the register block, the top laid out again with a fifth round, signed off (release run top-22) | `make -j2 signoff`, `make handoff` at 402223b |
| 1.5 | 45bb879 | antenna diodes at every SRAM and slice pin and the gates behind them, both levels laid out again, signed off (release run top-24) | `make -j2 signoff`, `make handoff` at 45bb879 |

Release 1.5's release run (runs/top-24.rst) passed no `--record`. Its
record check compared the figures with the committed runs/signoff.csv, so
the checkout stayed clean and the hand-off names commit 45bb879. Figures
that a change moves are recorded beforehand, in a working checkout, and
committed with the change: the rows of both levels come from runs slice-21
and top-23, and were pulled into the release run's clone before its
sign-off read them. The clone gained three commits during its run: the
slice's figures, the rounds' diode rule (before any round ran; the make
that was running kept the stage rules of ae24899, in which the rounds do
not list flow/scripts/block_diodes_round.tcl among their inputs, though
they ran it) and the top's figures. Release 1.3's and 1.4's release runs
(top-20, top-22) were made from one commit each, and release 1.0's, from
commit a79b591 brought to fb31bbf during its run, recorded its figures with
`--record` (runs/top-14.rst, record checks-07).

## Targets and results

Every figure names the run that made it (runs/README.rst and the record beside
it). Release 1.5's release run is top-24, and slice-22 is its slice part.
Runs slice-21 and top-23 built the same files stage by stage in a working
checkout, and the release run repeated their stages; its slice differs
from slice-21's by one diode that slice-21's timing ECO round added under
the rounds' earlier rule, and its top repeated every sign-off figure of
top-23. Flat
figures read both routed levels with extracted parasitics. Top figures are
judged through the slice's Liberty views, as sign-off does.

| target | specification | measured | run |
|---|---|---|---|
| `clk_core`, slice | 8.68 ns, setup uncertainty 0.26 ns, hold 0.05 ns, 5% OCV | SIGNOFF PASS, both modes, every corner: setup +0.223 ns (slow), hold +0.038 ns (fast) | slice-22 |
| `clk_core`, top | as above | SIGNOFF PASS, both modes, every corner: setup +0.125 ns (slow), hold +0.027 ns (fast); routed before the rounds -0.289 ns and -0.038 ns, which the first timing ECO round repaired | top-24 |
| flat timing | both levels, both corners and modes | pass: setup +0.125 ns (slow, the top's beam counter sample path), hold +0.027 ns (fast) | top-24 |
| slice budgets | every placed instance | met in all four, worst +0.085 ns (`u_slice2` `rel_data[60]` hold) | top-24 |
| release latency | at most 8 cycles | 7 cycles, every uncontended burst (RTL) | bench `test=workload`, `test=shared` |
| throughput | 14.7 Gb/s | 14.747 Gb/s (RTL) | bench `test=workload` |
| coverage | 90% of lines and branches | slice 100% and 99.38%, top 99.82% and 99.45% | slice-22, top-24 |
| slice utilization | 52% | 53.2% (cells and SRAMs over the core, with 1,077 antenna diodes) | slice-22 |
| outline | 1.5 : 1 rectangle, frozen | 3339.84 x 2226.42 um (1.500), 7,435,887 um2 of 7,435,900; slice 1,376,204 of 1,376,300 | top-24, slice-22 |
| channels between slices | at most 30 um of gap with no top logic | band 223.0 um (west half 55.9% filled, east half 29.5%), strip 540.5 um (north half 57.0%, south half 56.0%) | top-24 (check_floorplan.py) |
| slice layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, grid as specified, routing check passed | slice-22 |
| top layers | signals to TopMetal1, grid Metal5, TopMetal1, TopMetal2 | signals Metal2 to TopMetal1, routing and grid checks passed; no Metal5 straps in the cross | top-24 |
| static IR drop | 1.5% per level | slice 0.076%, top 0.169% | slice-22, top-24 |
| power on the workload | | slice 15.63 mW, top 111.73 mW with its four slices | slice-22, top-24 |
| clock insertion, skew (slow) | | slice 1.95 ns, 0.511 ns; top registers 3.63 to 5.17 ns (mean 4.52) | slice-22, top-24 |
| clock slew | sign-off's 150 ps at the typical corner | slice 119.4 ps, top 141.9 ps | slice-22, top-24 |
| DRC, LVS | clean | slice clean; top clean over the whole die, the slices checked in their own run (density rules not checked) | slice-22, top-24 |
| antennas | kit rules | sign-off (check_antennas on each level's LEF views): slice clean, top clean. The strict antenna check (`make antenna-strict`, own check, each level's GDS read whole): slice no gate above 200; top no gate above 220, with two gates inside the slices at their pin edge, on nets that cross it, at 211.11 and 208.93, and four of the top's own at 200.18 to 202.70 standing | slice-22, top-24, antenna-04 |
| scan | every chain shifts | every chain of both routed levels flushes; the top's own `clk_core` flops in chains of 3,573 and 3,573 | top-24 |
| size | about 15,000 cells a level, 75,000 in all, 14 SRAMs | slice 12,016 cells at 8 carriers, top 22,034 of its own, 65,795 over both levels; 14 SRAMs | slice-22, top-24 |

The channel rule is read as the specification states it for gaps: a gap
between neighbouring slices that holds none of the top's logic is at most
30 um. The band and the strip between the slices are the top's own region,
where its logic and SRAMs stand, so they are not capped. The floorplan check
measures each channel as the rectangle between the facing slice edges and
gives the share of its free area (less the top's SRAMs in it) that the top's
cells fill, from the final database of release run top-24.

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

A third change, for release 1.3, takes in release 1.1's change (eco/rld-1.1.patch,
applied to the tree at commit b4f50d2) and mends four faults against the
interface (commits 2488586 to 2f1bd28, rows F1 to F4 of the design review,
run record fix-01): the slice's first release after a shortened slot s+2,
headers before the first strobe counted against the one-header rule, an APB
answer that a core reset could leave half cleared, and plan SRAM inputs that
a core reset could change between clock edges. The outline and the ports do
not change.

A fourth change, for release 1.4 (commit b577b22), closes the last window of
review finding F5 in the register block: a service whose request falls while
it is served ends without an acknowledge, so the next access after a
`presetn` is always served with its own command. The ports do not change.

## Release 1.1

Release 1.1 fixes the slice's two deviations of release 1.0 from the
Kyushu-RLD interface (a beat one beat slot late when three or four slices
share a port and a release runs over a slot boundary after a slot whose
length is not a multiple of `n`; a burst released more than 32 slots behind
not counted as `LATE_DROP`) and the review's faults E8 and E9, as a
functional ECO of the released design. The RTL and test change is
eco/rld-1.1.patch, which the build of release 1.1 applies to a copy; the
layout change is flow/scripts/eco_slice.tcl on the routed 1.0 slice (run
records eco-01 and eco-02); each level has its own sign-off configuration
(signoff/rld_slice_eco.toml, signoff/rld_top_eco.toml) with the locked
limits, a `[frozen]` table against release 1.0 and its own goals. Since
release 1.3 the patch is part of the RTL, and the ECO's files (flow/eco.mk,
flow/scripts/eco_*, the two configurations and tests/test_eco_*.py) stay in
the tree outside the build and CI. They run at any commit up to 198bd97.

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

## Release 1.2 (not made)

Release 1.2 was to rework the top's back end for power and area on release
1.1's slice: Metal5 straps in the top's region, release 1.1's scan chains
copied flop by flop, a clock tree with a balance step, smaller hold margins
and diodes only at the level's inputs and the slices' edges. It reached
global route (run top-17: no overflow, functional setup +0.483 ns, hold
+0.020 ns, 1,022 diodes where release 1.0 has 7,400, 533 hold buffers, a
register span of 0.485 ns on the placed tree against a goal of 0.40 ns), and
its detailed route stood at seven Metal2 markers at FIFO 1's entry gates
from its 16th iteration and was stopped. Release 1.1's top draws 108.96 mW
on the workload, 46.61 mW of it in the top's own cells and 15.86 mW in the
tree's buffers (run record power-01).

The work is deferred behind the mends of release 1.3, whose top logic
differs from release 1.1's, against which signoff/rld_top_12.toml is frozen.
Its files (flow/release12.mk, flow/rld_top/release12*.mk, clock_tree.tcl,
scan_keep.tcl, pdn12.tcl and the reports beside them) stay in the tree
outside the build and CI, and run at commit 198bd97.

## Release 1.3

Release 1.3 is a new run of both levels from the RTL, with release 1.0's
flow and sign-off configurations (signoff/rld_slice.toml,
signoff/rld_top.toml) and the own checks, which gain the reset-cone check
(`make reset-cone`). The RTL holds release 1.1's change and five mends:

| row | level | fault | mend |
|---|---|---|---|
| F1 | slice | after a shortened slot s+2 the first release of slot s was decided before the rule's first beat slot at or after B + 19, and a burst that the cut should close went out whole | the fetch and the head's decision count from the start of slot s+2 across the boundary of slot s+3 |
| F2 | slice | a second burst of one carrier before the first strobe counted as `HDR_ERR` | a header counts toward the one-header rule only while a slot is in progress |
| F3 | top | an APB read met by `core_rst_n` at its completing `pclk` edge could end with `pslverr` 0 and part of `prdata` cleared | the core's reset state reaches `pclk` through a two-flop synchronizer, the answer has no reset, the acknowledge rises an edge after the answer is loaded |
| F4 | top | a plan write met by `core_rst_n` could write a partly cleared record into another word, or into the active plan | no asynchronous reset reaches the plan SRAMs' input registers or the registers they read |
| F5 | top | after a `presetn` during an access the core still raised its acknowledge, and the next access completed on it with the previous answer | the acknowledge follows the synchronized request |

F1 and F2 have cases from the reference model in `test=slots` and
`test=errors` that fail on the RTL before the mend and pass after. F3 shows
in sign-off's crossing check, F4 only in the reset-cone check, since the
crossing check leaves resets within one clock domain out (signoff/pending
keeps a `tool:` row for it). F5 has cases in `test=apb` that fail before its
mend. Bench, coverage and mutants at both levels pass
on the new RTL: slice lines 100% and branches 99.38%, mutants 26 of 30 and
20 of 20; top 99.81% and 99.44%, mutants 27 of 30 and 18 of 20.

The first build of release 1.3 (runs slice-15 and top-18) was not signed
off. The slice missed hold by 0.048 ns on `rel_ready`'s pin register, which
the placer had put 820 um from its pin, and the top's detailed route stalled
at 58 markers in the crossbar region, where the placer had packed the FIFOs
to 0.93 of the rows' area. The second build changes the flow in four places
and the RTL in one:

- the slice's input pin registers and their port buffers are placed at their
  pins before the detailed placement (flow/rld_slice/pin_registers.tcl; the
  outputs stay beside their logic, run slice-16),
- the slice has a timing ECO round after its route (`make slice-eco-gds`): it
  upsized the driver of one SRAM data input that sign-off found at 0.607 ns
  of slew against 0.595 ns (run slice-18). The top is built on the slice's
  views from before the round, and judged and handed off with those from
  after it, which differ by at most 7.7 ps,
- the top's crossbar region is sized for its members at 50% of its area
  instead of 60% (run top-19: global route without overflow and with timing
  met, detailed route clean in 39 minutes),
- the top has two more rounds after its two timing ECO rounds. The slice
  clock round buffers the clock pins of `u_slice1` and `u_slice3`, which the
  tree clocked 0.16 ns before the other two, so that the crossbar registers
  take their release outputs within the slices' output budget (the own
  slice-budget check had failed by 0.070 ns on 34 pins, with flat hold at
  +0.226 ns). The hold pin round puts a delay cell at the one scan input that
  the clock change left 0.006 ns short of hold,
- the register block answers only a request that stayed up while it was
  served (review finding F5, commit de6ee7d, with cases in `test=apb`).

Run slice-18 gave SIGNOFF PASS for the slice. Run top-19 gave SIGNOFF PASS
for the top after its second round (setup +0.611 ns, hold +0.015 ns) and
after its fourth. The release run of commit 962a068 (run top-20) built both
levels again from an empty build folder with the same figures, and they are
in the targets table.

## Release 1.4

Release 1.4 is release 1.3 with the register block's withdrawn flag (review
finding F5, commit b577b22) and a new layout of the top; the slice's RTL and
flow are unchanged, and its views are release 1.3's byte for byte. Until
then RAISE acknowledged whatever request was up when it was reached: after a
`presetn` inside the pclk period after a plan read's request, with the plan
grant held back two cycles by the plan reads of a slot boundary and of a
strobe in the next cycle, the next access completed with the plan record and
`pslverr` 0, and a write so completed was never done. `test=apb` now ends
with 24 such plan reads, each followed at once by a read or by a write that
is read back, and fails on the RTL before the mend (tb/README.rst,
Acknowledge after presetn). Bench, coverage and mutants at both levels pass
with the same surviving mutants.

The top was laid out again with release 1.3's flow (run top-21). Its tree
left one register on a branch net, with 244 ps of clock slew at the typical
corner against 150 ps, so the top has a fifth round, the clock pin round
(flow/rld_top/clock_pins.tcl), which buffers every register clock pin whose
slew is over the limit. The new placement meets setup by only 0.007 ns at
the slow corner, on a read path of the event counters whose capture clock
arrives 0.80 ns before its launch clock; release 1.3's top met it by
0.610 ns.

## Release 1.5

Release 1.5 is release 1.4 with an antenna diode at the edge of every
hardened block, and both levels laid out again; the RTL, constraints and
floorplans are release 1.4's. Release 1.4's slice passed sign-off's antenna
check, while its GDS, read whole with the SRAMs' insides by the stricter
copy of the kit's antenna deck that sign-off's help gives, holds the gate
behind `A_ADDR[2]` of the descriptor table's SRAM at a cumulative ratio of
238.65 against 200, above the 220 that may stand (run records antenna-02
and antenna-04). The SRAM's LEF gives an input pin its gate area but not
the macro's own wire beyond the pin, so the flow's antenna repair could
not see the whole net, and a new route only moves such a fault to another
net. Both levels now put a diode beside every input pin of each SRAM and
slice and beside every gate that one of them drives, before global route,
and again wherever a repair or a round on the routed level splits such a
net from its diode (flow/scripts/block_diodes.tcl and
block_diodes_round.tcl; Kyushu-RLD floorplan, Back end).

The strict antenna check (`make antenna-strict`, scripts/antenna_strict.py)
runs that deck on each level's GDS and fails a gate above 220; it is one of
the own checks. Sign-off's antenna check reads the levels' LEF views, so it
keeps a `tool:` row in signoff/pending (keyed under the own checks, since
the check itself passes), and the strict check stands in for it. On
release 1.4's slice, built again at commit 503f161, it fails at 238.65; on
release 1.5's slice it finds no gate above 200 (run record antenna-04).

The relayout moves the figures a little. The slice meets setup by 0.223 ns
(0.253 ns in release 1.4) and hold by 0.038 ns, with 1,077 diodes at 53.2%
utilization. The top missed setup by 0.289 ns and hold by 0.038 ns once
routed, and its first timing ECO round repaired both (three setup endpoints
and 70 hold endpoints); after its five rounds it meets setup by 0.125 ns
(0.007 ns in release 1.4) and hold by 0.027 ns. The slice clock round
buffered two slices' clock pins, and gave each a diode, since the buffer
split the pin from its net's diode. In the top's GDS the strict check finds
six gates between 200 and 220, which stand: two inside the slices at their
pin edge and four of the top's own (run record antenna-04).

## Status

Closed:

- the specification (doc/plan.rst, doc/interface.rst, doc/floorplan.rst),
  the design review table with the reviews of the closure change, of
  release 1.1's change and the faults of release 1.3 (doc/design_review.rst),
  and the integration notes (doc/integration.rst, of releases 1.0, 1.1, 1.3,
  1.4 and 1.5),
- the full-size RTL of both levels, the reference model with its cases, and
  the testbench: every run passes on release 1.5's RTL (release 1.4's),
  every timed header is checked at its decision plus 7 cycles, coverage and
  the mutant bars run in CI,
- constraints by level and mode,
- release 1.0, both levels from RTL to GDS in one `make -j2 signoff` with
  SIGNOFF PASS at both (run top-14) and every own check (record checks-07),
  and its hand-off,
- release 1.1, the functional ECO of the slice, signed off at both levels
  with every own check and handed off in release run eco-02,
- release 1.3, the mends F1 to F5 laid out again at both levels and built
  in one `make -j2 signoff` with SIGNOFF PASS at both and every own check,
  and its hand-off (release run top-20, commit 962a068),
- release 1.4, the last window of F5 closed in the register block (commit
  b577b22, with 24 cases in `test=apb` that fail before the mend) and the
  top laid out again with a fifth round, built in one `make -j2 signoff`
  with SIGNOFF PASS at both levels and every own check, and its hand-off
  (release run top-22, commit 402223b),
- release 1.5, an antenna diode beside every input pin of each SRAM and
  slice and beside every gate that one drives, both levels laid out again
  (runs slice-21 and top-23) and built in one `make -j2 signoff` with
  SIGNOFF PASS at both levels and every own check, the strict antenna check
  among them, and its hand-off (release run top-24, commit 45bb879),
- the input gate of the slice's descriptor SRAM that release 1.4's GDS
  holds at a cumulative antenna ratio of 238.65: release 1.5's slice has no
  gate above 200 in the strict antenna check (run record antenna-04),

Open:

- the top is placed and routed on the slice's views from before the slice's
  timing ECO round and judged with those from after it. In release 1.5 the
  round changed no cell, and the two differ only in the Liberty area line
  (release run top-24); in release 1.4 they were at most 7.7 ps apart,
- the tree builder can leave a register on a branch net of the top's tree;
  the clock pin round buffers such a clock pin on the routed top, and the
  tree step itself is unchanged. The top's registers spread over 1.54 ns of
  clock arrival at the slow corner in release 1.5 (1.11 ns in release 1.4,
  0.91 ns in release 1.3),
- the strict antenna check finds six gates of release 1.5's top between
  the kit's 200 and the 220 that may stand: two inside the slices at their
  pin edge, on nets that cross it (211.11 and 208.93), and four of the
  top's own (200.18 to 202.70), in runs top-23 and top-24 alike. Which
  slice input nets the two are was not traced (run record antenna-04),
- the strict antenna check is the project's, on a copy of the kit's deck;
  its test draws single gates, and on release 1.4's slice, built again, it
  repeats the figure that run antenna-02 read by hand (238.65); it has not
  been compared with another reading of release 1.5's GDS,
- sign-off's antenna check reads each level's LEF views, where an SRAM shows
  its pin's gate area but not its own wire and a slice no antenna figures,
  so the strict antenna check stands in (a `tool:` row in signoff/pending,
  keyed under the own checks, since sign-off's check itself passes). It
  reads the GDS by a copy of the kit's deck that the project makes at run
  time, as sign-off's help gives it,
- at the top, legalization puts the diodes of slice input pins up to 111 um
  from their pins, where the feed registers crowd the rows beside the
  slices (run top-23); the repair after global route then adds a second
  diode for 234 points, and 249 stand more than 50 um from their nearest
  diode after it. The strict check passes those nets,
- after the release commit 45bb879, flow/scripts/block_diodes.tcl lost a
  procedure that nothing called and its comment (commit after c375322).
  The file is an input of both levels' global route, so `make signoff` at
  a later commit lays out both levels again from there; that build has not
  been run, and release 1.5 is built at 45bb879,
- the top's clock tree clocks the crossbar registers after the slices'
  registers at the slow corner; the slice clock round brings the slices into
  their output budget with a buffer each (two in release 1.5), and the
  worst budget margin is +0.085 ns (release run top-24),
- the three rounds on the routed top after the timing ECO (slice clock, hold
  pin and clock pin rounds) repeat one legalization, reroute and fill tail of
  about 50 lines; factoring it out changes the inputs of rounds that have
  run,
- release 1.2, the power rework of the top, is not made and is deferred
  (section above),
- a stage's record hashes its inputs under the names that make passes, and
  the RTL files are named by their absolute path, so a build folder serves
  only a checkout at the same path: another path synthesizes both levels
  again (run top-21 rebuilt the slice so),
- the slice's repair after global route runs without wire resistance (its
  hook sets capacitance alone); its sign-off reads its own extraction and
  passes,
- the sign-off command traces no scan chain, so the own checks (floorplan
  check and scan shift) are the only check of the chains: the ECO's attempt
  K passed the slice's sign-off with a forked chain (run record eco-01),
- the sign-off command judges no reset within one clock domain, so the
  reset-cone check stands in for the plan SRAMs and the APB access
  registers (a `tool:` row in signoff/pending, keyed under the own checks,
  since sign-off's crossing check itself passes); it reads the netlist's
  structure only,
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
| `make test` | the test command: lock check, bench, coverage and mutants at both levels, the slice flow through placement with its stage checks, early sign-off of both levels, floorplan check, and pytest (model, check scripts) |
| `make -j2 signoff` | both levels from RTL to GDS (`slice-backend` with the slice's timing ECO round, then the top through its five rounds, `top-eco5-gds`), `signoff run` on each (the slice's beside the top's back end), and `make own-checks`; a release run passes no `--record` |
| `make slice-backend`, `make top-backend` | one level to GDS; the slice also runs its timing ECO round (`slice-eco-gds`) and writes its views before the round, for the top's flow, and after it, for the top's sign-off and the hand-off |
| `make top-eco-gds` to `make top-eco5-gds` | the rounds on the routed top, each with its fill, final report and GDS: two of the timing ECO (flow/scripts/eco.tcl), the slice clock round (flow/rld_top/slice_clock.tcl), the hold pin round (flow/rld_top/hold_pins.tcl) and the clock pin round (flow/rld_top/clock_pins.tcl) |
| `make own-checks` | the project's own checks on the final databases (scripts/): flat timing, slice budgets, clock report, both floorplan checks, scan shift of both levels, four-state reset on the netlists, reset cone, strict antenna check of both GDS files |
| `make reset-cone` | the reset-cone check on a stage of the top (`RESET_CONE_STAGE`, default 6_final) |
| `make antenna-strict` | the strict antenna check (scripts/antenna_strict.py) on the GDS of a stage of each level (`ANTENNA_STAGE_rld_slice`, `ANTENNA_STAGE_rld_top`, default 6_final), both side by side on four threads each, into build/antenna |
| `make handoff` | the hand-off views of both levels and the flat reports into build/handoff (doc/integration.rst) |
| `make xcheck` | four-state reset simulation of the RTL in Icarus |
| `make cases` | regenerates the reference cases in tests/cases/ from the model |

build/ is a link to a folder under /var/cache on the development machines, so
that long results survive a fresh checkout. Every stage is redone when the
content of its inputs changes. A clean `make -j2 signoff` of release 1.5
took 214 minutes on 15 cores in run top-24, beside a working build of the
same stages (release 1.4's took 162 minutes alone in run top-22), most of
it in the top's detailed route (40 minutes), its five rounds, its sign-off
(DRC alone 37 minutes) and the own checks (the strict antenna check of the
top about 20 minutes), and `make handoff` 7 more. Release 1.1's single `make -j2 eco` from an empty build
folder at commit 9c6013e took 7 hours 37 minutes on 15 cores with nothing
else running.

The ECO of release 1.1 and the top flow of release 1.2 are no longer part
of the build. Their make files (flow/eco.mk, flow/release12.mk) are not
included by the Makefile, and pytest leaves out the ECO scripts' tests.
Check out commit 198bd97 to run them.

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

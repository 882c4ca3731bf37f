Kyushu-RLD integration notes
============================

Kyushu-RLD is handed to chip integration as two hardened levels. The port
slice `rld_slice` is routed once and placed four times in `rld_top`, which
holds the hopping plans, the slot timer, the crossbar, the framers and the
register block, and routes to the die edge.

Both levels are signed off in the release run, which `make -j2 signoff
SIGNOFF_FLAGS=--record` built from a clean clone (runs slice-14 and top-14).
The clone was taken at commit a79b591 and brought to commit fb31bbf during the
top's detailed route. The two commits that it gained change only the pending
list and the ECO round that changes no cell, and no stage had read either file
by then. Every stage therefore ran on the files of commit fb31bbf. Run
slice-14 built the slice again from its RTL and gave SIGNOFF PASS with the
figures of run slice-12, and its LEF and Liberty views are byte for byte those
of run slice-13. The RTL of both levels is that of run top-12. Against run
top-12 the top changes in four ways:

- every stage times the top's wires with the top's own fitted capacitance
  and the platform's resistance (Kyushu-RLD floorplan, Back end),
- every slice output that drives top cells, 328 of the 332, gets an
  `sg13g2_buf_8` that takes all its loads and stands beside its slice pin
  (Kyushu-RLD floorplan, Slices, SRAMs and pins). The last slice's four scan
  outputs drive top ports,
- a clock leaf whose box, with its buffer, spans more than 300 um gets a
  buffer at each group of sinks before global route (71 leaves and 141
  buffers in run top-14, against 61 leaves split in two in run top-12),
- the timing ECO repairs only what fails once extracted, with the flow's
  dont-use cells, and `make signoff` runs two rounds of it.

`sg13g2_buf_1` is not used at the top. The transit register after the
crossbar sets the release latency at 7 cycles, and the top has seven scan
chains (Kyushu-RLD design plan, Release latency and Clocks and modes).

After the detailed route the timing ECO reads the routed database with its
extracted parasitics and repairs a class only when it fails there:
`repair_design` runs on a slew or capacitance miss, and setup or hold is
repaired to its margin (0.3 ns and 0.05 ns) on a negative worst slack. Nets
that the repair touches are timed from placement and all others from the
extracted SPEF, so a repair of a class that already passes can only make it
worse once extracted. Only the nets of the cells that the round changed are
routed again, and a round that changes no cell routes nothing. In release
1.0 `make signoff` ran two rounds (`make top-eco-gds`, then `make
top-eco2-gds` on the first round's extracted result), and sign-off, the own
checks and the hand-off read
build/flow/rld_top/results/ihp-sg13g2/rld_top/eco2/6_final. From release
1.3 it runs two more, the slice clock round and the hold pin round, and
from release 1.4 a fifth, the clock pin round; they read the result of the
last (eco5 in release 1.4, eco4 in release 1.3).

In run top-14 the routed top missed only hold at the fast corner, on two
scan inputs by 0.012 ns. The first round repaired hold alone with 13 hold
buffers, changed 25 cells, rerouted 50 nets with one antenna diode, and left
setup where it was. The second round found nothing to repair and changed no
cell, so the top after it times as after the first. The figures before and
after the ECO are the flow's own extraction in its final report, and the
estimate is the ECO's own, with placement parasitics on the nets that it
touched. All of them time each slice through its Liberty view, so they are
estimates.

.. list-table:: Top timing of run top-14, functional mode (ns, estimates)
   :header-rows: 1

   * - figure
     - before the ECO
     - ECO estimate
     - after the ECO
   * - setup, slow corner
     - +0.443
     - +0.443
     - +0.438
   * - hold, fast corner
     - -0.012 (TNS -0.015, 2 endpoints)
     - +0.051
     - +0.014

Flat timing with the slices' netlists and extraction passes in both modes at
both corners (record checks-07). Its worst setup is +0.153 ns at the slow
corner, inside each slice, and its worst hold +0.010 ns at the fast corner,
between two of the top's own registers (`u_plan_store.write_data[5]` to
`timer_seq[1]`).

The full sign-off run of run top-14 gives SIGNOFF PASS with 30 checks passing,
DRC and LVS of the whole die among them, with each slice checked in its own
run (run slice-14). It reads setup +0.438 ns at the slow corner (a port
arbiter's candidate into a crossbar FIFO's head request) and hold +0.014 ns at
the fast corner, the same top path as flat. No pin is over its slew,
capacitance or fanout limit, and the worst clock pin is at 93.4 ps of 150 at
the typical corner. Its slack figures time each slice through its Liberty
view, so they are estimates, and flat timing is the measure across both
levels. Run top-12 after one ECO round had missed setup by 0.171 ns and hold
by 0.032 ns, with two capacitance pins and one clock pin over. The views are
written from the second round's database.

Figures that rest on an abstract are marked as estimates. Top figures are
those of the top after its second ECO round unless marked otherwise.

Release 1.1
-----------

Release 1.1 changes the slice's function by an ECO on the routed slice of
release 1.0, signed off at both levels in release run eco-02 (README,
Release 1.1; run records eco-01 and eco-02). It fixes the
two deviations of release 1.0 from the Kyushu-RLD interface (a beat one beat
slot late after a slot whose length is not a multiple of `n`, and a burst
released more than 32 slots behind not counted as `LATE_DROP`) and the
review's faults E8 and E9 (a cut held over a slot that lasts one cycle). Its
views come from `make eco-handoff` into build/handoff-1.1, with sources.txt
naming Kyushu-RLD 1.1 and commit ad689d1 (HANDOFF PASS in the release run). The RTL and test change is eco/rld-1.1.patch; the
layout change is flow/scripts/eco_slice.tcl on the routed slice of release
1.0.

For integration the slice keeps its outline, pins, pin order and LEF
abstract: the LEF that the ECO'd slice writes is byte for byte release 1.0's,
and the slice's frozen table compares ports, pins, pin order, outline,
placement and clock tree with release 1.0's database. The top's database is
release 1.0's, unchanged (its frozen table compares every layer); only its
GDS is streamed again, with the ECO'd slice in its four places. What changes:

- the slice's Liberty views. The largest changes of a table's largest value,
  release 1.0 to 1.1, in the views of the layout ECO (slow corner; fast in
  brackets):

  .. list-table::
     :header-rows: 1

     * - pin, arc
       - release 1.0 (ns)
       - release 1.1 (ns)
     * - `slot_start`, setup
       - -0.154 (-0.124)
       - +1.509 (+0.575)
     * - `dwell_rank[0]`, `[1]`, setup
       - -0.342, -0.401 (-0.238, -0.259)
       - +0.234, +0.176 (+0.009, -0.012)
     * - `dwell_rank[0]`, `[1]`, hold
       - +0.545, +0.596 (+0.313, +0.331)
       - -0.061, -0.012 (+0.062, +0.080)
     * - `rel_ready`, setup
       - +0.003 (-0.071)
       - +0.257 (+0.010)
     * - `rel_valid`, clock to output
       - 4.174 (1.725)
       - 4.261 (1.755)

  `slot_start` now also reaches the bank registers through the beat-slot
  look-ahead ahead of its pin register, behind a buffer of its own at the
  pin, within the same input budget of 4.6 ns (Kyushu-RLD interface, Slice
  ports). Every other arc moves by less than 0.09 ns,
- the scan chains: the five flops that the change adds join chains 0 (three)
  and 1 (two), which grow from 855 to 858 and 857 flops; chains 2 and 3 stay
  at 855. The top's four chains through the slices grow by the same counts,
- the slice's cells: 736 added (614 logic cells of the changed cones, five
  flops, one input buffer and 116 cells of the repair), 444 removed, 25
  resized (11 of them moved by the legalization), no unchanged cell moved.
  Utilization rises from 52.7% to 53.0% of the core.

The figures are those of the ECO's last attempt (L, run record eco-01),
signed off at both levels in a working checkout and again in the release
run of commit ad689d1 (run record eco-02), whose change list and views are
byte for byte the same.

Release 1.3
-----------

Release 1.3 is a new layout of both levels from an RTL that holds release
1.1's change and the mends F1 to F5 of the design review (README, Release
1.3; runs slice-18 and top-19). It is signed off in its release run (run
top-20), `make -j2 signoff` and `make handoff` from a clean checkout of
commit 962a068 with an empty build folder. For integration:

- the ports, pin order and outline of both levels are those of release 1.0,
  and the slice's pins are on the same edges. The slice's input pin
  registers now stand at their pins,
- behaviour changes only where the interface already asked for it: the
  first release after a shortened slot s+2 keeps its fixed delay (F1), a
  header before the first strobe counts only as `INACTIVE` (F2), an APB
  access met by `core_rst_n` completes with the value or with `pslverr` 1
  and never a mixture (F3), a plan write met by `core_rst_n` writes its word
  whole or not at all (F4), and no access completes on an acknowledge from
  before a `presetn` (F5). Release 1.3 leaves one window of F5 open: a `presetn` of a few
  ns during a plan read whose grant a strobe in the cycle after a slot
  boundary holds back can let the next access complete with the plan
  record and `pslverr` 0 (design review, F5). Release 1.4 closes it,
- the views come from `make handoff` at the commit that the README names
  for release 1.3. The slice's views are written from the slice after its
  timing ECO round. The top was placed and routed on the views from before
  that round, which differ from them by at most 7.7 ps at the slow corner,
  and its sign-off and hand-off read those after it,
- sign-off's antenna check passes both GDS files. The stricter reading of
  the deck finds one gate inside the slice's descriptor SRAM, behind
  `A_ADDR[2]`, at a cumulative ratio of 238.65 against the limit of 200, and
  nothing across a slice edge or in the top (run record antenna-02).

Release 1.5
-----------

Release 1.5 is release 1.4 with an antenna diode beside every input pin of
each hardened block (the SRAMs at both levels, the slices at the top) and
beside every gate that one of them drives, and both levels laid out again
(runs slice-21 and top-23). It is signed off in its release run (run
top-24, slice part slice-22). For integration:

- the RTL, ports, pin order and outline of both levels are release 1.4's.
  The slice's layout and timing views are new: 1,077 antenna diodes stand in
  it, and its sign-off slack moves by at most 0.030 ns (setup +0.223 ns,
  hold +0.038 ns, against +0.253 ns and +0.038 ns in release 1.4),
- release 1.4's slice holds an input gate of its descriptor SRAM at a
  cumulative antenna ratio of 238.65 against the kit's 200, which sign-off's
  antenna check, reading the SRAM's LEF, does not see (run records
  antenna-02 and antenna-04). Release 1.5 replaces it; the strict antenna
  check finds no gate of release 1.5's slice above 200. In the top's GDS it
  finds six gates between 200 and 220, which stand, two of them inside the
  slices at their pin edge (211.11 at most),
- the top meets setup by 0.125 ns at the slow corner and hold by 0.027 ns
  at the fast one; its registers' clock arrival spreads over 1.54 ns at the
  slow corner (3.63 to 5.17 ns),
- the views come from `make handoff` at the commit that the README names
  for release 1.5.

Release 1.4
-----------

Release 1.4 is release 1.3 with the last window of review finding F5 closed
in the register block, and a new layout of the top (run top-21). It is signed
off in its release run (run top-22), `make -j2 signoff` and `make handoff`
from a clean checkout of commit 402223b with an empty build folder. For
integration:

- the ports, pin order, outline and timing views of the slice are release
  1.3's: the slice's RTL and flow did not change, and its views are byte for
  byte those of release 1.3. Only the top's views and GDS are new,
- behaviour changes in one place: after a `presetn` during an access, the
  next access is answered with its own command and data, also when the
  interrupted access is a plan read whose grant a strobe in the cycle after
  a slot boundary holds back (design review, F5). Before, that access could
  complete with the plan record and `pslverr` 0, and a write so completed
  was never done,
- the top has a fifth round on its routed database, which buffers a register
  clock pin whose slew is over the limit (Kyushu-RLD floorplan, Clock tree).
  The top's worst setup path meets timing by 0.007 ns at the slow corner
  (0.610 ns in release 1.3), from the event counters' sample index to their
  read register; hold is met by 0.002 ns at the fast corner,
- the views come from `make handoff` at the commit that the README names
  for release 1.4, the top's from its fifth round,
- sign-off's antenna check passes both GDS files. The stricter reading's
  gate inside the slice's descriptor SRAM is unchanged, since the slice is
  unchanged (run record antenna-02), and the top adds two gates of its own
  at 200.36 and 200.74, below the 220 that may stand (run record
  antenna-03).

Views
-----

`make handoff` writes every view into build/handoff from the final
databases that `make signoff` leaves, the slice after its timing ECO round
and the top after its fifth round.
It builds no database. It fails on an input that is missing or is not the
file that its stage wrote, and on a constraint that finds nothing in the
database, because the constraints then belong to another build. Every stage
records the hash of each file that it writes in
build/flow/LEVEL/STAGE.sha256 beside its stamp, and the hand-off compares
each input with that record. A build made before stages kept this record,
such as that of runs slice-14 and top-14, has none, and its hand-off fails
until the stages run again (`flow/scripts/stage.py --adopt` records such a
stage's files as they stand, by hand). The top's GDS stage takes the slice
GDS that it merges as an input and records its hash, and the hand-off checks
that this is the slice GDS that it hands over, with the same content. It also
checks that the slice cell in the top's GDS is filled and placed four times.
A top GDS record without inputs, from an earlier build or from `--adopt`,
fails this check until the stage runs again. The top's input is named by
`HANDOFF_TOP_FINAL`, which defaults to
build/flow/rld_top/results/ihp-sg13g2/rld_top/eco5/6_final. Another top is
named by its path without the suffix, for example the top before its ECO::

    make handoff HANDOFF_TOP_FINAL=build/flow/rld_top/results/ihp-sg13g2/rld_top/backend/6_final

The three parts (`handoff-slice`, `handoff-top`, `handoff-flat`) can also run
alone. Each level's folder holds a sources.txt with the commit and the hash
of each input file. In release run top-24 (release 1.5, commit 45bb879)
`make handoff` wrote every view and ended `HANDOFF PASS`, with flat
timing passing in both modes at both corners (setup +0.125 ns, hold
+0.027 ns) and the slice budgets in the four placements (worst +0.085 ns).
In release run top-22 (release 1.4, commit 402223b) it had also ended
`HANDOFF PASS` (setup +0.007 ns, hold +0.002 ns, budgets +0.275 ns).
In release run top-20 (release 1.3, commit 962a068) it had also ended
`HANDOFF PASS` (setup +0.382 ns, hold +0.014 ns, budgets +0.116 ns).
On runs slice-14 and top-14 (release 1.0) it had also ended `HANDOFF PASS`,
with flat timing at setup +0.153 ns and hold +0.010 ns. In runs slice-12 and top-12 it had ended `HANDOFF
FAIL: handoff-flat` on the top's misses after one ECO round.

.. list-table::
   :header-rows: 1

   * - level
     - view
     - file in build/handoff
     - written by
     - database
   * - rld_slice
     - LEF abstract
     - rld_slice/rld_slice.lef
     - `make slice-eco-views`
     - slice-22 after its ECO round
   * - rld_slice
     - Liberty, slow, typical and fast
     - rld_slice/rld_slice_slow.lib, _typ.lib, _fast.lib
     - `make slice-eco-views`
     - slice-22 after its ECO round
   * - rld_slice
     - GDS
     - rld_slice/rld_slice.gds
     - `make slice-eco-gds`
     - slice-22 after its ECO round
   * - rld_slice
     - netlist
     - rld_slice/rld_slice.v
     - `make handoff`
     - slice-22 after its ECO round
   * - rld_slice
     - SPEF, slow, typical and fast
     - rld_slice/rld_slice_slow.spef, _typ.spef, _fast.spef
     - `make slice-eco-final`
     - slice-22 after its ECO round
   * - rld_slice
     - SDC, functional and shift
     - rld_slice/rld_slice_func.sdc, _shift.sdc
     - `make handoff`
     - slice-22 after its ECO round
   * - rld_top
     - GDS with the four slices merged
     - rld_top/rld_top.gds
     - `make top-eco5-gds`
     - top-24 after its fifth round, on slice-22
   * - rld_top
     - LEF abstract of the die
     - rld_top/rld_top.lef
     - `make handoff`
     - top-24 after its fifth round
   * - rld_top
     - Liberty timing model, slow, typical and fast
     - rld_top/rld_top_slow.lib, _typ.lib, _fast.lib
     - `make handoff`
     - top-24 after its fifth round, on slice-22's Liberty (estimate)
   * - rld_top
     - netlist
     - rld_top/rld_top.v
     - `make handoff`
     - top-24 after its fifth round
   * - rld_top
     - SPEF, slow, typical and fast
     - rld_top/rld_top_slow.spef, _typ.spef, _fast.spef
     - `make top-eco5-final`
     - top-24 after its fifth round
   * - rld_top
     - SDC, functional and shift
     - rld_top/rld_top_func.sdc, _shift.sdc
     - `make handoff`
     - top-24 after its fifth round
   * - flat
     - timing of both levels together, each mode at each corner, with the
       five worst paths of every path group and the worst 30 endpoints
     - flat/timing/MODE-CORNER.rpt, flat/timing/summary.txt
     - `make handoff`
     - slice-22 and top-24 after its fifth round
   * - flat
     - slice port budgets in the four placements
     - flat/budgets/summary.txt
     - `make handoff`
     - slice-22 and top-24 after its fifth round

Notes on the views:

- Each Liberty file is written in a session of its own, one corner at a
  time, because with several corners loaded every view would get the slow
  clock-to-output. The clock ports are undriven when the models are written.
  The top's SDC drives every input, its clocks too, with `sg13g2_buf_4`, and
  that driver would add 0.08 ns to every arc of the top's fast model.
- The netlists are written from the final databases. They hold every cell of
  the layout: the antenna diodes (125 in the slice of runs slice-12 and
  slice-14, 7,436 in the top of run top-14 and 8,742 in that of run top-12),
  which some nets of the SPEF files run through, fill and tie cells. The
  flow's own 6_final.v leaves the diodes out. Neither netlist has supply
  pins.
- Each SDC is the sign-off constraints of its mode, read on the final
  database with its parasitics at the three corners and written back as
  plain SDC. A port budget then counts from the clock pin of the register
  nearest the mean clock arrival, which the file names, so each SDC belongs
  with the netlist of its own level. Read back with that netlist and the
  slow SPEF, each functional SDC gave the slow-corner slack of its level's
  sign-off run in the hand-off of runs slice-10 and top-10.
- The SPEF names of both levels are flat names that hold slashes, and the
  files use the slash as their divider. Read under an instance path (the
  slice's file once for each of the four slices), every slash in a name must
  be escaped first, as the flat timing scripts do for their own copies.
- The flat reports begin with the timer's annotation report. Only drivers
  without a net or without a load are unannotated (clock-tree dummy loads,
  unused SRAM outputs, `paddr[1:0]` in the hand-off of run top-10), and the
  session stops on any loaded net without parasitics.

Slice pins
----------

All 193 signal pins of the slice are on its east edge in R0. Each pin is a
rectangle 0.2 um wide and 1.0 um deep at the edge, at 1.26 um pitch. The
layers alternate, Metal3 and Metal5, and every group starts on Metal3. Groups
are 7.56 um apart, centre to centre. The offset is that of the pin centre from
the slice's south edge in R0.

.. list-table:: Slice pins from the south end (R0)
   :header-rows: 1

   * - group
     - pins, in order
     - count
     - offset (um)
   * - release
     - `rel_ready`, `rel_valid`, `rel_tag[0]` to `[7]`, `rel_data[0]` to
       `[63]`
     - 74
     - 361.62 to 453.60
   * - events and scan outputs
     - `ev_crc_err`, `ev_hdr_err`, `ev_inactive`, `ev_late_drop`,
       `ev_len_err`, `ev_overrun`, `scan_out[0]` to `[3]`
     - 10
     - 461.16 to 472.50
   * - clock, reset and test inputs
     - `scan_in[0]` to `[3]`, `scan_en`, `test_mode`, `clk_core`, `rst_n`
     - 8
     - 480.06 to 488.88
   * - slot and dwell
     - `slot_start`, `slot_index[0]` to `[8]`, `slot_seq[0]` to `[7]`,
       `sf_number[0]` to `[31]`, `dwell_active`, `dwell_beam[0]`,
       `dwell_port[0]`, `dwell_rank[0]`, `dwell_share[0]`, `dwell_beam[1]`,
       `dwell_port[1]`, `dwell_rank[1]`, `dwell_share[1]`, `dwell_beam[2]`
       to `[4]`
     - 62
     - 496.44 to 573.30
   * - receive
     - `rx_valid`, `rx_start`, `rx_end`, `rx_carrier[0]` to `[3]`,
       `rx_data[0]` to `[31]`
     - 39
     - 580.86 to 628.74

The four instances stand in the corners of the die with their pin edges
toward the centre strip (Kyushu-RLD floorplan, Slices, SRAMs and pins). The
south slices are mirrored, so in all four the release group is the end of the
pin group nearest the band, 361.62 um from it.

.. list-table:: Placed slices (die 3339.84 x 2226.42 um)
   :header-rows: 1

   * - instance
     - corner
     - orientation
     - origin (um)
     - pin edge, x (um)
     - release group, y (um)
     - receive group, y (um)
   * - `u_slice0`
     - north-west
     - R0
     - 10.08, 1224.72
     - east, 1399.68
     - 1586.34 to 1678.32
     - 1805.58 to 1853.46
   * - `u_slice1`
     - south-west
     - MX
     - 10.08, 11.34
     - east, 1399.68
     - 640.08 to 548.10
     - 420.84 to 372.96
   * - `u_slice2`
     - north-east
     - MY
     - 1940.16, 1224.72
     - west, 1940.16
     - 1586.34 to 1678.32
     - 1805.58 to 1853.46
   * - `u_slice3`
     - south-east
     - R180
     - 1940.16, 11.34
     - west, 1940.16
     - 640.08 to 548.10
     - 420.84 to 372.96

The top's own pins, placed the same in runs top-11, top-12 and top-14:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers, pitch
     - span (um)
   * - west
     - `rx1_`, `rx3_`, `rx2_`, `rx0_` from the south, 156
     - Metal3 and Metal5, 0.42 um
     - y 1080.66 to 1145.76
   * - east
     - `tx1_`, `tx3_`, `tx2_`, `tx0_` from the south, each with its credit,
       296
     - Metal3 and Metal5, 0.42 um
     - y 1051.26 to 1175.16
   * - north
     - `sf_strobe`, `sf_number`, 33
     - Metal2 and Metal4, 0.96 um
     - x 1654.08 to 1684.80
   * - south
     - APB, `pclk`, `presetn`, `clk_core`, `core_rst_n`, `irq`, scan, 102
     - Metal2 and Metal4, 0.96 um
     - x 1621.44 to 1718.40

Slice port budgets
------------------

The budgets come from Kyushu-RLD floorplan (Slice port budgets). They count
from the mean clock arrival M of the slice's own registers, and one set
serves all four placements because every pin group stands at the same
distance from the centre. An input must arrive between M + min and M + max.
The top must require an output no earlier than M + 8.68 - 0.26 - max for
setup, and no later than M - min + 0.05 for hold.

.. list-table::
   :header-rows: 1

   * - ports
     - max (ns)
     - min (ns)
   * - receive, slot and dwell, `rel_ready`, `rst_n` inputs
     - 4.6
     - -0.2
   * - release and event outputs
     - 5.6
     - -0.4
   * - test inputs (`scan_in`, `scan_en`, `test_mode`)
     - 6.0
     - -0.2
   * - test outputs (`scan_out`)
     - 6.0
     - -0.4

`scan_en` and `test_mode` are constant in both modes, so their budgets
are never timed. In the shift mode the period is 40 ns and every budget holds
by far.

We measured the margin against these budgets in each placement on both
routed levels with their extracted parasitics, in both modes at the slow and
fast corners, on run slice-14 and the top of run top-14 after its ECO (make
own-checks, record checks-07). Every pin of every placement holds its
budget. The least margin is +0.249 ns, on the hold side of
`u_slice2/slot_index[2]` at the fast corner (+0.107 ns at
`u_slice0/ev_crc_err` in run top-12).

.. list-table:: Worst margin in each placement (ns), runs slice-14 and top-14
   :header-rows: 1

   * - instance
     - data setup
     - data hold
     - test setup
     - test hold
   * - `u_slice0`
     - +2.256 (`rel_valid`)
     - +0.288 (`ev_inactive`)
     - +1.031 (`scan_in[3]`)
     - +0.422 (`scan_in[1]`)
   * - `u_slice1`
     - +2.678 (`rel_valid`)
     - +0.302 (`sf_number[0]`)
     - +3.375 (`scan_out[2]`)
     - +0.760 (`scan_in[0]`)
   * - `u_slice2`
     - +1.715 (`rel_valid`)
     - +0.249 (`slot_index[2]`)
     - +3.448 (`scan_out[2]`)
     - +0.808 (`scan_in[0]`)
   * - `u_slice3`
     - +2.801 (`rel_valid`)
     - +0.334 (`slot_index[2]`)
     - +1.925 (`scan_out[0]`)
     - +0.502 (`scan_out[2]`)

With the crossbar FIFOs in their region at the band, the east slices'
`rel_valid` holds 1.7 and 2.8 ns of setup margin in run top-14 (1.8 to
2.3 ns in run top-12), against 0.51 and 0.53 ns in run top-10, where the
FIFOs stood in the strip (run checks-03). No path inside or across a slice
fails flat in run top-14. The worst inside a slice is +0.153 ns setup and
+0.070 ns hold. Across its pins the worst is +1.286 ns setup (`scan_in[2]`
into `u_slice0`) and +0.329 ns hold (`dwell_rank[1]` into `u_slice2`).

Clocks
------

`clk_core` (8.68 ns) and `pclk` (20 ns) are asynchronous. Both run at 40 ns
in the shift mode. The top's tree drives each slice's `clk_core` pin, and
the slice's views carry the slice's own insertion delay as the clock-tree
path of that pin.

.. list-table:: Clock arrival (ns)
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
     - run
   * - slice alone: mean arrival at its registers from its clock pin
     - 1.847
     - 1.146
     - 0.756
     - slice-12, slice-14
   * - slice alone: spread of its registers
     - 0.357
     - not measured
     - 0.149
     - slice-12, slice-14
   * - slice alone: skew at its 189 port registers
     - 0.216
     - 0.136
     - 0.085
     - slice-12, slice-14
   * - top: arrival at the four slice clock pins (estimate)
     - 1.999 to 2.143
     - not measured
     - 0.862 to 0.921
     - top-14
   * - flat: mean arrival at each slice's registers
     - 3.702 to 3.849
     - not measured
     - 1.571 to 1.632
     - top-14
   * - flat: mean arrival at each slice's 181 port registers
     - 3.649 to 3.796
     - not measured
     - 1.551 to 1.613
     - top-14
   * - flat: mean arrival at the 695 top registers at each slice's pins
     - 3.940 to 4.093
     - not measured
     - 1.692 to 1.727
     - top-14
   * - top: mean arrival at its 7,144 `clk_core` registers
     - 3.985
     - 2.493
     - 1.682
     - top-14
   * - top: skew at its `clk_core` port registers
     - 0.248
     - 0.173
     - 0.123
     - top-14
   * - top: mean arrival at its 95 `pclk` registers
     - 0.769
     - 0.483
     - 0.327
     - top-14

The slow and fast arrivals of run top-14 and the slice's spread come from
make own-checks (record checks-07). The slice's other figures come from its
sign-off runs, and runs slice-12 and slice-14 give the same values. The
top's typical arrivals and its port skew come from the sign-off run of run
top-14. The arrival at the slice clock pins is measured at the top with each
slice as its abstract, whose pin load is the view's.

Flat, the slices' registers run 0.14 to 0.28 ns ahead of the top's mean at
the slow corner and 0.05 to 0.11 ns ahead at the fast corner (run top-14).
The port budgets see the two sides of each slice's pins. There the top's
registers are clocked after the slice's port registers by 0.144 to 0.393 ns
at the slow corner and by 0.079 to 0.150 ns at the fast corner, the most at
`u_slice3`. In run top-12 the same figures were 0.152 to 0.511 ns and 0.085
to 0.204 ns.

The SRAM clocks are taken early on purpose. Each SRAM takes its clock from a
point of the tree about 0.7 ns ahead of the registers' mean at the slow
corner, through a buffer of its own at the clock pin. The SRAMs read in 6.4
to 6.6 ns at the slow corner against the 8.68 ns period, and their inputs
need 0.85 to 1.05 ns of hold, so the early clock adds margin to the read path
and saves most of the hold buffers at the inputs (Kyushu-RLD floorplan, SRAM
read path and clock). Measured leads on the register mean are 0.688 ns slow
and 0.292 ns fast in the slice (runs slice-12 and slice-14), 0.910 ns and
0.378 ns for the top's plans (run top-19 after its fourth round, 0.895 ns and
0.365 ns in run top-12). A chip-level tree or skew repair must leave these
leads in place.

Power
-----

Both levels have one supply, VDD and VSS. The top's TopMetal2 straps cross
the slices' TopMetal1 straps and drop onto them through vias, and that is the
only connection between the two grids.

.. list-table::
   :header-rows: 1

   * - level
     - supply pins
     - grid inside
   * - rld_slice
     - TopMetal1 straps, north-south over the whole height, 2.2 um wide at
       75.6 um pitch
     - Metal1 rails, Metal5 straps (2 um at 22 um) across the banks'
       Metal4 supply pins, TopMetal1 straps
   * - rld_top
     - TopMetal2 straps, east-west over the whole width of the core, 4.0 um
       wide at 60 um pitch
     - Metal1 rails and TopMetal1 straps (2.2 um at 75.6 um) in the cross,
       TopMetal2 straps over the whole die, no Metal5 straps

The specification allows 3% of static IR drop in all, 1.5% in each level
(Kyushu-RLD design plan, Targets). Sign-off measures each level with ideal
supplies at its own pins.

.. list-table:: Static IR drop, worst rail
   :header-rows: 1

   * - level
     - drop
     - share
     - run
   * - rld_slice
     - 0.74 mV (0.062%, VDD)
     - 1.5%
     - slice-12, slice-14
   * - rld_top (estimate)
     - 1.86 mV (0.155%, VSS)
     - 1.5%
     - top-14

In run top-14 sign-off gives each slice instance the 15.46 mW of its own
run, in the top's power and in its IR analysis. The drop inside a slice is
not part of the top's figure, which rests on the slices' abstracts. The sum of
the two worst rails, 0.22%, stands well inside 3%. On the workload at the
typical corner the slice draws 15.46 mW (runs slice-12 and slice-14) and the
top 108.4 mW with its four slices counted so (run top-14, 106.8 mW in run
top-12).

Layers and obstructions
-----------------------

Slice signals route on Metal2 to Metal5. Metal1 holds the cells' pins and
rails, and Metal5 is the only signal layer over the SRAMs, which block Metal1
to Metal4. Top signals route on Metal2 to TopMetal1 and never over a slice.

The slice abstract obstructs Metal1 to TopMetal1 from (4.80, 3.15) to
(1389.60, 987.21) um in R0. The pins stand inside the obstruction at the east
edge and are reached from outside it. TopMetal2 is free over the slice, and
the top's straps use it. The top's abstract obstructs Metal1 to TopMetal2
over the whole die, so nothing at chip level can cross the block, and its
TopMetal2 supply straps end 10.08 um inside the die edge on the west and east
sides.

Antenna protection
------------------

A net across the edge of a hardened block is seen whole by no level's
antenna check: the slice's abstract carries no antenna figures, an SRAM's
LEF gives an input pin its gate area but not the macro's own wire from the
pin to its gates, and no chip-level check sees the gates behind the top's
pins. Diodes protect these nets by construction. The back end's hook at
each level places them before global route (flow/scripts/block_diodes.tcl),
counts of runs slice-21 and top-23:

- in the slice, a diode beside every gate on each input net, 111 for its
  110 inputs, so wire that the top adds on a slice input is covered,
- in the slice, a diode beside each of its 722 SRAM input pins and beside
  each of the 150 gates that SRAM outputs drive,
- in the top, a diode beside every gate on each of the top's own input
  nets, 252 for its 253 inputs, so wire that the chip adds on a top input
  is covered,
- in the top, a diode beside each of the 440 slice input pins that carry a
  signal, beside each of the 332 top gates that slice outputs drive, beside
  each of the 312 input pins of the two plan SRAMs and beside each of the 64
  gates that their outputs drive,
- in the top, a diode beside every gate on a net that spans more than
  400 um (`LONG_NET_DIODE_SPAN`), 6,631 on 2,249 nets.

After the repair that follows global route, a block pin or block-driven
gate with no diode of its net within 50 um gets another (81 in the slice,
234 in the top, most of those beside the slices' pins, where the feed
registers crowd the rows and legalization had put the first up to 111 um
away). Every round on a routed level gives a diode to a block pin or
block-driven gate whose net holds none, as after a buffer at a slice's
clock pin (two in the slice clock round of run top-23). The flow's own
antenna repair then adds what its check finds on the level's own nets.

Sign-off's antenna check passes both levels, reading their LEF views. The
project's strict antenna check (`make antenna-strict`, one of the own
checks) runs the stricter copy of the kit's deck from sign-off's help on
each level's GDS, read whole with the metal and gates inside the SRAMs and
slices, and fails a gate above 220 (the limit is 200, and up to 220 may
stand). In runs slice-21 and top-23 it finds no gate of the slice above
200, and in the top's GDS six gates between 200 and 220, which stand: two
inside the slices at their pin edge, on nets that cross it (211.11 in
`u_slice0`, 208.93 in `u_slice1`), and four of the top's own (202.70,
201.37, 200.55 and 200.18; two of them the inputs of hold delay cells).
The SRAM gates behind the slice's and the top's SRAM inputs, the slice
inputs and the gates that blocks drive are otherwise below 200 (run record
antenna-04).

Scan and test
-------------

In the shift mode `scan_en` and `test_mode` are 1, both clocks run at 25 MHz
from the tester, and the chains shift one bit a cycle from `scan_in[c]` to
`scan_out[c]`. Every chain holds the flops of one clock domain. Chains 0 to 3
run through `u_slice0`, `u_slice1`, `u_slice2` and `u_slice3` in turn, each
slice contributing its own chain c. Inside a slice each chain covers a
quarter of the core along the pin edge and snakes away from the pins and
back, so both of its ends are near the pins. Chains 4 and 6 split the top's
own `clk_core` flops in two, and chain 5 holds its `pclk` flops (Kyushu-RLD
interface, Scan). The bit order of every chain is the one in the netlists
handed over, where the flow stitched the flops by location.

.. list-table:: Chains (run top-14, on run slice-14)
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 0 to 3
     - `scan_in[3:0]`, `scan_out[3:0]`
     - `clk_core`
     - 3,420 each (855 in each slice)
   * - 4
     - `scan_in[4]`, `scan_out[4]`
     - `clk_core`
     - 3,572
   * - 5
     - `scan_in[5]`, `scan_out[5]`
     - `pclk`
     - 95
   * - 6
     - `scan_in[6]`, `scan_out[6]`
     - `clk_core`
     - 3,572

Every chain of the top of run top-14 after its ECO, with run slice-14's
netlist in each slice, passes the scan shift simulation (make own-checks,
Verilator, record checks-07), as in run top-12, whose chains had the same
lengths. The hand-off netlists of run top-14 carry the chains as given here.

At the top's pins the scan ports have 4.0 ns outside the block on their
clock (`pclk` for chain 5). In test mode every reset is taken straight from
its pin after the last register of the reset path, in the top and inside each
slice, so no flop resets during a shift. The tester holds `core_rst_n` and
`presetn` at 1 while it shifts. In the functional mode both resets are
asynchronous pins that reach only reset synchronizers, each released on its
own clock, and `core_rst_n` must stay low for at least 64 `clk_core` cycles
(Kyushu-RLD interface, Resets). The top's constraints bound each reset's
assertion within 8.68 ns.

Left to the integrator
----------------------

- Density fill. Neither GDS holds fill shapes, and sign-off does not check
  the kit's density rules (AFil.g to AFil.g3, GFil.g, Mn.j and Mn.k, MnFil.h
  and MnFil.k, TM1.c and TM1.d, TM2.c and TM2.d). The assembled GDS must be
  filled with the kit's filler scripts and then checked with the kit's
  density rule deck.
- The SRAMs are the kit's layouts and were black boxes to sign-off's DRC and
  LVS.
- The Liberty views carry timing only. Chip-level power must start from the
  sign-off figures above.
- No scan description file is written. The chains are read from the
  netlists.
- The top's supply straps on TopMetal2 must be joined to the chip's supply,
  and its `clk_core` and `pclk` pins driven by the chip's clock trees with
  the insertion delays above in mind.
- The top's least margin is hold at the fast corner, +0.014 ns in sign-off
  and +0.010 ns flat, on the scan input of `timer_seq[1]` from
  `u_plan_store.write_data[5]`. At the typical and slow corners sign-off
  reads +0.054 and +0.081 ns. Every part of make own-checks passes on runs
  slice-14 and top-14, flat timing and the slice budgets among them (record
  checks-07).

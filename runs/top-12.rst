top-12: release run 1.0
=======================

`make -j2 signoff SIGNOFF_FLAGS=--record` and then `make handoff`, from a
clean clone of commit 59eb075 with an empty build folder, on 15 cores (the
slice's back end on four threads, the top's on eight, each sign-off run with
`-j 8`). The slice was built again from its RTL, and its views came out equal
to run slice-11's byte for byte. The top is built from commit 0a73507's RTL.

Changes against run top-11
--------------------------

Each change answers a figure of run top-11 or of a trial on the new RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - cause
   * - beam counters: the clear and read-sample index decoded before the
       request register into one select per counter (RTL, commit 0a73507)
     - the index fanned out to all 32 counters in the sampling cycle through
       eight `sg13g2_buf_1` and `sg13g2_buf_2` in series, 5.5 of the 8.6 ns
       of the -0.469 ns path
   * - east output and credit pin registers in a region at the east pins
       (EAST EDGE)
     - they stood with the framers 900 to 1,150 um from the pins, and five
       port buffers (`sg13g2_buf_1`) driving that wire were over their
       capacitance limit
   * - `sg13g2_buf_1` dont-use at the top
     - every capacitance miss before and after the ECO was on a
       `sg13g2_buf_1`, and it drove the top's long nets at 0.3 to 0.9 ns of
       slew
   * - clock leaves whose sinks span over 300 um (width plus height) split in
       two before global route, each half with a buffer of the leaf's size
       (flow/rld_top/global_route.tcl)
     - the two clock pins at 168 ps were on leaves of four beam counter
       registers spread over 697 and 701 um, whose slew came from the wire
       (about 900 um routed on Metal3 and Metal4), not from the buffer
   * - ECO: placement estimates first, the SPEF read over them after the
       incremental global route starts; slew and capacitance repaired to 5%
       margins; setup to 0.3 ns
     - new nets were timed with wire-load models (EST-0027); the back end's
       margins made the repair find 148 capacitance violations where
       sign-off found 6; the touched nets read optimistic until extracted
       (below)
   * - make signoff runs the slice's sign-off beside the top's back end
       (`-j2`, the flow's own make at `-j1`) and records each part's exit
       status
     - a clean run of both levels took about four hours in series

The pending list held no row for the top in this run, so that sign-off would
show every miss of the changed top.

Trials before the run
---------------------

ECO on run top-11's database. The new ECO script ran on a copy of run
top-11's back-end database (scratch variant, four threads), to test the
parasitics order and the margins:

.. list-table::
   :header-rows: 1

   * - figure
     - top-11 ECO
     - new ECO script, same database
   * - cells added, resized or moved
     - 128
     - 65
   * - nets rerouted
     - 263
     - 130
   * - setup, estimate after repair (ns)
     - +0.121
     - +0.155
   * - setup, extracted after reroute (ns)
     - -0.162
     - -0.244
   * - hold (fast), estimate after repair (ns)
     - +0.050
     - +0.050
   * - hold (fast), extracted after reroute (ns)
     - -0.087
     - +0.044
   * - router markers at the end
     - 0
     - 0

Hold now holds once extracted, and the ECO changes half as much. Setup reads
0.40 ns worse extracted than estimated: a net that the repair touches is timed
from placement until it is extracted again, and placement reads low on long
nets. On run top-11's database a 900 um net of nine pins had 0.329 pF of wire
in the SPEF and 0.212 pF by placement estimate (+56%), a net of six pins
0.107 against 0.098 pF (+9%). The ECO therefore repairs setup to 0.3 ns. In
the same trial, reading the SPEF before `global_route -start_incremental`
stopped the repair with EST-0104 (inconsistent parasitics state), so the
script estimates after the incremental route starts.

Global route of the new top. A trial in the working build (the top of this
run, with the ECO setup margin still at 0.1 ns, which acts only after
routing) reached global route with the figures that this run then repeated
exactly (eight threads): 61 clock leaves split, 5,642 diodes on 2,241 nets
over 400 um, eight extra iterations, 28.24% usage, no overflow, setup
+0.336 ns and hold +0.091 ns.

Beam counter tiles. The trial's worst setup path at global route is a beam
counter's low-half carry, through four nets of 0.06 to 0.14 pF. The counters
are laid out by bit: the read sample gathers bit k of all 32 counters, so the
low half of `g_beam[13]` spanned 940 um (bits 0 to 2 at x = 1,354 um, 8 to 12
at x = 436 um). A floorplan with one placement region a counter (32 tiles in
two rows in the west band, each holding a counter's registers, clock gates and
the cells that only its register inputs reach, 3.25k um2) stopped global
placement with GPL-0301: the placer counts 1,611 um2 of fixed cells into every
region, so a tile at 65% of its own cells was over 100%. At a fill that the
placer accepts, the 32 tiles would take the west band's whole height, where
the event counters (40k um2) and the shared counter logic also stand. The
tiles were left out of this run.

Global route
------------

The back end's global-route stage gave, as the trial had::

    clock leaves: 61 leaves over 300 um split
    edge diodes: 5642 beside the gates of 2241 nets longer than 400 um
    Total          1954376        551948           28.24%             0 /  0 /  0

Global route converged after eight extra iterations (three in run top-11)
with 28.24% usage and no overflow. The repair put in 567 buffers, nearly all
for fanout (306 nets, where the diodes on long nets add loads), one buffer
and one pin swap for setup, and 555 hold buffers. Hold repair again fixed one
endpoint an iteration: 555 endpoints under the 0.1 ns margin, most of them
scan data inputs of neighbouring flops, at 2.6 s an iteration for the
incremental update of both corners at this size, 1,432 s in all. The stage
took 43 minutes. Antenna repair found no violation. In the trial's functional
timing of the same database::

    global route slow: setup 0.336 ns (TNS 0.000), hold 0.284 ns (TNS 0.000)
    global route fast: setup 3.292 ns (TNS 0.000), hold 0.091 ns (TNS 0.000)

The worst setup path is a beam counter's low-half carry (`g_beam[13].low[1]`
to `g_beam[13].low_carry`), whose bits stand up to 940 um apart (Trials).

Detailed route
--------------

The first detailed route came to two markers at its 15th iteration, a short
on Metal2 between the clock net `clknet_1_0_2_clk_core` and the input of
`fanout11821` at (916.34, 1184.8) um in the west band, and held them for ten
iterations before it cleared them. It left 26 antenna violations, one round of
31 diodes and a second route ended with no marker, 107 minutes in all (58 in
run top-11).

The flow's final report on the routed database, extracted::

    final slow: setup -1.972 ns (TNS -3.202), hold 0.159 ns (TNS 0.000)
    final fast: setup 3.114 ns (TNS 0.000), hold -0.015 ns (TNS -0.029)
    final router markers: 0

Setup lost 2.3 ns against global route on the carry of `g_beam[13]`'s low
half. Its four long nets carry 1.47 to 1.69 times the wire capacitance that
global route estimated (0.194 pF on a `sg13g2_nor3_2`, 1.65 ns), and the
carry register, on the ungated tree, is clocked 0.46 ns before the gated low
half that launches::

    Startpoint: u_beam_counters/g_beam[13].low[1]$_DFF_PN0_
    Endpoint: u_beam_counters/g_beam[13].low_carry$_DFF_PN0_
         4    0.194    1.906    1.645    8.153 ^ u_beam_counters/_09400_/Y (sg13g2_nor3_2)
         6    0.179    1.760    1.670   10.893 ^ u_beam_counters/_09405_/Y (sg13g2_nor3_2)
         1    0.103    1.366    1.439   13.518 ^ u_beam_counters/_12651_/Y (sg13g2_nor2_1)
                                        -1.972   slack (VIOLATED)

A fit over 8,065 signal nets of the routed top (routed length per layer
against each net's extracted total) gives 0.190, 0.216, 0.211 and 0.217 fF/um
on Metal2 to Metal5, where the back end used the slice's 0.170, 0.155, 0.131
and 0.183. The top's nets read 1.38 times the estimate in the median, 1.48 in
the west band. The top's back end now carries its own figures (commit
b5f9289), for the next run.

ECO
---

The ECO with the changed script::

    eco before: setup slow -1.972 ns, hold fast -0.015 ns, hold slow 0.159 ns
    eco: 5 clock leaf buffers upsized
    eco repaired: setup slow 0.006 ns, hold fast 0.051 ns, hold slow 0.247 ns
    eco: 42 cells added, resized or moved, 78 nets rerouted
    final slow: setup -0.171 ns (TNS -0.171), hold 0.245 ns (TNS 0.000)
    final fast: setup 3.121 ns (TNS 0.000), hold -0.032 ns (TNS -0.054)
    final router markers: 0

The repair could not reach its 0.3 ns setup margin on the carry path (one
buffer and resizes), and its reroute converged with no antenna violation. One
setup endpoint is left, the same carry, 0.18 ns below the estimate. Hold
fails on the scan input of a gated beam counter register
(`u_event_counters/events_q[15]` to `g_beam[22].high[10]`, SCD) whose capture
clock comes 0.48 ns after the launch, 0.08 ns below the repair's estimate.
Both misses sit between the gated and the ungated branches of the tree.

Sign-off
--------

The top's full sign-off ran from 15:10 to 15:51 with `--record` (runs/signoff.csv
takes its figures)::

    SIGNOFF FAIL rld_top (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record
        fail setup/func/slow_1p08V_125C: -0.17105 ns (at least 0), u_beam_counters/g_beam[13].low[1]$_DFF_PN0_/Q to u_beam_counters/g_beam[13].low_carry$_DFF_PN0_/D; 1 of 15131 endpoints miss
        fail hold/func/fast_1p32V_m40C: -0.031698 ns (at least 0), u_event_counters/events_q[15]$_DFF_PN0_/Q to u_beam_counters/g_beam[22].high[10]$_DFF_PN0_/SCD; 3 of 15065 endpoints miss
        fail slew/func/typ_1p20V_25C: 235.61 ps (at most 150), u_beam_counters/g_beam[1].low[0]$_DFF_PN0_/CLK; 1 of 7239 pins over
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_beam_counters/clear_select[10]$_DFF_PN0_/Q 308.9 fF (at most 300), u_plan_store.u_plan_a/u_macro/A_DOUT[1] 66.54 fF (at most 64)

Sign-off's slack equals the flow's extraction to the picosecond. DRC
(40 minutes of the run), LVS, antennas, IR drop, power, crossings,
equivalence, gate-level simulation and the mutant bars pass.

.. list-table::
   :header-rows: 1

   * - figure
     - top-11 after its ECO
     - top-12 after its ECO
   * - setup, slow (ns)
     - -0.162 (2 endpoints)
     - -0.171 (1 endpoint)
   * - hold, fast (ns)
     - -0.087 (3 endpoints)
     - -0.032 (3 endpoints)
   * - slew pins over, slow
     - 9
     - 0
   * - capacitance pins over, slow
     - 6
     - 2
   * - clock pins over 150 ps, typical
     - 2 (168 ps)
     - 1 (236 ps)
   * - port skew, clk_core slow (ns)
     - 0.326
     - 0.233
   * - cells after synthesis, top
     - 23,155
     - 22,481
   * - power on the workload (mW)
     - 106.2
     - 106.8
   * - static IR drop
     - 0.135%
     - 0.149%

The one clock pin over its limit sits on a leaf that the split cut only once:
its group of two registers of `g_beam[1]`'s low half stood 965 um apart
behind a `sg13g2_buf_16`. The split now cuts until every group fits (commit
c049b78). The capacitance pin `clear_select[10]` drives its counter's 33
clear gates, which the bit-sliced layout spreads over the band.

.. figure:: top-12.png

   Routed top after its ECO: the crossbar region in the strip, the east-band
   registers and the east edge region at the pins. The flow's final report
   image (`final_routing`), scaled with
   `convert final_routing.webp.png -resize 900x900 -colors 64 top-12.png`.

Own checks
----------

`make own-checks` on the ECO'd top and the slice (record checks-05) passes
every part but flat timing, which fails with the top's two misses (setup
-0.171 ns, hold -0.028 ns at the fast corner in both modes). The slice
budgets pass in all four placements (worst +0.107 ns, `u_slice0`
`ev_crc_err` hold), where run top-11 missed one by 0.004 ns.

Timing of the run
-----------------

.. list-table::
   :header-rows: 1

   * - part
     - threads
     - from
     - to
   * - slice, RTL to views
     - 8, then 4
     - 11:30
     - 12:01
   * - slice sign-off (beside the top)
     - 8 jobs
     - 12:01
     - 12:17
   * - top, synthesis to clock tree
     - 8
     - 12:01
     - 12:09
   * - top, global route (43 minutes)
     - 8
     - 12:10
     - 12:52
   * - top, detailed route with one antenna round (107 minutes)
     - 8
     - 12:53
     - 14:39
   * - top, fill and final report
     - 8
     - 14:39
     - 14:42
   * - top, ECO, its final report and GDS
     - 8
     - 14:43
     - 15:10

ECO round 2
-----------

A second round ran by hand on the release run's ECO'd database, in the
clone's build folder (variant eco2), with the ECO script and settings of
commit b5f9289: touched nets estimated with the top's fitted 0.212 fF/um, and
`make top-eco2-gds`'s steps (ECO, fill, final report, GDS) run as ORFS
commands on four threads in 39 minutes::

    eco before: setup slow -0.171 ns, hold fast -0.032 ns, hold slow 0.245 ns
    eco repaired: setup slow 0.324 ns, hold fast 0.053 ns, hold slow 0.246 ns
    eco: 12 cells added, resized or moved, 24 nets rerouted
    final slow: setup 0.056 ns (TNS 0.000), hold 0.244 ns (TNS 0.000)
    final fast: setup 3.120 ns (TNS 0.000), hold 0.042 ns (TNS 0.000)
    final router markers: 0

Setup read 0.27 ns below the estimate once extracted, and both hold. Its
full sign-off (`signoff run signoff/rld_top.toml -D
top_final=.../eco2/6_final`, no pending row for the top)::

    SIGNOFF FAIL rld_top (not signed off): 28 passed; failed: clocks, electrical, record; not applicable: frozen, rebuilt, faults
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_beam_counters/clear_select[10]$_DFF_PN0_/Q 309.2 fF (at most 300)
        fail slew/func/typ_1p20V_25C: 237.11 ps (at most 150), u_beam_counters/g_beam[1].low[0]$_DFF_PN0_/CLK; 1 of 7239 pins over
        fail setup_slack_ns: 0.056408, recorded as -0.17105 (within 0.174)

Slack passes in both modes at every corner (setup +0.056 ns, hold
+0.042 ns), and so do DRC, LVS and the rest. The record check fails only
because setup moved past the figure that the release run recorded. Two pins
are left: the clear select's capacitance, which neither round's repair
mended, and the clock pin of the leaf that the split cut only once.

and every own check passes on it (record checks-06). `make signoff` runs the
second round since this run (`top-eco2-gds`), and sign-off, the own checks
and the hand-off read eco2/6_final.

Hand-off and totals
-------------------

The run's own part ended as record checks-05 (`OWN CHECKS FAIL: flat-timing`)
and `make -j2 signoff` as a whole after 265 minutes::

    sign-off part rld_slice: exit 0
    sign-off part rld_top: exit 1
    sign-off part own-checks: exit 2

`make handoff` then wrote every view of both levels in 8 minutes and ended
`HANDOFF FAIL: handoff-flat`, since its flat timing carries the top's misses
(setup -0.171 ns, hold -0.028 ns); its budget report passes. The flat reports
find no loaded net without parasitics (1,666 unannotated drivers, all
without a net or a load: clock-tree dummy loads, unused SRAM outputs,
`paddr[1:0]`). Its sources.txt names the commit as 59eb075-dirty: the
run's own `--record` had rewritten runs/signoff.csv in the clone by then.

Not done
--------

- The top's wire capacitance fit (commit b5f9289) and the leaf split that
  cuts until every group fits (commit c049b78) are committed for the next run
  and have not run through the flow.
- The beam counters stay laid out by bit. One tile a counter did not fit the
  west band as tried (Trials), and the skew of 0.46 to 0.48 ns between the
  tree's gated and ungated branches at the counters is not reduced.
- Release 1.0 is not made, since the top is not signed off. The second ECO
  round leaves the top two pins short of SIGNOFF PASS, on a database that
  `make signoff` did not build in this run.

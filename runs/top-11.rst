top-11: the crossbar in a region, a transit register, and the ECO
==================================================================

The top built from commit 48f864a's RTL (transit register, beam counters in
two halves, registered clock-gate requests, seven scan chains) on the flow of
commit 69b037d, on run slice-11's views (equal to run slice-10's), with
`make top-final`, `make top-gds` and `make top-eco-gds` on eight threads.

Placement
---------

Run top-10's layout had the crossbar FIFOs in the strip beside each slice's
pins and the port arbiters in the east band, 1.2 mm away, and its global
route needed 23 extra iterations where the band meets the strip. The floorplan
now puts the FIFOs, the arbiters and the credit counts in one region across
the strip at the band (460.48 x 835.38 um at (1439.68, 695.52) um, 9,319
cells of 229,832 um2 at 60% of its area), and the transit, framer, east and
credit pin registers in the east half of the band. Four placements decided
how:

- With the crossbar region alone (on run top-10's netlist, scratch variant),
  global placement kept every other cell out of the region, and the tree's
  repair ran 2,000 iterations on `test_mode` paths to the APB read data at
  -2.4 ns, which neither mode times. The tree repair now leaves setup from
  `scan_en` and `test_mode` out at the top (`REPAIR_SKIP_TEST_SETUP`).
- With the new RTL, the transit, framer and east registers spread from 800
  to 3,260 um east (the east registers' median at 2,240 um), since each has
  only wire ahead of it. The east-band region followed.
- With both regions, buffering the `scan_en` port net (7,322 pins) stopped
  the placer: `[CRITICAL RSZ-2008] buffering pin input2851/X: wire step
  options empty`. `scan_en` is now held with the resets while cells are
  placed (flow/rld_top/hold_nets.tcl), as a scratch run of the step confirmed.
- Legalization then found no site for 465 repair buffers inside the regions
  (`DPL-0034 Detailed placement failed on the following 465 instances`). The
  regions are released before the first legalization, once global placement
  has spread the cells.

Synthesis to the clock tree then took 7 minutes. The top's own `clk_core`
flops are split over chains 4 and 6 (3,546 and 3,545 flops, chain 5 holds 95
`pclk` flops, chains 0 to 3 about 3,420 each).

Global route
------------

A scratch global route of the clock-tree database (with the back end's hook)
converged after three extra iterations, against 23 in run top-10, with a
usage of 26.0% and no overflow. Before repair it read +0.46 ns of setup. The
back end's global route then gave::

    edge diodes: 4081 beside the gates of 2189 nets longer than 400 um
    Total          1954376        507920           25.99%             0 /  0 /  0
    global route slow: setup 0.498 ns (TNS 0.000), hold 0.280 ns (TNS 0.000)
    global route fast: setup 3.305 ns (TNS 0.000), hold 0.094 ns (TNS 0.000)

The repair put in 335 buffers for slew, fanout and capacitance, resized 8
cells for setup and added 875 hold buffers, and antenna repair 52 jumpers and
2 diodes. Hold repair again went one buffer an iteration, here about 1.2 s a
buffer (1,076 s), against 0.16 s in run top-09 and 2.1 s in run top-10. Run
top-10's repair printed GRT-0273 (non-default rules dropped to relieve
congestion) eight times during hold repair, this run none, so congestion
explains part of run top-10's time but not all of this run's; the cause of
the rest is not known. The global-route stage took 23 minutes (35 in run
top-10).

Detailed route
--------------

The first detailed route took 42 minutes and left 34 antenna violations,
against 121 in runs top-09 and top-10. One round of 49 diodes and a second
route ended with no marker and no antenna violation, 58 minutes in all
(run top-10: 114 minutes and three rounds). Extracted::

    final slow: setup -0.469 ns (TNS -4.059), hold 0.154 ns (TNS 0.000)
    final fast: setup 3.336 ns (TNS 0.000), hold -0.048 ns (TNS -0.076)
    final router markers: 0

Setup lost nearly 1 ns against global route on one path group, the beam
counters' read sample. Its index fans out through a tree of `sg13g2_buf_1`
and `sg13g2_buf_2` to the 32:1 mux of 32 counters, which stand in the west
band and the strip north of the crossbar::

    Startpoint: u_beam_counters/sample_request_index[2]$_DFF_PN0_
    Endpoint: u_beam_counters/sample_low[7]$_DFF_PN0_
         5    0.115    0.730    0.617    7.829 ^ fanout12013/X (sg13g2_buf_1)
                                        -0.469   slack (VIOLATED)

The crossbar's paths (run top-10's -0.430 ns) are no longer among the worst.
The longest nets and their routed length against their pin span, from the
routed databases (odb wire length over the half-perimeter of the pins):

.. list-table::
   :header-rows: 1

   * - figure
     - top-10
     - top-11
   * - longest routed net
     - 3,891 um for 1,196 um (`net10997`, ratio 3.25)
     - 2,366 um for 1,762 um (ratio 1.34)
   * - worst ratio of nets spanning over 300 um
     - 3.25
     - 1.85 (1,102 um for 594 um, a beam counter bit)
   * - extra global-route iterations
     - 23
     - 3
   * - antenna violations after the first detailed route
     - 121
     - 34
   * - detailed route, rounds of diodes
     - 114 min, 3
     - 58 min, 1
   * - design area (um2), utilization
     - 6,398,608, 87%
     - 6,442,393, 88%

.. figure:: top-11.png

   Routed top: the crossbar region in the middle of the strip, the east-band
   registers and the east-bound nets on the band's upper layers. The flow's
   final report image (`final_routing`), scaled with
   `convert final_routing.webp.png -resize 900x900 -colors 64 top-11.png`.

ECO
---

The ECO stage (`make top-eco-gds`, flow/scripts/eco.tcl) read the back
end's final database with its slow and fast SPEF, repaired on them, locked
every unchanged cell while the new and resized ones were legalized, and
rerouted only the nets of changed cells. Its estimate and the extracted
result::

    eco before: setup slow -0.469 ns, hold fast -0.048 ns, hold slow 0.154 ns
    eco: 4 clock leaf buffers upsized
    eco repaired: setup slow 0.121 ns, hold fast 0.050 ns, hold slow 0.177 ns
    eco: 41452 cells held in place while the others were legalized
    eco: 128 cells added, resized or moved, 263 nets rerouted
    final slow: setup -0.162 ns (TNS -0.189), hold -0.002 ns (TNS -0.002)
    final fast: setup 3.335 ns (TNS 0.000), hold -0.087 ns (TNS -0.168)
    final router markers: 0

Unlike run top-09's ECO, whose reroute stalled at 54 markers beside upsized
clock buffers whose neighbours had moved, this one converged: five
iterations to no marker, one round of 12 diodes for 7 antenna violations, and
a second route to no marker, 29 minutes for the ECO, its final report and its
GDS. The repair's estimate did not hold once the rerouted nets were
extracted. The beam counters' read sample kept -0.162 ns, and a scan path
into a gated beam counter register (`decode_seq[3]` to
`u_beam_counters/g_beam[25].low[0]`, SCD) lost its hold margin to -0.087 ns
with its capture clock 0.345 ns after its launch.

A second round on that result (variant eco2) estimated +0.102 ns and
+0.052 ns with 23 changed cells and 43 rerouted nets, but its detailed route
began at 2,366 markers and stood at 22 to 36 (shorts and spacing on Metal1
and Metal2 beside the west slices' pins at x = 1398 um, around the clock
buffer `clkbuf_2_1_2_clk_core_regs`) after seven iterations of four to seven
minutes each. It was stopped, and `make signoff` takes the first round.

Two causes stand out in the ECO's own log, both for the next round of work.
The repair times the nets that it creates with wire-load models, since the
SPEF covers only the old ones (`[WARNING EST-0027] no estimated parasitics.
Using wire load models.`), so its estimate is optimistic for every net it
buffers. And legalization with the unchanged cells locked moved one new or
resized cell 219 um in the first round and 222 um in the second (`max
displacement 219.4 u`), which gives its nets a long new route. Among the
128 changed cells of the first round, the repair's wire buffers are
`sg13g2_buf_1` standing 200 to 290 um from the nearest pin of their nets, and
two of them (`wire13100`, `wire13110`) are the worst capacitance misses that
sign-off finds after the ECO (482 and 433 fF of 300); one hold delay cell
(`hold13181`) stands 607 um from the nearest pin of its nets. The repair
chose the smallest buffer because it timed those new wires with wire-load
models. A scratch round with `set_dont_use` on `sg13g2_buf_1` added after
`remove_fillers` repaired exactly as the first (the same estimates, 128 cells
and 263 nets), so the setting did not reach the repair there; it was stopped
before its route.

Sign-off
--------

Both databases had a full `signoff run signoff/rld_top.toml`: the back end's
(before the ECO, `-D top_final=...backend/6_final`, four jobs, 44 minutes)
and the ECO's (eight jobs, 44 minutes, with `--record`, which wrote its
figures to runs/signoff.csv)::

    before: SIGNOFF FAIL rld_top (not signed off): 26 passed; failed: antenna, record; open: slack, clocks, electrical
    after:  SIGNOFF FAIL rld_top (not signed off): 26 passed; failed: antenna, slack; open: clocks, electrical

In both, antenna failed only because signoff/pending still held run
top-10's antenna row, under which nothing fails any more
(`fail pending/*: nothing fails under the pending row rld_top:antenna:
remove the row`); the row is removed. After the ECO, slack failed because
hold now misses at the slow and typical corners too, which the old row did
not cover; the row now names every corner.

.. list-table::
   :header-rows: 1

   * - check
     - before the ECO
     - after the ECO
   * - setup, func slow (ns)
     - -0.469 (19 endpoints, TNS -4.059)
     - -0.162 (2 endpoints, TNS -0.189)
   * - hold (ns)
     - -0.023 fast (`sf_number[9]` input register, 3 endpoints)
     - -0.087 fast, -0.066 typical, -0.002 slow (a beam counter scan input)
   * - slew, slow corner
     - 1 pin (plan B `A_ADDR[4]`, 0.628 of 0.595 ns)
     - 9 pins (3.157 of 2.507 ns, a receive pipeline scan input)
   * - capacitance, slow corner
     - 6 pins (347 of 300 fF)
     - 6 pins (482 of 300 fF, an ECO wire buffer)
   * - clock pin slew, typical corner
     - 2 pins, 162 ps of 150
     - 2 pins, 168 ps of 150
   * - antennas
     - clean
     - clean
   * - DRC, LVS
     - pass
     - pass (density not checked)
   * - power, IR drop
     - 106.15 mW, 0.135%
     - 106.16 mW, 0.135%
   * - clock insertion, skew, port skew (slow)
     - 3.87 ns, 0.91 ns, 0.326 ns
     - 3.88 ns, 0.99 ns, 0.326 ns
   * - passed
     - 26, among them DRC and LVS of the whole die, crossings, equiv, rtl, gatesim, bench, coverage (99.6% lines, 99.1% branches), mutants, grid, routing, goals (outline 7,435,887 of 7,435,900 um2)
     - the same 26

The ECO took setup from -0.469 to -0.162 ns and cost hold and electrical
figures, for the causes above. The own checks on the ECO'd top are in record
checks-04.

antenna-01: strict antenna check of the slice and the top
=========================================================

The kit's antenna deck takes a gate as protected when any diffusion joins its
net on any layer, so a driver that only a higher metal reaches also covers the
lower metals, which are etched before it is joined. Sign-off's antenna check
reads the flow's database, where the slice is an abstract without antenna
figures, so nets across the slice edge are judged only in the GDS.
scripts/antenna_strict.py writes a copy of the kit's deck into the output
folder at run time with four substitutions, each of which must match exactly
one line. In the copy a layer's metal counts unless a diode already joins the
net at or below that layer, and every net is held to the limits without a
diode (Ant.b 200 for metal, Ant.d 20 for vias). On this kit a ratio up to 220
may stand against the limit of 200, and the via limit is given the same 10%
(22). A marker above that, or one without a reported ratio, fails.

.. code-block:: text

    make antenna-slice    build/antenna/rld_slice/
    make antenna-top      build/antenna/rld_top/

Both run klayout in batch on two threads, with a time-out of two hours.

Slice
-----

The check ran on the slice GDS of run slice-10 (written 23:26 UTC, repository
at 0631935) in 327 s. The kit's own deck finds nothing in the same GDS. The
strict copy finds two nets, both inputs of the descriptor table's SRAM
(`u_descriptors/u_sram/u_macro`), whose gates inside the macro stand at up to
205.7::

    Ant.b_Metal3             2    204.65     200  116.20, 290.28 in rld_slice
    Ant.b_Metal4             4    205.74     200  116.20, 609.47 in rld_slice
    ANTENNA PASS rld_slice: 18 markers, 18 standing, worst Ant.b_Metal4 205.74 of 200

.. list-table::
   :header-rows: 1

   * - pin, net
     - driver
     - ratio
     - cause
   * - `A_BIST_DIN[23]`, `net354`
     - tie-low `u_descriptors/u_sram/u_macro_354`, 160 um away
     - 205.74
     - 50 um of Metal3 and 143 um of Metal4 reach the tie cell only through Metal5
   * - `A_DIN[0]`, `net7427`
     - repair buffer `place7431`
     - 204.65
     - 181 um of Metal3 from the pin reaches the buffer only through a Metal4 jog

Each net is counted on the two gate shapes of its input, and again on every
layer above the one where it first crosses 200, which gives the 18 markers.
Both stand, because they are under 220. A tie cell placed beside the SRAM's
pins, or a diode on these two inputs, would clear them.

Top
---

The check ran on the top GDS of run top-10 (written 02:48 UTC, repository at
0cb47d9, with the slice of run slice-10 merged four times) in 1,420 s and
failed. The kit's own deck finds nothing in the same GDS (22 minutes)::

    Ant.b_Metal2             2    201.01     200  1786.99, 1543.41 in rld_top
    Ant.b_Metal3             6    204.65     200  116.20, 290.28 in rld_slice
    Ant.b_Metal4            10    581.02     200  1427.05, 1872.06 in rld_top
      fail 581.02 at 1427.05, 1872.06 in rld_top (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2): above 220
    ANTENNA FAIL rld_top: 8 of 48 markers fail, worst Ant.b_Metal4 581.02 of 200

The report gives places, not nets. The nets below were named from the top's
6_final database, by the cell under each marker and the pin under its gate.

.. list-table::
   :header-rows: 1

   * - gate
     - net and cause
     - ratio
     - verdict
   * - `D` of `g_feed[0].u_feed/rx_data[21]`
     - `net14512` from `wire14514` (`sg13g2_buf_8`), 750 um west and 650 um
       south. The route rises to Metal5 at the buffer and drops into 652 um of
       Metal4 that runs north to the flop, so the Metal4 reaches its driver
       only through Metal5.
     - 581.02
     - fails
   * - clock pin of `g_fifo[2].u_fifo/g_entry[6].entry[71]`
     - leaf net of the entry's clock gate, with 309 um of Metal2
     - 201.01
     - stands
   * - `SCD` of `g_port[3].u_framer/delivered`
     - scan net from `u_beam_counters/g_beam[12].value[25]`, 323 um of Metal3
       joined to its driver by a Metal4 jog
     - 200.13
     - stands
   * - the slice's two descriptor-SRAM inputs
     - as in the slice run, counted once for the cell `rld_slice` although it
       is placed four times
     - 205.74, 204.65
     - stand

No net across a slice edge has a marker. The top's global-route hook put 2,618
diodes at the 768 partition pins. The failing net is the one that the flow's
own check also left after the last round of routing (`6_antennas.log`,
cumulative 579.69 on Metal4). A diode beside the flop's `D` pin, or the Metal4
run broken by a jumper to Metal5 near the gate, would clear it. Both are a
change to the top's back end, which this run did not make.

Summary
-------

.. list-table::
   :header-rows: 1

   * - level
     - GDS
     - kit deck
     - strict copy
     - worst ratio
     - verdict
   * - rld_slice
     - slice-10
     - 0 markers
     - 18 markers on 2 nets
     - 205.74
     - pass, 2 nets standing
   * - rld_top
     - top-10
     - 0 markers
     - 48 markers on 5 nets
     - 581.02
     - fail on 1 net, 4 standing

Not run or not checked:

- The top of a later back-end run. The top GDS was checked as top-10 left it,
  and any run after it needs `make antenna-top` again.
- The markers inside `rld_slice` are judged once for the cell. The four
  placements share its layout, so their ratios are the same.
- Earlier layouts were not judged, except the slice GDS of run slice-09
  (22:17 UTC), which gave the same 18 markers.

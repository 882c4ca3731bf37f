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

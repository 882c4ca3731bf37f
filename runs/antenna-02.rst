antenna-02: stricter antenna deck on release 1.3's GDS
======================================================

The kit's antenna deck counts a gate as protected when any diffusion joins
its net on any layer, so a driver that only a higher metal reaches also
covers the lower metals, which are etched before that metal joins them.
Sign-off's antenna check passes both levels of release 1.3 (run top-20). The
stricter copy of the deck that `signoff help closing` gives (a layer's metal
counts unless a diode joins the net at or below it, every net held to the
limit without a diode, Ant.b 200, and a ratio up to 220 may stand) was run
by hand on the two GDS files of release run top-20, from a folder outside
the repository. It is not a part of the build. The kit's deck sums the
ratios from Metal1 up to each layer, and the copy keeps that::

    klayout -b -r strict.drc -rd input=build/handoff/rld_slice/rld_slice.gds -rd topcell=rld_slice -rd report=slice.lyrdb
    klayout -b -r strict.drc -rd input=build/handoff/rld_top/rld_top.gds -rd topcell=rld_top -rd report=top.lyrdb

The slice took about 5 minutes and the top 15. Both reports hold the same
ten markers, all in the cell `rld_slice` (counted once for the cell,
although it is placed four times), and none in the top's own cell:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - worst cumulative ratio
   * - Ant.b_Metal3
     - 2
     - 226.22
   * - Ant.b_Metal4 to Ant.b_TopMetal2
     - 2 each
     - 238.65

The two markers of each rule are the two poly shapes of one gate inside the
descriptor table's SRAM (`u_descriptors/u_sram/u_macro`), at (82.1 to 84.7,
499.1) um in the slice. It is the gate behind `A_ADDR[2]` (net `net7427`,
driven by the repair buffer `place7431` 233 um east): of the SRAM pins
beside that height, only this net has Metal4. In the slice's final database that net has 82 um of Metal2, 220 um of
Metal3, 72 um of Metal4 and 14 um of Metal5, so the lower metals reach their
driver only through Metal5. The ratios per layer are 61.3 (Metal2), 164.1
(Metal3) and 12.4 (Metal4). Run antenna-01 found the same buffer and net
name on another input of this SRAM (`A_DIN[0]`, 204.65) in the layout of
release 1.0.

The net crosses no slice edge. Every net across a slice edge and every net
of the top is clean in this reading, as the diodes at the slice pins and at
the top gates that slice outputs drive intend.

Cause and fix, not made
-----------------------

The SRAM's LEF carries no antenna figures, so the flow's antenna repair does
not see its input gates, and the slice flow puts diodes only on the gates of
the level's input nets. A diode beside each SRAM input pin of the slice (or
an antenna gate area in a run-time copy of the SRAM's LEF, so that the
router's repair sees the gate) would clear it. Either is a change to the
slice's back end, and both levels would have to be laid out and signed off
again.

Not checked
-----------

- The kit's own deck was not run on these two GDS files; sign-off's antenna
  check passed both.
- Ant.d (vias) gave no marker. The copy treats every net as one without a
  diode, so the with-diode rules (Ant.e, Ant.f) judge nothing.

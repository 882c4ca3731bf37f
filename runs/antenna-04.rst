antenna-04: strict antenna check before and after the block diodes
==================================================================

The project's strict antenna check (`make antenna-strict`,
scripts/antenna_strict.py) makes the stricter copy of the kit's antenna
deck that sign-off's help gives (a layer's metal counts unless a diode
joins the net at or below it, Ant.b 200 for every gate), runs it with
KLayout on four threads on a level's GDS, read whole with the metal and
gates inside the SRAMs and slices, sums each marker's per-layer ratios and
fails a gate above 220, the most that may stand. Its test
(tests/test_antenna_strict.py) draws one gate: Metal1 at 300 times the gate
area fails, 210 stands, 150 passes, and 300 with a diode that Metal1 joins
passes.

Before: release 1.4's slice
---------------------------

The slice of commit 503f161 (release 1.4's flow, diodes only at the level's
input gates), built again from its RTL with `make slice-eco-gds` in a clone
of that commit, beside run slice-21. The check took 5 minutes and fails::

    strict antenna check of .../rld_slice/eco/6_final.gds (top cell rld_slice): 10 markers, 2 gate shapes, 2 above what may stand, 0 above the deck's limit that stand (Ant.b up to 1.1 times its limit)
      FAIL: cell rld_slice at (82.6, 499.2) um, Ant.b_Metal4 238.65 (m1_ratio 0.9, m2_ratio 61.3, m3_ratio 164.1, m4_ratio 12.4); rules Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
      FAIL: cell rld_slice at (84.4, 499.2) um, Ant.b_Metal4 238.65 (m1_ratio 0.9, m2_ratio 61.3, m3_ratio 164.1, m4_ratio 12.4); rules Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    ANTENNA STRICT FAIL

These are the two poly shapes of the gate behind `A_ADDR[2]` of the
descriptor table's SRAM that run antenna-02 found by hand on release 1.3's
slice, at the same ratio: the build repeats that slice.

After: release 1.5's slice
--------------------------

The slice of run slice-21 after its timing ECO round, with a diode beside
each of its 722 SRAM input pins and its 150 gates behind SRAM outputs
(flow/scripts/block_diodes.tcl). The check took 5 minutes and passes with
no marker at all, so no gate of the slice is above 200::

    strict antenna check of build/flow/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.gds (top cell rld_slice): 0 markers, 0 gate shapes, 0 above what may stand, 0 above the deck's limit that stand (Ant.b up to 1.1 times its limit)
    ANTENNA STRICT PASS

After: release 1.5's top
------------------------

The top of run top-23 after its fifth round, whose GDS holds the four
slices of run slice-21, with diodes beside its slice and SRAM pins and the
gates that they drive. The check took about 20 minutes (four threads, beside the
release run) and passes: 58 markers on six gates, each between the deck's
200 and the 220 that may stand, and none above::

    strict antenna check of build/flow/rld_top/results/ihp-sg13g2/rld_top/eco5/6_final.gds (top cell rld_top): 58 markers, 12 gate shapes, 0 above what may stand, 12 above the deck's limit that stand (Ant.b up to 1.1 times its limit)
    ANTENNA STRICT PASS

.. list-table::
   :header-rows: 1

   * - gate at (um, top)
     - where
     - worst cumulative ratio
     - per layer
   * - (1386.9, 1790.7)
     - inside `u_slice0` at its pin edge, on a net that crosses it
     - 211.11 (Metal3)
     - Metal1 3.9, Metal2 58.7, Metal3 148.6
   * - (1374.0, 363.7)
     - inside `u_slice1` at its pin edge, on a net that crosses it
     - 208.93 (Metal3)
     - Metal1 3.9, Metal2 97.4, Metal3 107.7
   * - (883.4, 1029.2)
     - top: input of hold delay cell `hold12428` (`u_beam_counters/increment[30]`)
     - 202.70 (Metal4)
     - Metal1 3.9, Metal2 11.5, Metal3 182.6, Metal4 4.7
   * - (149.2, 1015.9)
     - top: event counter register `g_counter[14].value[3]`
     - 201.37 (Metal4)
     - Metal1 2.4, Metal2 25.5, Metal3 135.7, Metal4 37.7
   * - (841.6, 1125.4)
     - top: input of hold delay cell `hold12951` (`u_beam_counters/g_beam[18].low[5]`)
     - 200.55 (Metal3)
     - Metal1 3.9, Metal2 1.3, Metal3 195.3
   * - (1908.5, 1361.8)
     - top
     - 200.18 (Metal2)
     - Metal1 1.0, Metal2 199.2

Each gate has two poly shapes, and each is listed under every rule from the
layer at which it first passes 200. The report names every marker in the
cell `rld_top` when its net spans both levels; the two gates inside the
slices lie within the slice outlines, where the top has no cell. No gate
behind an SRAM input, and no gate of the slice's own nets, is above 200.
The slices' two gates are the only ones on nets across a slice edge; which
input nets they are was not traced. Release 1.4's top (run antenna-03) had
two gates of its own at 200.36 and 200.74 and the slice's 238.65.

antenna-03: stricter antenna deck on release 1.4's top
======================================================

The stricter copy of the kit's antenna deck of run antenna-02 (a layer's
metal counts unless a diode joins the net at or below it, Ant.b 200, and a
ratio up to 220 may stand), run by hand from a folder outside the repository
on the top's GDS after its fifth round in the working build of run top-21
(the GDS that release run top-22 builds again)::

    klayout -b -r strict.drc -rd input=build/flow/rld_top/results/ihp-sg13g2/rld_top/eco5/6_final.gds -rd topcell=rld_top -rd report=top.lyrdb

It took 17 minutes. The report holds 32 markers: the ten of run antenna-02
in the cell `rld_slice` (one gate inside the slice's descriptor SRAM at a
cumulative ratio of 238.65), which is release 1.3's slice unchanged, and 22
in the top's own cell, where release 1.3's top had none. The 22 are the two
poly shapes each of two gates, counted under every rule from the layer at
which they first pass 200:

.. list-table::
   :header-rows: 1

   * - gate at (um)
     - rules
     - worst cumulative ratio
     - largest share
   * - (1869.8, 637.0)
     - Ant.b_Metal2 to Ant.b_TopMetal2
     - 200.36
     - Metal2, 196.5
   * - (1410.1, 1763.4)
     - Ant.b_Metal3 to Ant.b_TopMetal2
     - 200.74
     - Metal3, 198.8

Both stand below the 220 that may stand. The slice's gate is still the only
one above it. Sign-off's antenna check, with the kit's deck, passes the top
(run top-21).

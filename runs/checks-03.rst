checks-03: the project's own checks on runs slice-10 and top-10
===============================================================

`make own-checks` at commit 02666d4, on the back end's `6_final` of run
slice-10 and of run top-10, now with the strict antenna check of both GDS
files among its parts. It took 42 minutes on three threads (22 of them in
the top's antenna deck) and ended::

    OWN CHECKS FAIL: flat-timing antenna-top

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - flat-timing
     - fail: func slow setup -0.430 ns (TNS -1.470, 10 endpoints), hold -0.001 ns at the fast corner in both modes (1 endpoint); shift setup passes
   * - slice-budgets
     - pass, worst margin +0.251 ns (`u_slice0`, `slot_index[3]` hold)
   * - clock-report
     - pass
   * - floorplan-slice, floorplan-top
     - pass (chains 4 x 855 in the slice, 6,702 and 95 in the top's own chains)
   * - scan-slice, scan-top
     - pass, every chain flushes (Verilator)
   * - xcheck-netlist
     - pass, no control output unknown after reset (Icarus)
   * - antenna-slice
     - pass, 18 markers standing, worst 205.7 of 200 (descriptor table inputs)
   * - antenna-top
     - fail, 8 of 48 markers over 220, worst 581.0 on Metal4 to TopMetal2 at (1427.05, 1872.06)

Flat timing finds no path inside or across a slice that fails. The worst
inside a slice is +0.132 ns setup and +0.059 ns hold, across its pins
+0.893 ns setup (`u_slice3/rel_valid` into the crossbar FIFO's entry gate)
and +0.312 ns hold.

.. list-table:: Clock arrival of registers, flat (ns)
   :header-rows: 1

   * - corner
     - top registers, mean and spread
     - slice registers, mean and spread
   * - slow
     - 3.729, 0.745
     - 3.51 to 3.61, 0.357
   * - fast
     - 1.532, 0.316
     - 1.47 to 1.52, 0.150

The slice registers run 0.12 to 0.22 ns ahead of the top's mean at the slow
corner and up to 0.07 ns at the fast one. The top's SRAMs lead its registers
by 0.91 ns at the slow corner, the slices' by about 0.69 ns.

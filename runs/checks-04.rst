checks-04: the project's own checks on runs slice-11 and top-11
===============================================================

`make own-checks` at commit f55af25, on the back end's `6_final` of run
slice-11 and on the top after its ECO (`eco/6_final` of run top-11), with the
clock report's new figures at each slice's port registers. The strict
antenna deck is no longer a part (sign-off judges antennas). It took 10
minutes on three threads and ended::

    OWN CHECKS FAIL: flat-timing slice-budgets

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - flat-timing
     - fail: func slow setup -0.162 ns (TNS -0.189, 2 endpoints), hold -0.087 ns at the fast corner in both modes (3 endpoints) and -0.002 ns at the slow corner; shift setup passes
   * - slice-budgets
     - fail: `u_slice1/rel_data[9]` 0.004 ns short of its hold budget (func slow); the other three instances pass, worst +0.160 ns (`u_slice0`, `slot_index[3]` hold)
   * - clock-report
     - pass
   * - floorplan-slice, floorplan-top
     - pass (top utilization 88.1% of the core with the slices, outline 1.500, the top's chains 3,546, 3,545 and 95 flops)
   * - scan-slice, scan-top
     - pass, every chain flushes (Verilator), seven at the top
   * - xcheck-netlist
     - pass, no control output unknown after reset (Icarus)

Flat timing finds no path inside or across a slice that fails. The worst
inside a slice is +0.153 ns setup and +0.070 ns hold, across its pins
+1.507 ns setup and +0.246 ns hold. Every miss is in the top's own logic:
the beam counters' read sample (setup) and one scan input of a gated beam
counter register (hold), as in sign-off.

The budget miss is on the hold side of a release output that the top now
carries to the crossbar region, and flat timing through the same pins holds
by +0.332 ns, so the shortfall is against the budget, not a failing path.

.. list-table:: Clock arrival at the slow corner, flat (ns)
   :header-rows: 1

   * - sinks
     - count
     - min
     - mean
     - max
   * - top registers
     - 7,091
     - 3.430
     - 3.880
     - 4.423
   * - `u_slice0` port registers, top registers at its pins
     - 181, 695
     - 3.723, 3.735
     - 3.887, 4.065
     - 3.974, 4.168
   * - `u_slice1` port registers, top registers at its pins
     - 181, 695
     - 3.399, 3.594
     - 3.563, 3.963
     - 3.650, 4.276
   * - `u_slice2` port registers, top registers at its pins
     - 181, 695
     - 3.503, 3.662
     - 3.667, 3.895
     - 3.754, 3.936
   * - `u_slice3` port registers, top registers at its pins
     - 181, 695
     - 3.411, 3.729
     - 3.575, 3.830
     - 3.662, 3.869

The top's registers on the far side of a slice's pins trail that slice's port
registers by 0.18 to 0.40 ns at the slow corner (`u_slice1` the most). The
spread of the top's registers is 0.99 ns, against 0.75 ns in run top-10.

checks-05: the project's own checks on runs slice-12 and top-12
===============================================================

`make own-checks` in the release run's clone (commit 59eb075), on the back
end's `6_final` of run slice-12 and on the top after its ECO (`eco/6_final`
of run top-12). It ran at 15:15, beside the top's sign-off, on the databases
that the run's own part reads after it. It took 9 minutes on three threads
and ended::

    OWN CHECKS FAIL: flat-timing

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - flat-timing
     - fail: func slow setup -0.171 ns (1 endpoint, a beam counter's low-half carry), hold -0.028 ns at the fast corner in both modes (3 endpoints); shift setup passes
   * - slice-budgets
     - pass in all four placements, worst +0.107 ns (`u_slice0`, `ev_crc_err` hold, func slow)
   * - clock-report
     - pass
   * - floorplan-slice, floorplan-top
     - pass (top utilization 88.3% of the core with the slices, outline 1.500, the top's chains 3,572, 3,572 and 95 flops)
   * - scan-slice, scan-top
     - pass, every chain flushes (Verilator), seven at the top
   * - xcheck-netlist
     - pass, no control output unknown after reset (Icarus)

Flat timing::

    mode   corner  setup WNS  setup TNS  failing  hold WNS  hold TNS  failing
    func   fast    +3.100     0.000      0        -0.028    -0.043    3
    func   slow    -0.171     -0.171     1        +0.241    0.000     0
    shift  fast    +7.839     0.000      0        -0.028    -0.043    3
    shift  slow    +6.302     0.000      0        +0.242    0.000     0

Both misses are in the top's own beam counters, as in the flow's final
report of the ECO (runs/top-12.rst). No path inside or across a slice fails:
inside a slice the worst is +0.152 ns setup and +0.069 ns hold, across its
pins +1.351 ns setup and +0.286 ns hold. The slice budget that run top-11
missed (`u_slice1` `rel_data[9]`) holds, and `u_slice1`'s worst margin is
now +0.166 ns.

The channels between the slices (floorplan check), share of each free area
that the top's cells fill:

.. list-table::
   :header-rows: 1

   * - channel
     - width (um)
     - filled
   * - band, west half (`u_slice1` to `u_slice0`)
     - 223.02
     - 53.4%
   * - band, east half (`u_slice3` to `u_slice2`)
     - 223.02
     - 27.9%
   * - strip, north half (`u_slice0` to `u_slice2`)
     - 540.48
     - 50.9%
   * - strip, south half (`u_slice1` to `u_slice3`)
     - 540.48
     - 51.1%

Clock arrival at the slow corner, flat, of the top's 7,144 registers: min
3.570, mean 3.864, max 4.396 ns (run top-11: 3.430, 3.880 and 4.423 ns).

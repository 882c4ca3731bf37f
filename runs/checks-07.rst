checks-07: the project's own checks on runs slice-14 and top-14
===============================================================

`make own-checks`, the last part of the release run's `make -j2 signoff`
(runs/top-14.rst), on the back end's `6_final` of run slice-14 and on the
top after its second ECO round (`eco2/6_final` of run top-14). It ran from
02:45 to 02:51, after both sign-off runs, on three threads, and ended::

    OWN CHECKS PASS

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - flat-timing
     - pass at both corners in both modes: setup +0.153 ns (func slow, inside a slice), hold +0.010 ns (fast, both modes)
   * - slice-budgets
     - pass in all four placements, worst +0.249 ns (`u_slice2`, `slot_index[2]` hold, func fast)
   * - clock-report
     - pass
   * - floorplan-slice, floorplan-top
     - pass (top utilization 88.4% of the core with the slices, outline 1.500, the top's chains 3,572, 3,572 and 95 flops)
   * - scan-slice, scan-top
     - pass, every chain flushes (Verilator), four in the slice and seven at the top
   * - xcheck-netlist
     - pass, no control output unknown after reset (Icarus)

Flat timing::

    mode   corner  setup WNS  setup TNS  failing  hold WNS  hold TNS  failing
    func   fast    +3.050     0.000      0        +0.010    0.000     0
    func   slow    +0.153     0.000      0        +0.080    0.000     0
    shift  fast    +7.895     0.000      0        +0.010    0.000     0
    shift  slow    +6.438     0.000      0        +0.080    0.000     0

The worst setup path of the whole design lies inside each slice (+0.153 ns,
as in the slice's own sign-off), and the worst hold path is the top's, 4 ps
under sign-off's figure through the slice's views (+0.014 ns). Across the
slice pins the worst is +1.286 ns setup (`u_slice0`, `scan_in[2]`) and
+0.329 ns hold (`u_slice2`, `dwell_rank[1]`). From the slice outputs the
worst are +2.019 ns setup (`u_slice3` to the port `scan_out[1]`, which has no
buffer) and +0.372 ns hold (`u_slice0` `rel_data[7]` into a crossbar FIFO
entry).

Slice budgets, worst margin in each placement (ns): `u_slice0` +0.288,
`u_slice1` +0.302, `u_slice2` +0.249, `u_slice3` +0.334 (record checks-05:
+0.107, +0.164, +0.259, +0.268).

The channels between the slices, share of each free area that the top's
cells fill:

.. list-table::
   :header-rows: 1

   * - channel
     - width (um)
     - filled
   * - band, west half (`u_slice1` to `u_slice0`)
     - 223.02
     - 49.5%
   * - band, east half (`u_slice3` to `u_slice2`)
     - 223.02
     - 29.2%
   * - strip, north half (`u_slice0` to `u_slice2`)
     - 540.48
     - 52.9%
   * - strip, south half (`u_slice1` to `u_slice3`)
     - 540.48
     - 54.7%

Clock arrival of the top's 7,144 registers, flat: min 3.596, mean 3.985,
max 4.374 ns at the slow corner (run top-12: 3.570, 3.864 and 4.396 ns), and
1.532, 1.682 and 1.851 ns at the fast corner. Each slice's registers lead
the top's mean by 0.136 to 0.283 ns at the slow corner.

The same checks ran first on a working build of the same commits, an hour
ahead of the release run, and printed the same lines.

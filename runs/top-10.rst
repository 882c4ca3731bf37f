top-10: the top on the final slice's views
==========================================

The top placed again from its floorplan on the views of run slice-10, with
`make top-gds` at commit adf9045. Its first global route stopped in the
repair after global route, where legalization found no site for five wire
buffers within its default search (DPL-0036, as in run top-07)::

    [INFO DPL-0035]  wire15389
    ...
    [ERROR DPL-0036] Detailed placement failed.

The search was widened to the size of a slice (`DETAIL_PLACEMENT_ARGS`), which
the flow keeps in that stage only with `KEEP_VARS`, and the second try
passed. Global route needed 23 extra iterations to clear its overflow. The
antenna margin of 50 put 364 jumpers and 69 diodes in at global route, yet the
first detailed route again left 121 antenna violations, and three rounds of
diodes followed (121, 21, 7, then 1 net left). The detailed route took 114
minutes on eight threads, with other runs beside it.

`KEEP_VARS` also kept the platform's `MATCH_CELL_FOOTPRINT`, so the repair
after global route could only swap cells of the same footprint. Hold repair
took 25 minutes in place of two (one buffer an iteration, where run top-09
placed 897 in one pass), and the routed top came out worse than run top-09::

    final slow: setup -0.430 ns (TNS -1.470), hold 0.079 ns (TNS 0.000)
    final fast: setup 3.150 ns (TNS 0.000), hold -0.004 ns (TNS -0.004)
    final router markers: 0

The worst path runs from a crossbar FIFO's read pointer to a port arbiter's
beat data through a `sg13g2_buf_2` that drives 1.0 pF, with a slew of
2.54 ns::

    Startpoint: g_fifo[1].u_fifo/read_pointer[2]$_DFFE_PN0P_
    Endpoint: g_port[3].u_arbiter/beat_data[51]$_DFF_PN0_
         4    1.000    2.540    1.287    8.341 v place10999/X (sg13g2_buf_2)
                                    -0.430   slack (VIOLATED)

Twenty-one pins exceed the slew limit, the worst four at 3.85 ns of 2.51 on
the arbiters.

A further run with footprint matching off (overridden in the top's back-end
settings) was stopped in its repair after global route. Its design repair
inserted the same 64 buffers in 68 nets, its setup repair made the same five
insertions and swaps, and its hold repair again went one buffer an iteration.
So footprint matching is not what sets run top-10 apart from run top-09. What
does is not known: the slice views (runs slice-09 and slice-10) differ in
timing only, and the placement differs with them. The slow hold repair and
the 1 pF net are open.

.. list-table::
   :header-rows: 1

   * - figure
     - top-09
     - top-10
   * - setup, slow (ns)
     - -0.189
     - -0.430
   * - hold, fast (ns)
     - +0.032
     - -0.004
   * - hold buffers after global route
     - 897
     - 804
   * - antenna rounds after the first detailed route
     - 3
     - 3
   * - design area (um2), utilization
     - 6,401,551, 88%
     - 6,398,608, 87%

The sign-off command and the own checks ran on a copy of this database; their
results are added below when they end.

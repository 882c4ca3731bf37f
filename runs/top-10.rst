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

.. figure:: top-10.png

   Routed top. Unlike run top-09, a wire runs along the north and east edges
   of the north-east slice, in the gap between the slice and the die edge.
   The flow's final report image (`final_routing`), scaled with
   `convert final_routing.webp.png -resize 900x900 -colors 64 top-10.png`.

Global route needed 23 extra iterations here against six in run top-09, and
the picture shows a wire that went round a slice by the die edge. It is the
1 pF net (`net10997`): its driver stands in the strip at (1935, 726) um and
its four loads in the east band near (2710, 1130) um, 1.2 mm apart, yet it
has 3.89 mm of wire.

Two global routes of this run's clock-tree database, in a scratch session
with the back end's hook, judged a routing blockage in the gap between the
slices and the die edge. The measure is the sum of the net's guide lengths
(all layers):

.. list-table::
   :header-rows: 1

   * - trial
     - extra iterations
     - overflow
     - `net10997` guides
   * - as run
     - 23
     - 0
     - 1,714 um
   * - gap blocked on Metal2 to TopMetal1
     - 24, then 6 more
     - 0
     - 4,129 um

The first global route does not take the net round the slice, so the detour
comes from a later reroute (after repair or in a round of antenna diodes).
Blocking the gap makes the net longer, not shorter, and was not taken. The
congestion where the band meets the strip is the cause to work on.

Sign-off
--------

The full `signoff run signoff/rld_top.toml` ran on a copy of this database
(with `-D top_final`, since the back end was being run again) on four jobs in
56 minutes::

    SIGNOFF FAIL rld_top (not signed off): 26 passed; failed: slack, record; open: antenna, clocks, electrical; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -0.430 ns (slow, 10 endpoints), hold -0.004 ns (fast, both modes, one crossbar FIFO scan input)
   * - electrical (open)
     - 30 pins over the slew limit at the slow corner (3.853 ns of 2.507 on the port arbiters), one over capacitance (1001 of 600 fF on `place10999`)
   * - clocks (open)
     - 5 clock pins of crossbar FIFO entry registers over 150 ps at the typical corner, worst 165 ps
   * - antenna (open)
     - `net14512` into `g_feed[0].u_feed/rx_data[21]` at 580 of 200 on Metal4
   * - record
     - runs/signoff.csv had no row for the top; a second run of the figure checks on the same copy with `--record` wrote its eleven figures there
   * - passed
     - lock, design, size, structure, placement, crossings, equiv, rtl, bench, coverage, mutants, gatesim, grid, routing, parasitics, corners, power (104.4 mW), IR drop (0.167%), DRC (density not checked), LVS, macros, exceptions, constrained, sdc, levels, goals

LVS takes the slice as a black box whose own run passed (run slice-10). The
own checks on this database are in record checks-03.

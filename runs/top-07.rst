top-07: global route of the top with no overflow
================================================

Run top-06's floorplan and placement with the top's own global-route
adjustments (0.3 on Metal2, 0.1 on Metal3, 0.05 on Metal4 to TopMetal1).
The route converged in its first pass::

    Total          1954376        533043           27.27%             0 /  0 /  0

.. figure:: top-07.png

   Top after global route: slices in the corners, the plans turned at the
   strip's ends, the top's cells in the band and the strip.

The first try of this run went on into the stock repair after global route,
which stopped in detailed placement on two of its wire buffers::

    [INFO DPL-0035]  wire15281
    [INFO DPL-0035]  wire15280
    [ERROR DPL-0036] Detailed placement failed.

The top now keeps its global route as routed (`SKIP_INCREMENTAL_REPAIR`), so
the figures below have no repair on global-route parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - overflow, usage
     - 0, 27.3%
   * - setup WNS, TNS (slow corner, functional mode)
     - +0.08 ns, 0
   * - hold WNS
     - -0.08 ns (three endpoints under -0.05 ns)
   * - stage checks (both modes), floorplan check
     - pass, pass

The worst setup path is RTL with some help from the tree. A beam counter adds
its increment through a ripple of 16 gate levels (6.9 ns), and its launching
register (`increment`, ungated) is clocked 0.48 ns after the counter, which
sits behind its clock gate::

    Startpoint: u_beam_counters/increment[81]$_DFF_PN0_
    Endpoint: u_beam_counters/g_beam[4].value[29]$_DFF_PN0_
                                4.003    4.003   clock network delay (propagated)
         4    0.057    0.366    0.579    4.582 ^ u_beam_counters/increment[81]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         ...
                                3.521   12.201   clock network delay (propagated)
                                         0.080   slack (MET)

The hold misses are an event register fed from a slice output, a crossbar FIFO
scan input and a slice feed register, each under 0.09 ns. They are left for
the repair after detailed routing. Not run: detailed route, the shift mode's
timing at global route, the fast corner's setup.

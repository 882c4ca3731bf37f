top-09: first routed top
========================

The top placed on run slice-09's views and taken through the new back end
(`make top-final`): global route with the shared hooks, repair, detailed
route, fill and the final report. The flow was that of commit 45490ec with the
diode condition fixed as in commit 0631935; that commit's SRAM clearance
(five sites beside the turned plans' east and west sides) came after this
run, whose plans had only the two rows along their north and south sides. The global-route hook put 252 diodes beside
the gates of the top's inputs and 2,619 at the slices' edges (768 slice pins),
and the route converged with no overflow after six extra iterations::

    Total          1954376        525249           26.88%             0 /  0 /  0
    global route slow: setup 0.319 ns (TNS 0.000), hold 0.287 ns (TNS 0.000)
    global route fast: setup 3.029 ns (TNS 0.000), hold 0.099 ns (TNS 0.000)

The repair after global route added 58 buffers for slew and capacitance, 14
for setup and 897 for hold, and antenna repair 323 jumpers and 57 diodes.
The detailed route took 76 minutes on eight threads. Its first pass left 121
antenna violations, and three more rounds of diodes and routing followed
before the router reported no marker. Extracted, setup lost 0.5 ns on a beam
counter::

    final slow: setup -0.189 ns (TNS -0.791), hold 0.095 ns (TNS 0.000)
    final fast: setup 3.176 ns (TNS 0.000), hold 0.032 ns (TNS 0.000)
    final router markers: 0

.. figure:: top-09.png

   Routed top: the four slices (their TopMetal1 straps) in the corners, the
   top's routing in the band and the strip around the turned plans. The
   flow's final report image (`final_routing`), scaled with
   `convert final_routing.webp.png -resize 900x900 -colors 64 top-09.png`.

The worst path is the 16-level ripple of a beam counter's four-way add, whose
gates are the smallest of their kind, with slews up to 0.7 ns::

    Startpoint: u_beam_counters/increment[9]$_DFF_PN0_
    Endpoint: u_beam_counters/g_beam[28].value[30]$_DFF_PN0_
         2    0.038    0.716    0.685    6.071 v u_beam_counters/_10940_/Y (sg13g2_nand4_1)
                                    -0.189   slack (VIOLATED)

Sign-off of this database
-------------------------

The GDS was merged by hand into a variant of its own, and the sign-off
command ran on it without its bench, coverage and mutant checks (CI runs
those on every commit). It found these classes of miss:

.. list-table::
   :header-rows: 1

   * - check
     - miss
     - taken up by
   * - slack
     - setup -0.189 ns at the slow corner, 8 endpoints, TNS -0.79 ns
     - timing ECO (tried, see below)
   * - electrical
     - 8 pins over the slew limit (2.95 ns on a crossbar FIFO's entry-gate enable), 2 over capacitance (`output3218`, plan `A_DOUT[11]`)
     - timing ECO (repair_design, tried)
   * - clocks
     - 159 ps (limit 150 ps, typical) on a FIFO entry register's clock pin, whose leaf net spans 677 um
     - timing ECO (leaf buffer upsized, tried)
   * - antenna
     - 2 nets, ratios 333 and 585 on Metal4 (limit 200)
     - antenna margin 50 at global route from run top-10
   * - structure
     - `paddr[1:0]` unread
     - listed under [[allow]]: the interface ignores them

Passed: lock, design, size, placement, crossings (with the APB handshake
entries), grid, equiv, parasitics, corners, macros, power, constrained,
exceptions, sdc, routing, IR drop, LVS (the four slices' layouts merged),
DRC of the whole die (density not checked), the gate-level simulation, rtl
and levels. The run took 55 minutes on three jobs and ended::

    SIGNOFF FAIL rld_top (not signed off): 21 passed; failed: structure, antenna, slack, clocks, electrical; not run: bench, coverage, mutants, frozen, rebuilt, goals, faults, record

Power on the workload came to 103.9 mW, the four slices counted with 15.46 mW
each from their own run.

Timing ECO
----------

`flow/scripts/eco.tcl` ran on a copy of this database: repair_design, setup
repair to 0.1 ns and hold repair to 0.05 ns on the extracted parasitics,
three clock leaf buffers swapped from `sg13g2_buf_8` to `sg13g2_buf_16`, and
the nets of changed cells routed again::

    eco before: setup slow -0.189 ns, hold fast 0.032 ns, hold slow 0.095 ns
    eco repaired: setup slow 0.090 ns, hold fast 0.049 ns, hold slow 0.110 ns
    eco: 111 cells added, resized or moved, 189 nets rerouted

The figures after repair are estimates (new nets are not extracted). The
detailed route that followed began with 3,877 markers and stood at 54 after
five iterations, 42 of them Metal1 spacing and 12 shorts, at the pins of the
upsized clock buffers. It was stopped after 20 minutes. A first try without
the clock buffers stalled at 50 markers in its stubborn-tile iterations. The
ECO is therefore not part of `make signoff` yet; its route and the clock
leaves (better built short by the tree builder) are open.

slice-10: slice back end from committed files, sign-off passes
===============================================================

The slice's back end from its clock tree (run slice-02c's floorplan and
placement) to GDS and views, on the shared hooks of commit 0631935, with
`make slice-backend`. It repeats run slice-08's repair exactly (one resize at
0.428 ns, 405 hold buffers) and its final report::

    final slow: setup 0.140 ns (TNS 0.000), hold 0.288 ns (TNS 0.000)
    final fast: setup 1.613 ns (TNS 0.000), hold 0.020 ns (TNS 0.000)
    final router markers: 0

The full `signoff run signoff/rld_slice.toml` passes::

    PASS  drc          3 of 3 items passed, 1035 s
    SIGNOFF PASS rld_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - slow
     - typical
     - fast
   * - setup, func (ns)
     - +0.140
     - +1.177
     - +1.607
   * - hold, func (ns)
     - +0.288
     - +0.160
     - +0.025
   * - setup, shift (ns)
     - +31.46
     - +32.50
     - +32.93
   * - hold, shift (ns)
     - +0.288
     - +0.160
     - +0.025

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, logic cells, registers
     - 11,899, 11,166, 3,430
   * - placed cells, cell area, utilization
     - 18,079, 365,348 um2, 52.7% (cells and SRAMs over the core)
   * - wire length
     - 1.083 m (Metal2 0.27, Metal3 0.45, Metal4 0.14, Metal5 0.21)
   * - clock insertion, skew, port skew
     - 1.85 ns, 0.357 ns, 0.216 ns
   * - power on the workload
     - 15.46 mW (clock 4.46 mW, SRAMs 2.37 mW)
   * - static IR drop
     - 0.062% (0.74 mV)
   * - DRC, LVS, antennas, router markers
     - 0, clean, 0, 0
   * - coverage, mutants
     - 100% lines, 98.6% branches, 86.7% of mutants killed (100% of control)

The decks' density rules were not checked (sign-off notes it), and the SRAMs
are black boxes to DRC and LVS. The views for the top were written from this
database. They differ from run slice-09's in timing only, so the top was
placed again on them (run top-10).

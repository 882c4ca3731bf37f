checks-02: the project's own checks on the routed levels
========================================================

Sign-off judges each level alone. The checks that it does not make run
together from one make target on the routed databases of both levels::

    make own-checks

It runs, each to its end whatever the others give, flat timing, the slice
budgets, the clock figures, the floorplan figures of both levels, the scan
shift of every chain at both levels and the four-state reset check, all on
`6_final` of the back-end variant (`OWN_STAGE` chooses another stage). It
prints the parts that failed and fails when any part does. The scripts were
at commit fbfa8be, the slice database was written at 22:15 and the top's at
23:55.

.. list-table::
   :header-rows: 1

   * - part
     - result
     - record
   * - flat-timing
     - fail, func slow setup -0.189 ns in the top's own logic
     - flat-02
   * - slice-budgets
     - pass, worst margin +0.182 ns
     - flat-02
   * - clock-report
     - pass
     - flat-02
   * - floorplan-slice
     - pass
     - below
   * - floorplan-top
     - pass
     - below
   * - scan-slice
     - pass
     - scan-02
   * - scan-top
     - pass
     - scan-02
   * - xcheck-netlist
     - pass
     - scan-02

The whole target took 10 minutes on three threads and ended with::

    OWN CHECKS FAIL: flat-timing

Its first run came while the top was still routing. Every part that reads
the top failed on the missing database, and the other two ran to their end::

    flat timing: build/flow/rld_top/results/ihp-sg13g2/rld_top/backend/6_final.odb is missing
    ...
    OWN CHECKS FAIL: flat-timing slice-budgets clock-report floorplan-top scan-top xcheck-netlist

Floorplan figures
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - target
     - routed
   * - slice utilization (cells and SRAMs over the core)
     - 52%
     - 52.7%
   * - slice outline
     -
     - 1389.60 x 990.36 um
   * - die outline
     - width 1.5 times the height
     - 3339.84 x 2226.42 um, 1.50009
   * - channel between the north and south slices
     - at most 30 um unless it holds top logic
     - 223.02 um, 6,662 and 7,238 top cells
   * - channel between the west and east slices
     - at most 30 um unless it holds top logic
     - 540.48 um, 9,858 and 9,843 top cells

Each channel is the rectangle between the facing edges of two neighbouring
slices, and fill cells are not counted as logic. Both channels are the band
and the strip that carry the top's own logic, so the cap does not bind. The
check found every chain, the pins on their edges, the slices in their corners
and orientations, and the routing layers of each level as on the placed
databases.

Parasitics and netlists of the final stage
------------------------------------------

The timing scripts take each level's `6_final_slow.spef` and
`6_final_fast.spef` as the final report writes them. The flow's `6_final.v`
cannot be read with them, because it leaves out the physical-only cells,
antenna diodes among them, and the extractor routes two nets of the slice
through a diode's pin. With that netlist the timer finds::

    Found 2 partially unannotated drivers.
     g_bank\[1\].u_bank\/u_sram\/read_data\[15\]$_DFF_P_/Q
      _2475_/A_N
     u_parser\/_3841_/Y
      place7084/A

So the scripts write the netlist from the database, with its 125 diodes, and
check that no SPEF file is older than its database. On the slice the final
report's slow file and sign-off's extraction have the same resistance
(2,976,877 ohm in all) and capacitance (188.386 pF with sign-off's 1.12
unit), and flat timing from either is the same (flat-02).

Bad inputs
----------

Each new path of the checks was seen to fail once, in the tests named:

.. list-table::
   :header-rows: 1

   * - test
     - bad input
     - message
   * - test_final_stage_fails_without_a_corner_file
     - final report without its fast file
     - `.../backend/6_final_fast.spef is missing`
   * - test_final_stage_fails_on_parasitics_older_than_the_database
     - slow file left from an earlier run
     - `.../6_final_slow.spef is older than .../6_final.odb`
   * - test_stage_of_an_unknown_variant_fails
     - `--slice trial/6_final`
     - `stage trial/6_final: the flow has no variant trial`
   * - test_signoff_run_of_the_other_level_fails
     - a run of rld_top named for the slice
     - `.../signoff/run is a sign-off run of rld_top, not of rld_slice`
   * - test_flat_clock_report_fails_without_a_tree
     - 80 registers on one clock net in each slice, read flat
     - `no clock tree: one clock net drives 80 register clock pins`
   * - test_fails_on_a_wide_channel_without_top_logic
     - four slices around an empty 39.84 um channel
     - `channels: u_slice0 to u_slice2 is 39.84 um wide and holds no top logic`
   * - test_fails_on_a_missing_database
     - no 6_final.odb
     - `design: .../6_final.odb is missing`
   * - test_fails_on_a_missing_final_database
     - `make scan-slice SCAN_STAGE=6_final` before routing
     - `.../backend/6_final.odb is missing: the flow has not built it`

The tests that read the final stage write their small database with
OpenROAD from the test design's netlist, so they need no back-end run and
pass in CI.

Not run
-------

- The scan shift in Icarus is not part of the target, which uses Verilator.
  It ran once on the final netlists (scan-02).
- Nothing here checks the top's full sign-off, which has not been run on this
  database.

checks-01: the stage and floorplan checks on bad inputs
=======================================================

The CI part of the flow (make ci-flow) holds the placed slice to its
constraints and floorplan with flow/scripts/check_stage.tcl and
scripts/check_floorplan.py. Each was run once on a bad input, on a copy of the
slice-02 placement.

The supply rule failed on the real flow first, in run slice-01 (4,354 open
supply pins of the resizer's cells). A misspelt port in a copy of the slice
SDC (`rx_strat`) fails two rules, the name and the endpoint it leaves
unconstrained::

    constraints: bad.sdc: [WARNING STA-0366] port 'rx_strat' not found.
    timing setup: Warning: There is 1 unconstrained endpoint.
    timing setup: rx_start_q$_DFF_PN0_/D
    STAGE CHECK FAIL: 3 problems in 3_place.odb

A bank unfixed and moved 300 um south and 3 nm east, onto the table::

    macros: g_bank\[1\].u_bank/u_sram/u_macro is PLACED, not fixed
    macros: g_bank\[1\].u_bank/u_sram/u_macro is off the manufacturing grid
    macros: u_descriptors/u_sram/u_macro overlaps g_bank\[1\].u_bank/u_sram/u_macro
    placement: [ERROR DPL-0033] detailed placement checks failed.
    STAGE CHECK FAIL: 5 problems in 3_bad_macro.odb

The floorplan check's own test (tests/test_check_floorplan.py) feeds it the
slice settings with signals allowed up to TopMetal1, and with the chains named
for `pclk`, which clocks no slice flop. Both fail as they should.

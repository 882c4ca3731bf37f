slice-09: slice back end on the shared hooks, NW.b1 back
=========================================================

The slice's back end was run again from committed files, on the global-route
hooks that now serve both levels (`flow/backend.mk`). The hooks take the
routing layers and adjustments from the level's settings, put diodes at the
edges of hardened partitions, and were meant to keep the NW.b1 clearance
beside the SRAMs. For an SRAM turned a quarter they cleared its north and
south sides in place of its east and west ones. The slice's descriptor table
stands turned, so the five free sites beside its pin side were lost.

The flow gave the same figures as before, and sign-off failed only on DRC::

    final slow: setup 0.154 ns (TNS 0.000), hold 0.282 ns (TNS 0.000)
    final fast: setup 1.612 ns (TNS 0.000), hold 0.020 ns (TNS 0.000)
    FAIL  drc          3 of 4 items passed, 955 s
        fail rule/NW.b1: 56 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (124.66, 687.96) in rld_slice, ...
    SIGNOFF FAIL rld_slice (not signed off): 28 passed; failed: drc

The 56 markers stand in the column at x = 124.66 um, beside the table's east
(pin) side at x = 123.58 um, as in run slice-05. The hook now blocks the five
sites beside the east and west sides of every SRAM, as in run slice-08, and
two rows along the north and south sides of a turned one. Run slice-10 takes
the fix.

The top's run top-09 was placed on this run's views.

checks-06: the project's own checks on run top-12 after its second ECO round
=============================================================================

`make own-checks OWN_TOP_STAGE=eco2/6_final` in the release run's clone, on
run slice-12's `6_final` and on the top after the second ECO round by hand
(runs/top-12.rst, ECO round 2), 8 minutes on three threads::

    OWN CHECKS PASS

Every part passes: flat timing, the slice budgets in all four placements,
the clock report, both floorplan checks, scan shift through every chain of
both levels and the four-state reset check.

Flat timing::

    mode   corner  setup WNS  setup TNS  failing  hold WNS  hold TNS  failing
    func   fast    +3.099     0.000      0        +0.042    0.000     0
    func   slow    +0.056     0.000      0        +0.240    0.000     0
    shift  fast    +7.839     0.000      0        +0.042    0.000     0
    shift  slow    +6.304     0.000      0        +0.240    0.000     0

Slice budgets, worst margin in each placement (ns): `u_slice0` +0.107,
`u_slice1` +0.164, `u_slice2` +0.259, `u_slice3` +0.268. The channel shares,
chains and utilization are those of record checks-05.

This is a check of a database that `make signoff` did not build in the
release run: the second round ran by hand, and `make signoff` runs it only
since the commit that follows the run.

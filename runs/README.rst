Runs
====

One row a run that decided something. The record of each is beside this file.
Timing is the functional mode at the slow corner with 0.26 ns of uncertainty
and 5% OCV, holds at the fast corner. Placement figures use ideal clocks, and
global route figures use the built tree and global-route parasitics, and
routed ones extracted parasitics. Top figures up to run top-07 rest on the
slice's early views (after its clock tree), later ones on the views of the
routed slice. Area is the design area (cells and macros) and its share of the
core.

The project's own checks on routed databases have records of their own:
flat-02 (flat timing, slice budgets, clocks), scan-02 (scan shift),
checks-02 to checks-07 and checks-09 (every part of `make own-checks`; release
runs top-20, top-22 and top-24 ran them again, and run records top-21 and top-23
give those of releases 1.4 and 1.5), checks-08 and fix-01 (new checks seen to fail), antenna-01 (the
stricter antenna deck, no longer a part), antenna-02 (that deck run by hand
on release 1.3's GDS), antenna-03 (on release 1.4's top) and antenna-04 (the
strict antenna check, now a part, before and after the block diodes). Those of release 1.1's ECO'd
slice are in run record eco-02.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - slice-01
     - global route
     - +0.72
     - 0
     - 0.00
     - 0
     - not run
     - 731,577 (59.4%)
   * - top-01
     - placement
     - +0.97
     - 0
     - -0.46 (no tree)
     - not run
     - not run
     - 5,764,034 (89.2%)
   * - slice-02
     - global route
     - +0.44
     - 0
     - +0.03
     - 0
     - not run
     - 700,660 (51.7%)
   * - top-02
     - placement
     - +0.97
     - 0
     - -0.40 (no tree)
     - not run
     - not run
     - 6,284,731 (89.2%)
   * - top-03
     - global route, stopped
     - +0.97 (placed)
     - 0
     - not measured
     - 28,419 (trial: 2,986)
     - not run
     - 6,284,731 (89.2%)
   * - top-04
     - global route, stopped
     - +0.47 (placed), -0.23 (tree)
     - -0.23
     - +0.03
     - 16,099 (trials: 5,720, 1,549)
     - not run
     - 6,354,752 (90.2%)
   * - slice-02b
     - global route
     - +0.62
     - 0
     - +0.03
     - 0
     - not run
     - 698,862 (51.5%)
   * - slice-02c
     - global route
     - +0.37
     - 0
     - +0.01
     - 0
     - not run
     - 707,586 (52.2%)
   * - top-05
     - floorplan, placement failed
     - not measured
     -
     -
     - not run
     - not run
     -
   * - top-06
     - global route, stopped
     - +0.56 (placed), +0.75 (tree)
     - 0
     - +0.03 (tree)
     - 1,411 after 20 iterations
     - not run
     - 6,288,416 (86.0%)
   * - top-07
     - global route
     - +0.08
     - 0
     - -0.08
     - 0 (27.3% usage)
     - not run
     - 6,368,284 (87.1%)
   * - slice-03
     - GDS
     - +0.29
     - 0
     - -0.014
     - 0
     - 0 (router), decks not run
     - 699,620 (51.6%)
   * - slice-04
     - GDS
     - +0.39
     - 0
     - -0.011
     - 0
     - 0 (router), decks not run
     - 706,413 (52.1%)
   * - slice-05
     - sign-off, failed DRC
     - +0.31
     - 0
     - +0.065
     - 0
     - 56 (NW.b1)
     - 707,602 (52.2%)
   * - slice-06
     - GDS
     - -0.057
     - -0.156
     - +0.055
     - 0
     - 0 (router), decks not run
     - 716,287 (52.8%)
   * - slice-07
     - GDS
     - -0.035
     - -0.035
     - +0.016
     - 0
     - 0 (router), decks not run
     - 717,251 (52.9%)
   * - slice-08
     - sign-off, passed
     - +0.14
     - 0
     - +0.025
     - 0
     - 0
     - 715,041 (52.7%)
   * - slice-09
     - sign-off, failed DRC
     - +0.15
     - 0
     - +0.025
     - 0
     - 56 (NW.b1)
     - 715,041 (52.7%)
   * - slice-10
     - sign-off, passed
     - +0.14
     - 0
     - +0.025
     - 0
     - 0
     - 715,041 (52.7%)
   * - slice-11
     - sign-off, passed (rebuilt on changed hooks, same views)
     - +0.14
     - 0
     - +0.025
     - 0
     - 0
     - 715,041 (52.7%)
   * - slice-12
     - sign-off, passed (clean build of the release run, same views)
     - +0.14
     - 0
     - +0.025
     - 0
     - 0
     - 715,041 (52.7%)
   * - slice-13
     - sign-off, passed (clean build of release run top-13, same views)
     - +0.14
     - 0
     - +0.025
     - 0
     - 0
     - 715,041 (52.7%)
   * - slice-14
     - sign-off, passed (clean build of release run top-14, same figures)
     - +0.14
     - 0
     - +0.025
     - 0
     - 0
     - 715,041 (52.7%)
   * - slice-15
     - sign-off of release 1.3's slice, failed on one input hold (rel_ready's pin register 820 um from its pin)
     - +0.098
     - 0
     - -0.048
     - 0
     - 0
     - 718,485 (53.0%)
   * - slice-16
     - final report of release 1.3's slice with every pin register at its pin (flow change taken out again)
     - -0.541
     - -0.761
     - +0.020
     - 0
     - 0
     - not measured
   * - slice-17
     - final report of release 1.3's slice with the input pin registers at their pins (sign-off not run)
     - +0.307
     - 0
     - +0.045
     - 0
     - 0 (router)
     - not measured
   * - slice-18
     - release 1.3's slice after its timing ECO (one SRAM input's driver upsized for slew), SIGNOFF PASS
     - +0.253
     - 0
     - +0.038
     - 0
     - 0 (sign-off)
     - 716,777 (52.8%)
   * - slice-19
     - sign-off, passed (clean build of release run top-20, same figures as slice-18)
     - +0.253
     - 0
     - +0.038
     - 0
     - 0 (sign-off)
     - 716,777 (52.8%)
   * - slice-20
     - sign-off, passed (clean build of release run top-22, same figures as slice-18)
     - +0.253
     - 0
     - +0.038
     - 0
     - 0 (sign-off)
     - 716,777 (52.8%)
   * - slice-21
     - release 1.5's slice (diodes at its SRAM pins and the gates behind their outputs), SIGNOFF PASS, working build
     - +0.220
     - 0
     - +0.037
     - 0
     - 0 (sign-off)
     - 722,019 (53.2%)
   * - slice-22
     - sign-off, passed (clean build of release run top-24; its timing ECO round changed no cell)
     - +0.223
     - 0
     - +0.038
     - 0
     - 0 (sign-off)
     - 722,014 (53.2%)
   * - top-09
     - routed, sign-off without bench
     - -0.189
     - -0.791
     - +0.032
     - 0
     - 0 (router), decks run
     - 6,401,551 (88%)
   * - top-10
     - sign-off, failed slack
     - -0.430
     - -1.470
     - -0.004
     - 0
     - 0 (router)
     - 6,398,608 (87%)
   * - top-11
     - sign-off before the ECO, failed (open slack, clocks, electrical)
     - -0.469
     - -4.059
     - -0.023
     - 0
     - 0 (router)
     - 6,442,393 (88%)
   * - top-11 ECO
     - sign-off after the ECO, failed (slack, clocks, electrical)
     - -0.162
     - -0.189
     - -0.087
     - 0
     - 0 (router)
     - 6,443,823 (88%)
   * - top-12
     - release run, global route (trial of the same database)
     - +0.336
     - 0
     - +0.091
     - 0
     - not run
     - 6,458,084 (88%)
   * - top-12
     - release run, routed before the ECO (flow's extraction)
     - -1.972
     - -3.202
     - -0.015
     - 0
     - 0 (router)
     - 6,458,732 (88%)
   * - top-12 ECO
     - release run, sign-off after the ECO, failed (slack, clocks, electrical)
     - -0.171
     - -0.171
     - -0.032
     - 0
     - 0 (router)
     - 6,458,732 (88%)
   * - top-12 ECO round 2
     - second ECO round by hand, sign-off failed (clocks, electrical: one pin each; record)
     - +0.056
     - 0
     - +0.042
     - 0
     - 0 (router)
     - not recorded
   * - top-13
     - release run, global route without wire resistance (functional timing of the stage's database)
     - +0.135
     - 0
     - +0.072
     - 0
     - not run
     - 6,481,519 (89%)
   * - top-13
     - same database, timed with wire resistance (trial)
     - +0.125
     - 0
     - -0.132
     - 0
     - not run
     - 6,481,519 (89%)
   * - top-13
     - release run, routed; its final report stopped (PSM-0021), figures from the report run again with the fix (trial)
     - +0.038
     - 0
     - -0.160
     - 0
     - 0 (router)
     - 6,481,764 (89%)
   * - top-13 ECO trial
     - one ECO round by hand on the routed database, extracted
     - -0.634
     - -0.643
     - -0.368
     - 0
     - 0 (router)
     - not recorded
   * - top-13 ECO trial 2
     - the same round without clock leaf upsizing, extracted
     - -0.219
     - -0.219
     - +0.020
     - 0
     - 0 (router)
     - not recorded
   * - top-14
     - release run, global route (slice outputs buffered, leaves judged with their buffer)
     - +0.263
     - 0
     - +0.076
     - 0
     - not run
     - 6,467,838 (88%)
   * - top-14
     - release run, routed and extracted, before the ECO
     - +0.443
     - 0
     - -0.012
     - 0
     - 0 (router)
     - 6,468,029 (88%)
   * - top-14
     - release run after its ECO (13 hold buffers; the second round changed nothing), sign-off passed
     - +0.438
     - 0
     - +0.014
     - 0
     - 0
     - 6,468,442 (88%)
   * - eco-01 (G)
     - layout ECO of the slice for release 1.1, routed and extracted
     - -1.356
     - -39.745
     - +0.048
     - 0
     - 0 (router)
     - not recorded
   * - eco-01 (L)
     - layout ECO of the slice, routed and extracted (final report)
     - +0.123
     - 0
     - +0.053
     - 0
     - 0 (router)
     - 718,784 (53.0%)
   * - eco-02
     - sign-off of release 1.1 at both levels (slice figures; the top reads +0.438 and +0.014)
     - +0.123
     - 0
     - +0.048
     - 0
     - 0
     - 718,784 (53.0%)
   * - top-15
     - global route of the release 1.2 top (top12: Metal5 straps, tree balance, no long-net diodes)
     - +0.495
     - 0
     - +0.065
     - 0
     - not run
     - not measured
   * - top-16
     - clock tree of the release 1.2 top: release 1.1's chains, leaf split and slices in the balance (span 0.365 ns placed, four threads)
     - not timed
     - not timed
     - -0.131 before repair
     - not routed
     - not run
     - not measured
   * - top-17
     - global route of the release 1.2 top at eight threads (span 0.485 ns placed, 533 hold buffers), Metal5 use and drop; detailed route stopped at 7 markers in its 26th iteration
     - +0.483
     - 0
     - +0.020
     - 0
     - 7 (router, stopped)
     - not measured
   * - top-18
     - release 1.3's top: global route, detailed route stopped at 58 markers in its 19th iteration
     - -0.075
     - -0.075
     - -0.052
     - 0
     - 58 (router, stopped)
     - not measured
   * - top-19
     - release 1.3's top: crossbar region at 50%, route clean, two timing ECO rounds, slice clock and hold pin rounds, SIGNOFF PASS
     - +0.610
     - 0
     - +0.014
     - 0
     - 0 (sign-off)
     - 6,476,487 (88.5%)
   * - top-20
     - release run 1.3 from an empty build folder, SIGNOFF PASS at both levels, own checks and hand-off pass, same figures as top-19
     - +0.610
     - 0
     - +0.014
     - 0
     - 0 (sign-off)
     - 6,476,487 (88.5%)
   * - top-21
     - release 1.4's top (withdrawn flag): route clean, four rounds, sign-off's clocks check failed on one clock pin's slew (244 ps), clock pin round (eco5), the recorded checks pass
     - +0.007
     - 0
     - +0.002
     - 0
     - 0 (router)
     - not measured
   * - top-22
     - release run 1.4 from an empty build folder, SIGNOFF PASS at both levels, own checks and hand-off pass, same figures as top-21
     - +0.007
     - 0
     - +0.002
     - 0
     - 0 (sign-off)
     - 6,498,082 (88.8%)
   * - top-23
     - release 1.5's top (diodes at every slice and SRAM pin and the gates behind them), five rounds, SIGNOFF PASS, own checks pass, working build
     - +0.125
     - 0
     - +0.027
     - 0
     - 0 (sign-off)
     - 6,502,709 (88.9%)
   * - top-24
     - release run 1.5 from an empty build folder, SIGNOFF PASS at both levels, own checks and hand-off pass, same sign-off figures as top-23
     - +0.125
     - 0
     - +0.027
     - 0
     - 0 (sign-off)
     - 6,502,709 (88.9%)
   * - power-01
     - sign-off's power of release 1.1's top by cell kind (108.96 mW, clock 18.797 mW)
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not measured
   * - fix-01
     - the four RTL faults of release 1.3 before and after the mend (bench, crossing check, reset-cone check)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured

Run slice-15: release 1.3's slice from its RTL, sign-off fails on one input hold
===============================================================================

The slice of release 1.3 (RTL of commit 2f1bd28, which holds release 1.1's
change and the mends F1 and F2) built by `make slice-backend` from an empty
build folder with release 1.0's flow, synthesis to the clock tree on eight
threads and the back end on four, in about 15 minutes (the detailed route
13 minutes). Its final report::

    final slow: setup 0.191 ns (TNS 0.000), hold 0.247 ns (TNS 0.000)
    final fast: setup 1.599 ns (TNS 0.000), hold -0.025 ns (TNS -0.025)
    final router markers: 0

Sign-off (`make signoff-slice SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8` at
commit 50ee0c9, 18 minutes) passes 28 checks and fails slack::

    FAIL  slack        34 of 36 items passed, 77 s
        fail hold/func/fast_1p32V_m40C: -0.048151 ns (at least 0), rel_ready to rel_ready_q$_DFF_PN0_/D; 1 of 7117 endpoints miss, by 0.04815 ns in all
        fail hold/shift/fast_1p32V_m40C: -0.048151 ns (at least 0), rel_ready to rel_ready_q$_DFF_PN0_/D; 1 of 7117 endpoints miss, by 0.04815 ns in all
    SIGNOFF FAIL rld_slice (not signed off): 28 passed; failed: slack

The path is the input port's buffer (`sg13g2_buf_1`, 72 fF) straight into the
pin register of `rel_ready`, which the placer put at x = 560 um, 820 um from
its pin at the east edge, beside the sequencer that reads it. `slot_start_q`
stands 900 um from its pin in the same way. Nothing in the flow holds a pin
register next to its pin, and in this placement the global route's repair
estimated the path at +0.089 ns (hold repair runs below 0.10 ns), so it added
no delay cell. The interface asks that every slice data and control port is
registered next to its pin, so the fix is a placement rule for the pin
registers, which changes the slice's views and so the top. It is listed in
signoff/pending and not yet made.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (slice-14)
     - release 1.3 (slice-15)
   * - setup (slow), hold (fast)
     - +0.140 ns, +0.025 ns
     - +0.098 ns, -0.048 ns (one endpoint)
   * - cells after synthesis
     - 11,899
     - 12,016
   * - utilization
     - 52.7%
     - 53.0%
   * - power on the workload
     - 15.46 mW
     - 15.95 mW (clock 4.91 mW)
   * - IR drop
     - 0.062%
     - 0.075%
   * - wire length, DRC
     - 
     - 1,104,768 um, 0
   * - coverage, mutants
     - 100% / 99.3%, 26 of 30, 20 of 20
     - 100% / 99.38%, 26 of 30, 20 of 20

The `--record` run wrote the slice's rows of runs/signoff.csv in the working
checkout. They are not committed, since the run fails, and the committed rows
stay release 1.0's until a passing run of release 1.3's slice replaces them.

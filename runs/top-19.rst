Run top-19: release 1.3's top passes sign-off in a working checkout
==================================================================

The top of release 1.3 built by `make top-groute-timing` and `make
top-eco2-final` at commit 9192497 and its successors (flow files of 9192497,
the ECO script of 366b925), on the views of run slice-18's slice before its
ECO round, at eight threads. Its RTL holds F1 to F4 and F5's mend (commit
de6ee7d). The one change to the flow is the crossbar region, sized for its
members at 50% of its area instead of 60% (run top-18's markers):

.. code-block:: text

   floorplan: crossbar region 460.48 x 986.58 um at (1439.68, 619.92) holds 8839 cells of 226495 um2

Its densest 40 um band holds 0.70 of its area after placement and 0.83 at
global route, against 0.93 and 1.02 in run top-18. Synthesis to global route
took 36 minutes. The global route has no overflow in its first pass
(27.3% of the resources against 29.7%, 4.66 m of wire against 5.03 m), and
the functional mode meets timing there::

    global route slow: setup 0.462 ns (TNS 0.000), hold 0.168 ns (TNS 0.000)
    global route fast: setup 2.710 ns (TNS 0.000), hold 0.092 ns (TNS 0.000)

The detailed route took 39 minutes and ended clean:

.. code-block:: text

   30893 11350 10029 766 82 22 12 12 0, then two antenna rounds 770 -> 0 and 43 -> 0

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - hold, fast (ns)
     - change
   * - routed (final report)
     - +0.609
     - -0.005 (TNS -0.023)
     - 
   * - ECO round 1
     - +0.611
     - +0.015
     - 9 hold buffers, 31 cells added or moved, 62 nets rerouted, 0 markers
   * - ECO round 2
     - +0.611
     - +0.015
     - nothing to repair
   * - sign-off of round 2
     - +0.611
     - +0.015
     - SIGNOFF PASS, 30 checks
   * - slice clock round (eco3)
     - +0.608
     - -0.006 (sign-off)
     - a `sg13g2_buf_4` on the clock pins of `u_slice1` and `u_slice3`
   * - first try of round 4 (repair_timing, not kept)
     - +0.610
     - -0.006 (sign-off)
     - 21 hold buffers by estimate, the scan input unchanged
   * - hold pin round (eco4)
     - +0.610
     - +0.014
     - a `sg13g2_dlygate4sd3_1` at the scan input, 0 markers
   * - sign-off of round 4
     - +0.610
     - +0.014
     - SIGNOFF PASS, 30 checks

The sign-off of round 2 passed every check, but the own slice-budget check
failed on 34 release outputs of `u_slice1` and `u_slice3` by up to
0.070 ns: hold against the 0.4 ns that the slices hold their outputs past
their registers' mean clock arrival (Kyushu-RLD floorplan, Slice port
budgets). Flat hold through those pins was +0.226 ns. The tree clocked those
two slices' pins 0.16 ns before the other two at the slow corner
(2.142 and 2.134 ns against 2.298 and 2.312 ns), and the crossbar registers
0.52 ns after their registers' mean. The slice clock round
(flow/rld_top/slice_clock.tcl) puts a buffer on the clock net of each slice
pin that arrives more than 0.05 ns before the latest, at the point where the
placement estimate adds closest to the difference (0.213 and 0.212 ns
estimated, three quarters of the way from the leaf driver to the pin). On its
database the budget check passes in all four slices, worst +0.116 ns
(`u_slice0` `ev_hdr_err`), and flat hold through the release pins is
+0.295 ns or more. Sign-off's slack check on it found one scan input 0.006 ns
short of hold at the fast corner (`plan_access_data[14]` to
`g_rx[3].u_pipeline/carrier[19]` SCD). The buffer on `u_slice1`'s pin took
load off the leaf that also clocks the register block's command gate, so that
launch came 16 ps earlier. A round of `repair_timing` (the timing ECO's
script) saw the endpoint at -0.006 ns, buffered another sink of the same net,
estimated +0.051 ns and read -0.006 ns again once extracted. The fourth
round therefore puts a delay cell at each pin that the extraction shows short
of hold (flow/rld_top/hold_pins.tcl).

The final sign-off (commit 663839c, `make signoff-top`, -j 8) passed every
check::

    SIGNOFF PASS rld_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with 109.09 mW on the workload (clock 18.85 mW), 0.173% of static IR drop,
86.2 ps of clock slew at the typical corner and 88.5% of the core used with
the slices. The own checks on it pass (record checks-09), and so does
`make handoff`.

Not checked: a clean release run from an empty build folder; the slice
clock and hold pin rounds have run only on this database.

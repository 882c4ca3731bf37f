Run slice-18: release 1.3's slice passes sign-off after a timing ECO
===================================================================

The slice of release 1.3 built by `make slice-backend` at commit 9192497
(the flow of run slice-17, input pin registers at their pins), at four
threads, from its placement on. Its final report repeats run slice-17's to
the picosecond::

    final slow: setup 0.307 ns (TNS 0.000), hold 0.228 ns (TNS 0.000)
    final fast: setup 1.611 ns (TNS 0.000), hold 0.045 ns (TNS 0.000)
    final router markers: 0

The first sign-off run (`make signoff-slice`, -j 4) passed 27 checks. Slack
failed only because the pending row of run slice-15 had nothing left under
it, and electrical failed on one pin at the slow corner in both modes::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst
      g_bank[1].u_bank/u_sram/u_macro/A_DIN[0] 0.6073 ns (at most 0.5952)

The pin is driven by `place7535`, an `sg13g2_buf_1` from the placement's
repair, over 245 um of wire (0.072 pF): 0.455 ns at the driver, 0.607 ns at
the SRAM. The flow's own slow extraction reads the same. The slice's back
end repairs slew only up to global route, where this net was within its
margin, and its final report prints no slew check.

The fix is a timing ECO round on the routed slice, the same script as the
top's (`make slice-eco-gds`, flow/rld_slice/timing_eco.mk). `repair_design`
found the pin and changed nothing, because it judges the net by its own
wire estimate. The script now also swaps the driver of a pin that the
extraction still shows over its slew limit for the next drive strength, as
it already did for capacitance::

    eco: 0 pins over capacitance and 1 over slew read, STA counts 0 and 1
    eco:   g_bank[1].u_bank/u_sram/place7535 sg13g2_buf_1 sg13g2_buf_2
    eco: 1 cells added, resized or moved, 2 nets rerouted
    final slow: setup 0.303 ns (TNS 0.000), hold 0.229 ns (TNS 0.000)
    final fast: setup 1.612 ns (TNS 0.000), hold 0.044 ns (TNS 0.000)
    final router markers: 0

The second sign-off run, on the slice after its round and with the pending
row removed (commit 563ca72),
passed every check::

    SIGNOFF PASS rld_slice: 29 passed; not applicable: frozen, rebuilt,
      levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run slice-14 (release 1.0)
     - run slice-18
   * - setup, slow corner
     - +0.140 ns
     - +0.253 ns
   * - hold, fast corner
     - +0.025 ns
     - +0.038 ns
   * - cells (synthesis), placed instances
     - 11,899
     - 12,016, 18,217
   * - utilization (cells and SRAMs over the core)
     - 52.7%
     - 52.8%
   * - power on the workload
     - 15.46 mW
     - 15.60 mW
   * - static IR drop
     - 0.062%
     - 0.077%
   * - clock insertion and skew (slow), clock slew (typical)
     - 1.85 ns, 0.357 ns, 110.0 ps
     - 1.95 ns, 0.492 ns, 117.5 ps
   * - coverage, mutants
     - 100%, 99.3%
     - 100%, 99.38%, 26 of 30 and 20 of 20

The views that the top is placed and routed on are written from the
database before the ECO round. Views written after it differ by at most
7.7 ps at the slow corner and 2.5 ps at the fast one in every arc (the clock
input's capacitance moved from 0.1083 to 0.1085 pF), and the LEF is the
same. The top's sign-off and the hand-off read the views after the round.

Not checked here: the top on this slice (run top-19).

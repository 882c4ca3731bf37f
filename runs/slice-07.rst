slice-07: setup margin and the test controls
============================================

The back end of run slice-06 with the fitted wire capacitance and a setup
margin of 0.40 ns at global route. The repair found 830 endpoints inside the
margin, but the worst of them were scan-enable paths, which the flow's SDC
times at 8.68 ns with the 6 ns test budget. It stopped on them::

    [INFO RSZ-0094] Found 830 endpoints with setup violations.
        final |       0 |     175 |       21 |      0 |     0 |    +0.2% |    0.242 |        0.0 |        0.0 |     43 | u_sequencer.u_output_gate.u_gate/SCE
    [WARNING RSZ-0062] Unable to repair all setup violations.

`scan_en` and `test_mode` hold still in both modes (case analysis at
sign-off), so those paths are never timed at 8.68 ns. The routed slice missed
setup on one endpoint, `rel_data[31]`, where the hold repair had put a
`sg13g2_dlygate4sd3_1` between the register and the output buffer, on the long
net::

    final slow: setup -0.035 ns (TNS -0.035), hold 0.236 ns (TNS 0.000)
         2    0.164    1.035    1.051    2.939 ^ rel_data[31]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         1    0.100    0.640    1.419    4.359 ^ hold9375/X (sg13g2_dlygate4sd3_1)
         1    0.029    0.197    0.428    4.787 ^ output2488/X (sg13g2_buf_1)

The repair hook now takes the setup paths from `scan_en` and `test_mode` out
while it repairs (`set_false_path -setup`, unset again before the constraints
are written). Their hold checks stay.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-06
     - slice-07
   * - setup at global route, functional (ns)
     - +0.29
     - +0.35
   * - setup, slow (ns)
     - -0.057 (TNS -0.156)
     - -0.035 (TNS -0.035)
   * - hold, slow and fast (ns)
     - +0.17, +0.055
     - +0.24, +0.016
   * - design area (um2)
     - 716,287
     - 717,251

Sign-off was not run on this database.

flat-02: flat timing of both routed levels, slice budgets and clock figures
==========================================================================

We timed rld_top flat with its four slices, both levels from their routed
back end, checked the slice port budgets in every placed instance and
measured both clock trees, with::

    make own-checks

which runs, among its other parts, `make sta-reports` with
`STA_STAGE=6_final`. The databases were the back-end variant's
`6_final.odb` of the slice (run slice-09, written at 22:15) and of the top
(run top-09, written at 23:55, placed at 22:25), and the scripts were at commit fbfa8be. Each level
brings the per-corner SPEF files of its own final report, the nominal
extraction with capacitance scaled by 1.12 for the slow corner and 0.88 for
the fast one. Each slice instance reads the slice's file under its instance
path. The netlists are written from the same databases, so they keep the
antenna diodes (checks-02).

These are flat figures of the routed design. Only the clock figures of the
top alone rest on the slice's abstract.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - setup failing
     - hold WNS (ns)
     - hold failing
   * - func
     - slow
     - -0.189
     - -0.791
     - 8
     - +0.095
     - 0
   * - func
     - fast
     - +3.171
     - 0
     - 0
     - +0.032
     - 0
   * - shift
     - slow
     - +4.983
     - 0
     - 0
     - +0.095
     - 0
   * - shift
     - fast
     - +7.383
     - 0
     - 0
     - +0.032
     - 0

The eight failing endpoints are the top's own, and the top's final report
gives the same figures with the slices as their views::

    final slow: setup -0.189 ns (TNS -0.791), hold 0.095 ns (TNS 0.000)

Six of them are beam counter bits (`g_beam[28]` and `g_beam[12]`), fed from
`u_beam_counters/increment`, and two are `g_port[2].u_arbiter/beat_data[12]`
and `g_fifo[0].u_fifo/head_request`::

    u_beam_counters/g_beam[28].value[30]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   11.628   11.817   -0.189 (VIOLATED)
    g_port[2].u_arbiter/beat_data[12]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   11.425   11.604   -0.179 (VIOLATED)

No path across a slice pin or inside a slice fails:

.. list-table:: Worst slack across and inside the slices (ns, setup at slow, hold at fast)
   :header-rows: 1

   * - instance
     - into, setup
     - into, hold
     - out of, setup
     - out of, hold
     - inside, setup
     - inside, hold
   * - `u_slice0`
     - +1.413
     - +0.271
     - +3.473
     - +0.434
     - +0.134
     - +0.060
   * - `u_slice1`
     - +3.626
     - +0.319
     - +2.768
     - +0.440
     - +0.132
     - +0.059
   * - `u_slice2`
     - +3.083
     - +0.330
     - +1.373
     - +0.431
     - +0.152
     - +0.070
   * - `u_slice3`
     - +3.090
     - +0.383
     - +1.222
     - +0.420
     - +0.153
     - +0.071

The worst path inside every slice is the clock-gate setup from
`u_parser/beat_select[3]` to the bank entry gates, which the slice's own
sign-off puts at +0.154 ns. Flat it reads +0.132 to +0.153 ns, since each
slice's clock pin is then driven by the top's tree and not by the driving cell
of the slice's SDC.

Cell Liberty
------------

Our first run on these databases timed the cells with the kit's own Liberty
files (revision 0.1.4). The flow and sign-off read the platform's copy
(revision 0.1.3), whose pin capacitances and delays are a few percent lower.
On the same parasitics the slice's clock-gate path read -0.040 ns alone,
against sign-off's +0.158 ns. The scripts now read the platform's files, and
the slice alone then gives +0.158 ns as sign-off does. With the top still at
its clock tree (placement parasitics, an estimate) and the routed slice:

.. list-table:: Flat timing, top at 4_cts and slice at 6_final (ns)
   :header-rows: 1

   * - cell Liberty
     - func slow setup
     - failing
     - func slow hold
     - func fast hold
     - failing
   * - kit, revision 0.1.4
     - -0.105
     - 19
     - -0.006
     - -0.045
     - 101
   * - platform, revision 0.1.3
     - +0.115
     - 0
     - +0.048
     - +0.003
     - 0

The same functional-mode sessions with the slice taken from its sign-off run
(`--slice signoff`, the netlist and SPEF files of that run) give the same
figures to the picosecond, so the final report's SPEF files and sign-off's own
extraction agree.

.. list-table:: Flat timing across runs (func, ns)
   :header-rows: 1

   * - run
     - top
     - slice
     - slow setup
     - slow hold
     - fast hold
   * - flat-01
     - 4_cts, earlier placement, estimated
     - 6_final, base variant, our extraction
     - -1.072
     - -0.011
     - -0.082
   * - flat-02, first
     - 4_cts, estimated
     - 6_final, final report
     - +0.115
     - +0.048
     - +0.003
   * - flat-02
     - 6_final, final report
     - 6_final, final report
     - -0.189
     - +0.095
     - +0.032

Slice budgets
-------------

Every pin of every slice meets the slice SDC's budgets (inputs 4.6 ns, outputs
5.6 ns, test ports 6.0 ns, minimums -0.2 and -0.4 ns) from that instance's mean
clock arrival, in both modes and at both corners. The flat slack through the
pins is given beside each margin:

.. list-table:: Worst budget margin per instance (ns)
   :header-rows: 1

   * - instance
     - margin
     - pin
     - check
     - flat setup through the pins
     - flat hold through the pins
   * - `u_slice0`
     - +0.182
     - `sf_number[24]`
     - hold, fast
     - +1.413 (`scan_in[0]`)
     - +0.271 (`dwell_rank[1]`)
   * - `u_slice1`
     - +0.250
     - `slot_index[5]`
     - hold, fast
     - +2.768 (`rel_valid`)
     - +0.319 (`dwell_rank[1]`)
   * - `u_slice2`
     - +0.245
     - `slot_index[6]`
     - hold, fast
     - +1.373 (`rel_valid`)
     - +0.330 (`dwell_rank[1]`)
   * - `u_slice3`
     - +0.227
     - `ev_overrun`
     - hold, slow
     - +1.222 (`rel_valid`)
     - +0.383 (`dwell_rank[1]`)

The release outputs keep the least setup margin, +2.96, +2.42, +0.90 and
+0.83 ns in `u_slice0` to `u_slice3`, all at `rel_valid`, whose path ends at
the crossbar FIFO's entry gates. With the top at its clock tree, `u_slice2`
missed that budget by 0.24 ns and `u_slice1` its slot inputs' hold by up to
4 ps, and both were estimates.

Clock figures
-------------

.. list-table:: Clock arrival midway between early and late (ns)
   :header-rows: 1

   * - level, corner
     - sinks
     - min
     - mean
     - max
     - spread
   * - slice, slow
     - 3,420 registers
     - 1.613
     - 1.847
     - 1.971
     - 0.357
   * - slice, slow
     - 3 SRAM clock pins
     - 1.098
     - 1.159
     - 1.194
     - 0.097
   * - slice, fast
     - 3,420 registers
     - 0.665
     - 0.756
     - 0.815
     - 0.149
   * - slice, fast
     - 3 SRAM clock pins
     - 0.439
     - 0.464
     - 0.481
     - 0.043
   * - top, slow
     - 6,702 registers
     - 3.405
     - 3.716
     - 4.275
     - 0.870
   * - top, slow
     - 2 SRAM clock pins
     - 2.743
     - 2.773
     - 2.802
     - 0.059
   * - top, slow
     - 4 slice clock pins (abstract)
     - 1.716
     - 1.771
     - 1.832
     - 0.115
   * - top, slow
     - 95 `pclk` registers
     - 0.699
     - 0.736
     - 0.785
     - 0.086
   * - top, fast
     - 6,702 registers
     - 1.380
     - 1.524
     - 1.740
     - 0.361
   * - top, fast
     - 2 SRAM clock pins
     - 1.128
     - 1.143
     - 1.158
     - 0.030
   * - top, fast
     - 4 slice clock pins (abstract)
     - 0.706
     - 0.743
     - 0.770
     - 0.064

The SRAMs lead their registers by 0.69 ns in the slice and 0.94 ns at the top
at slow. Flat, the slice registers' mean arrival against the top's own
registers:

.. list-table:: Slice registers flat (ns)
   :header-rows: 1

   * - instance
     - mean, slow
     - ahead of the top, slow
     - mean, fast
     - ahead of the top, fast
   * - `u_slice0`
     - 3.598
     - 0.118
     - 1.522
     - 0.002
   * - `u_slice1`
     - 3.515
     - 0.201
     - 1.487
     - 0.037
   * - `u_slice2`
     - 3.545
     - 0.171
     - 1.476
     - 0.048
   * - `u_slice3`
     - 3.423
     - 0.293
     - 1.417
     - 0.107

The slice registers run up to 0.29 ns ahead of the top's at slow, inside the
0.4 ns that the minimum output budget allows. The top's own registers spread
over 0.87 ns at slow, against 0.36 ns in the slice.

Not checked
-----------

- The typical corner, and crosstalk. Coupling capacitance is read as
  grounded.
- The top's full sign-off run, which has not been made on this database. The
  top is being placed again with another global-route hook, so its figures
  here hold for the 23:55 database only.

slice-08: routed slice through sign-off
=======================================

The back end of run slice-07 with `scan_en` and `test_mode` out of the setup
repair at global route. Two functional endpoints fell inside the 0.40 ns
margin, and one resize cleared them. The hold repair then added 405 delay
cells, and put the one on `rel_data[31]` after the output buffer, at the pin::

    [INFO RSZ-0094] Found 2 endpoints with setup violations.
        final |       0 |       1 |        0 |      0 |     0 |    +0.0% |    0.428 |        0.0 |        0.0 |      0 | g_bank\[1\].u_bank/g_entry\[2\].u_gate.u_gate/GATE
    [INFO RSZ-0032] Inserted 405 hold buffers.
    global route slow: setup 0.418 ns (TNS 0.000), hold 0.315 ns (TNS 0.000)
    global route fast: setup 1.598 ns (TNS 0.000), hold 0.083 ns (TNS 0.000)

.. figure:: slice-08.png

   Routed slice: banks north and south, the descriptor table at the west end
   of the channel, logic and routing in the channel, pins on the east edge.

The detailed route converged in 17.5 minutes on four threads with no marker,
and no antenna was left. The slice's own final report and sign-off agree on
the worst paths::

    final slow: setup 0.140 ns (TNS 0.000), hold 0.288 ns (TNS 0.000)
    final fast: setup 1.613 ns (TNS 0.000), hold 0.020 ns (TNS 0.000)

Sign-off
--------

The first full run on this database failed only on the NW.b1 row of the
pending list, under which nothing failed any more. With the row removed, the
run repeated and passed, with `--record` writing runs/signoff.csv::

    PASS  drc          3 of 3 items passed, 921 s
    SIGNOFF PASS rld_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The check items that bound the figures:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - path or place
   * - setup, func, slow
     - +0.140 ns
     - `u_parser/beat_select[3]` to the clock gate of `g_bank[1]` write entry 2
   * - output setup, func, slow
     - +0.440 ns
     - `rel_data[26]`
   * - hold, both modes, fast
     - +0.025 ns
     - `dwell_rank[1]` to its pin register (input hold budget -0.2 ns)
   * - output hold, fast
     - +0.048 ns
     - to `scan_out[2]` (output hold budget -0.4 ns)
   * - slew, capacitance (slow)
     - 0.48 of 0.60 ns, 51 of 64 fF
     - table `A_DIN[20]`, table `A_DOUT[1]`
   * - port register skew (slow)
     - 0.216 of 0.5 ns
     - `dwell_share_q[0]`, 1.63 ns against a mean of 1.85 ns
   * - static drop
     - 0.062% `VDD`, 0.055% `VSS`
     - limit 1.5%
   * - DRC, LVS, antennas, router
     - 0, clean, 0, 0
     -

.. list-table:: Runs of the back end
   :header-rows: 1

   * - figure
     - slice-05
     - slice-07
     - slice-08
   * - setup, slow (ns)
     - +0.31
     - -0.035
     - +0.14
   * - hold, fast (ns)
     - +0.065
     - +0.016
     - +0.025 (sign-off)
   * - DRC markers
     - 56
     - not run
     - 0
   * - cell area (um2), utilization
     - 357,909, 52.2%
     - 367,558, 52.9%
     - 365,348, 52.7%
   * - power on the workload (mW)
     - 15.05
     - not run
     - 15.46

The views for the top (LEF and one Liberty file a corner) were written from
this database into build/flow/rld_slice/views/. Not judged here: flat timing
with the top, and whether the views' output pin capacitance (over 0.05 pF on
39 of the 86 outputs, up to 0.23 pF on `rel_data[11]`, which is the slice's
own wire to its far registers) is counted again at the top.

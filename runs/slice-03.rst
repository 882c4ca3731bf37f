slice-03: first routed slice
============================

The slice of run slice-02, with the clock tree of the current RTL, taken from
4_cts through global route, detailed route, fill, the final report and GDS on
four threads (flow/backend.mk, flow/rld_slice/backend.mk). Signals stay on
Metal2 to Metal5, with global-route adjustments of 0.65, 0.5 and 0.15.

Global route
------------

Before the detailed route we read the global route. It showed no overflow, at
20% of the resources (39% of Metal2 and Metal3 after the adjustments)::

    Metal2           90628         35327           38.98%             0 /  0 /  0
    Metal3          158399         62645           39.55%             0 /  0 /  0
    Total           741826        148935           20.08%             0 /  0 /  0

A diode (`sg13g2_antennanp`) was put beside the gate on each of the 110 slice
inputs (111 diodes, two on `clk_core`), since neither level sees the whole
wire of a net that crosses the slice edge. The flow's own SDC leaves `scan_en`
free, so its worst path before repair was a clock-gate enable from `scan_en`
(+0.045 ns). The repair hook took six capacitance violations, one setup
endpoint and 18 hold endpoints, then the antennas::

    global route before repair: setup 0.045 ns, hold -0.025 ns, 0 slew and 4 capacitance violations
    [INFO RSZ-0032] Inserted 18 hold buffers.
    [INFO GRT-0302] Inserted 8 jumpers for 8 nets.
    [INFO GRT-0015] Inserted 17 diodes.
    [INFO ANT-0002] Found 0 net violations.

In the functional mode the global route met setup by 0.44 ns and hold by
0.03 ns, so the detailed route went ahead. It converged in 11 minutes on four
threads with no marker left, and no antenna was found after it.

Results
-------

The routed slice met setup at the slow corner by 0.29 ns and missed hold at
the fast corner on five data inputs of the north bank (`g_bank[0]`), all
straight from their command registers::

    Startpoint: g_bank[0].u_bank/command_data[21]$_DFF_P_
    Endpoint: g_bank[0].u_bank/u_sram/u_macro
       0.164    0.766 ^ g_bank[0].u_bank/command_data[21]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.003    0.769 ^ g_bank[0].u_bank/u_sram/u_macro/A_DIN[21] (RM_IHPSG13_1P_512x64_c2_bm_bist)
       0.439    0.439   clock network delay (propagated)
       0.333    0.793   library hold time
               -0.024   slack (VIOLATED)

That figure was itself wrong. The final report writes one SPEF a corner, with
the nominal extraction scaled by 1.12 for the slow corner and 0.88 for the
fast one through `adjust_rc`. We took `adjust_rc` to scale the last adjusted
values, but it scales the extracted ones, so the fast file came out at
0.88/1.12 of nominal. With the fast file at 0.88 the miss is -0.014 ns
(TNS -0.047 ns). The hook now passes 0.88.

Three read data pins of the descriptor table (`A_DOUT[12]`, `[2]`, `[4]`)
drove 0.07 to 0.08 pF against their limit of 0.064 pF. The global-route
repair had seen them at the limit.

.. list-table:: Global route and routed slice
   :header-rows: 1

   * - figure
     - global route
     - routed, extracted
   * - WNS, TNS setup, slow (ns)
     - +0.44, 0
     - +0.29, 0
   * - hold, slow (ns)
     - +0.06
     - +0.01
   * - hold, fast (ns)
     - +0.03
     - -0.014 (TNS -0.047)
   * - capacitance violations
     - 0
     - 3
   * - overflow, router markers, antennas
     - 0, not run, 0
     - 0, 0, 0
   * - design area (um2), utilization
     - 699,188, 52%
     - 699,620, 52%

A second fault came from the shared build folder. While this run was in its
detailed route, flow.mk's `slice-grt` target, which runs the floorplan's own
global-route settings, wrote base/5_1_grt.odb again. The route had read its
database already, so the GDS holds the back end's global route, but the stamps
no longer described the files on disk. The back end now runs as a flow
variant of its own (`FLOW_VARIANT=backend`) from a copy of 4_cts.odb, and
this run's databases in base/ are superseded.

Not checked here: sign-off, DRC and LVS of the GDS, and the shift mode.

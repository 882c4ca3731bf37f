slice-02: outline for 52%, smaller clock buffers, early SRAM clock
===================================================================

The RTL had grown to 11,179 logic cells (3,430 flops, 85 clock gates). The
outline was derived again for 52% after global route (floorplan notes,
Outline): 1389.60 x 990.36 um, a channel of 600.12 um between the banks.
The tree uses `sg13g2_buf_2`, `_4` and `_8`, and each SRAM is clocked
0.7 ns ahead of the registers.

.. figure:: slice-02.png

   Slice after global route: banks north and south, the table at the west end
   of the channel, pins on the east edge.

The post-tree script moved the SRAM clocks as intended::

    sram clock: g_bank\[0\].u_bank/u_sram/u_macro from clknet_leaf_21_clk_core, about 1.10 ns against a register mean of 1.81 ns
    sram clock: g_bank\[1\].u_bank/u_sram/u_macro from clknet_leaf_1_clk_core, about 1.16 ns against a register mean of 1.81 ns
    sram clock: u_descriptors/u_sram/u_macro from clknet_leaf_21_clk_core, about 1.10 ns against a register mean of 1.81 ns

.. list-table:: slice-01 and slice-02 after global route
   :header-rows: 1

   * - figure
     - slice-01
     - slice-02
   * - clock cells, area (um2)
     - 1,444, 54,800
     - 1,366, 27,500
   * - hold buffers after the tree
     - 331
     - 69
   * - bank read slack (ns)
     - 1.05
     - 1.76, 1.90
   * - table read slack (ns)
     - 2.24
     - 2.86
   * - SRAM address hold at the fast corner (ns)
     - 0.05 to 0.27
     - 0.10 to 0.28
   * - utilization at placement, global route
     - 54.4%, 59.4%
     - 49.5%, 51.7%
   * - WNS, TNS (ns)
     - +0.72, 0
     - +0.44, 0

The worst path is now a clock-gate enable in the descriptor table, and its
cause is RTL: the parser's `beat_select` register fans out through four
buffers (1.8 ns) into the descriptor write enable, and the gate's own clock
arrives 0.73 ns before the flops' because the gates sit near the root::

    Startpoint: u_parser/beat_select[3]$_DFF_PN0_
    Endpoint: u_descriptors/g_entry[2].u_gate.u_gate (rising clock gating-check end-point clocked by clk_core)
         7    0.073    0.466    0.659    2.603 ^ u_parser/beat_select[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         7    0.058    0.375    0.503    3.106 ^ u_parser/place7868/X (sg13g2_buf_1)
         ...
         6    0.068    0.910    1.005    7.734 ^ u_parser/_4838_/Y (sg13g2_nor2_1)
                                1.213    9.893   clock network delay (propagated)
                                         0.438   slack (MET)

Not checked here: the shift mode's timing, and the flow's own view of
`scan_en` (free in the flow SDC), which leaves 29 clock-gate SCE endpoints a
few ps short after global route. Both modes hold `scan_en` by case analysis
at sign-off.

Run slice-02b is the same slice with the budgets of the floorplan notes (inputs
4.6 ns, outputs 5.6 ns, in place of 5.0 and 5.0): placed WNS +1.16 ns (a
release output port), and after global route +0.62 ns, hold +0.03 ns, no
overflow, 51.5% utilization.

Run slice-02c adds the minimum budgets from flat timing (inputs -0.2 ns,
outputs -0.4 ns) and the 6 ns test budget. Hold repair after the tree put 50
buffers in, and after global route setup is +0.37 ns on the same clock-gate
enable path, hold +0.01 ns, with no overflow at 52.2% utilization.

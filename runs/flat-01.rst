flat-01: first flat timing of both levels, slice budgets and clock figures
==========================================================================

We timed rld_top flat with its four slices, checked the slice port budgets in
every placed instance and measured both clock trees with::

    make sta-reports STA_TOP_STAGE=4_cts STA_SLICE_STAGE=6_final

The top is its database after the clock tree, with placement parasitics. The
slice is its routed database, extracted in our own run with the kit's nominal
rules and the via resistance of the technology LEF. In both, capacitance is
scaled by 1.12 for the slow corner and 0.88 for the fast one, as sign-off
does with the same rules. The top is not routed, so every figure below is an
estimate. No sign-off run of either level exists yet.

Constraints are the top's SDC of each mode. Its port budgets count from the
mean clock arrival of the top's own registers, as in the top's sign-off,
where each slice is an abstract. Flat, the 13,680 slice registers would
otherwise enter that mean and move the reference into a slice. We cut the
slices' clock inputs while the SDC measures the mean:

.. list-table:: Reference of the top's port budgets (func)
   :header-rows: 1

   * - reference register
     - hold slow (ns)
     - failing
     - hold fast (ns)
     - failing
   * - whole chip (inside `u_slice1`)
     - -0.086
     - 44
     - -0.082
     - 136
   * - top registers only
     - -0.011
     - 12
     - -0.082
     - 107

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
     - hold failing
   * - func
     - slow
     - -1.072
     - -2.810
     - -0.011
     - -0.104
     - 12
   * - func
     - fast
     - +2.682
     - 0
     - -0.082
     - -1.073
     - 107
   * - shift
     - slow
     - +6.221
     - 0
     - -0.011
     - -0.104
     - 12
   * - shift
     - fast
     - +7.784
     - 0
     - -0.082
     - -1.072
     - 107

No path across a slice pin fails setup. The worst into a slice is `scan_in`
to the first scan flop of `u_slice0` (+1.51 ns at slow), and the worst out
of one is `u_slice3` to `scan_out[3]` (+2.50 ns). Hold across the pins:

.. list-table:: Worst hold across the slice pins (ns, fast corner)
   :header-rows: 1

   * - instance
     - into the slice
     - out of the slice
     - inside the slice
   * - `u_slice0`
     - -0.017
     - +0.044
     - -0.025
   * - `u_slice1`
     - +0.026
     - +0.041
     - -0.025
   * - `u_slice2`
     - +0.011
     - +0.080
     - -0.025
   * - `u_slice3`
     - +0.058
     - +0.039
     - -0.025

Inside the slices the worst hold is the same as the slice alone on the same
parasitics (-0.011 ns at slow, -0.025 ns at fast, both at bank 0 `A_DIN`),
so the flat run adds nothing there. The slice's own run after global route
had +0.03 ns on nominal parasitics.

The failures at the top are its own and come from its unrepaired tree
stage. The setup miss is a clock gate that repair cloned far from its
enable::

    2    0.348    3.220    2.829   11.017 v u_beam_counters/_14717_/Y (sg13g2_nand2_1)
                  3.410    0.633   11.650 v clone_1_u_beam_counters/g_beam[31].u_count_gate.u_gate/GATE (sg13g2_slgcp_1)
                                   -1.072   slack (VIOLATED)

The worst hold at fast (-0.082 ns, `g_fifo[3]` entry scan input) is launched
by the FIFO's `ready` register, which also drives `u_slice3/rel_ready`. The
slice view gives that pin 0.130 pF, the routed slice 0.076 pF, so with the
view the same path has +0.025 ns and the top's hold repair does not see it.
The views were written from the slice's clock-tree database with placement
parasitics, and should be written again from the routed slice.

Moving the slice from its global-route estimate to the routed database
changed the crossing hold most. Both runs used the earlier top database:

.. list-table:: Flat hold at the fast corner (func)
   :header-rows: 1

   * - slice database
     - hold WNS (ns)
     - failing
   * - 5_1_grt, global-route estimate
     - -0.132
     - 174
   * - 6_final, extracted
     - -0.046
     - 103

Slice budgets
-------------

.. list-table:: Worst margin against the slice SDC's budgets (ns)
   :header-rows: 1

   * - instance
     - margin
     - pin
     - check
   * - `u_slice0`
     - -0.685
     - `scan_in[3]`
     - setup, slow
   * - `u_slice1`
     - -0.367
     - `rel_data[49]`
     - hold, slow
   * - `u_slice2`
     - -0.024
     - `ev_hdr_err`
     - hold, slow
   * - `u_slice3`
     - -0.308
     - `rel_data[17]`
     - hold, slow

Every data input meets its 4.6 ns maximum with 3.0 ns or more, and every
output its 5.6 ns with 2.5 ns or more. Three things miss:

- `scan_in` of `u_slice0` comes straight from the south pins, whose input
  delay is 4.0 ns, and the wire and buffers to the slice add about 1.1 ns.
  The 4.6 ns budget cannot hold unless the top registers the scan inputs or
  the test ports get a budget of their own.
- The minimum output budget of 0 ns is not what the top needs. At slow the
  slice registers' mean clock arrives 0.17 to 0.29 ns before the top's
  (3.44 to 3.56 ns against 3.73 ns), so the crossbar FIFO registers hold
  their data up to 0.37 ns past that point. Flat hold on these paths still
  passes (+0.04 ns), because the slice's output paths are longer than the
  budget promises.
- Inputs of `u_slice0` and `u_slice2` miss their 0 ns minimum by up to
  0.05 ns at fast. Flat, `u_slice0` misses hold on the same paths by
  0.017 ns.

scan_en and test_mode are held by case analysis in both modes and are not
timed.

Clock figures
-------------

.. list-table:: Clock arrival of the sinks, midway between early and late (ns)
   :header-rows: 1

   * - level, corner
     - sinks
     - min
     - mean
     - max
     - spread
   * - slice, slow
     - 3,420 registers
     - 1.572
     - 1.759
     - 1.928
     - 0.356
   * - slice, slow
     - 3 SRAM clock pins
     - 1.000
     - 1.068
     - 1.106
     - 0.106
   * - slice, fast
     - 3,420 registers
     - 0.642
     - 0.719
     - 0.776
     - 0.134
   * - slice, fast
     - 3 SRAM clock pins
     - 0.405
     - 0.426
     - 0.440
     - 0.035
   * - top, slow
     - 6,702 registers
     - 3.393
     - 3.729
     - 4.113
     - 0.721
   * - top, slow
     - 2 SRAM clock pins
     - 2.839
     - 2.855
     - 2.872
     - 0.033
   * - top, slow
     - 4 slice clock pins
     - 1.806
     - 1.852
     - 1.898
     - 0.093
   * - top, slow
     - 95 `pclk` registers
     - 0.744
     - 0.792
     - 0.848
     - 0.104
   * - top, fast
     - 6,702 registers
     - 1.496
     - 1.641
     - 1.814
     - 0.318
   * - top, fast
     - 4 slice clock pins
     - 0.876
     - 0.908
     - 0.935
     - 0.059

The SRAMs lead the registers by 0.69 ns in the slice and 0.87 ns at the
top at slow, as intended. The slice clock pins lead the top's registers by
1.88 ns at slow and 0.73 ns at fast, while the slice's own insertion is
1.76 and 0.72 ns, so flat the slice registers run 0.17 to 0.29 ns early at
slow and within 0.08 ns of the top at fast.

Other findings
--------------

- Moving the SRAM clock pins after the tree leaves the delay chains that the
  tree builder had built for them driving nothing: 15 delay buffers in the
  slice (after `clknet_leaf_21_clk_core` and in `g_bank[1]`) and 15 at the
  top (`u_plan_store.u_plan_a`, `u_plan_b`).
- Some release outputs leave the slice through long wires inside it
  (`rel_data[7]` 0.27 pF, `rel_tag[2]` 0.22 pF), so their port buffers do not
  sit at the pins.
- The `clk_core` pin drives the root of the slices' branch over a long wire
  (0.18 pF on the net). At fast its input sees the edge 0.25 ns after the
  pin, against 0.12 ns at the root of the registers' branch.

Not checked
-----------

- The top is unrouted, and neither level has a sign-off run. Flat timing
  reads signoff's outputs (`STA_STAGE=signoff`) once they exist.
- The typical corner, and coupling, which is grounded in every SPEF.
- Budget figures are taken at the slice's port buffers. Where a buffer sits
  far inside the slice (the long release outputs above), setup margins are
  short of the real ones and hold margins beyond them by the delay of that
  wire.

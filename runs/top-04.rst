top-04: plans at the ends of the strip
======================================

The plans moved to the two ends of the strip, upright, A 60 um from the north
edge and B 80 um from the south edge, and the top placed at a target density
of 0.50. The feed registers came out within 90 um of their pins and the
farthest crossbar FIFO register 613 um from its slice. Placed timing was
+0.47 ns: a beam counter's 32-bit four-way add, all RTL::

    Startpoint: u_beam_counters/g_beam[29].value[0]$_DFF_PN0_
    Endpoint: u_beam_counters/g_beam[29].value[31]$_DFF_PN0_
                                         0.468   slack (MET)

Global route trials on that placement, at ten iterations:

.. list-table::
   :header-rows: 1

   * - adjustments (Metal2, Metal3, Metal4 to TopMetal1)
     - overflow
     - where
   * - 0.65, 0.5, 0.15
     - 5,720
     - junction of the strip and the east band, horizontal
   * - 0.5, 0.3, 0.15
     - 1,549
     - the same, Metal3 748 and Metal5 574

The overflow sat at x 1800 to 2100 um, where the band meets the strip, on the
event and beam counters' own nets. The next run placed at 0.45 with the second
set of adjustments. Its global route was stopped after its first round of
iterations, with 16,099 of overflow in the fifth iteration, now mostly
vertical at the south end of the strip (x 1500 to 1700 um, y 0 to 300 um).
Plan B, upright, blocked Metal1 to Metal4 over 417 of the strip's 478 um
there, and the nets of the 100 south pins and the register block had two
columns of 31 um to pass it.

The tree also showed a clock gate cloned by timing repair::

    Endpoint: clone_1_u_beam_counters/g_beam[31].u_count_gate.u_gate
              (rising clock gating-check end-point clocked by clk_core)
         2    0.309    2.862    2.522   10.210 v u_beam_counters/_14717_/Y (sg13g2_nand2_1)
                                        -0.230   slack (VIOLATED)

The gate's enable comes from the register block's `counter_index` in the south
of the strip, and the gate's clock arrives 1.04 ns before its launching
register's, since the gates sit near the root. Fixes: the plans stand turned
(R90) in the middle of the strip's ends, blocking 191 um of it, and timing
repair no longer clones gates (`SKIP_GATE_CLONING`).

top-16: scan chains, leaf split and slices in the release 1.2 tree balance
============================================================================

Run top-15 left the release 1.2 top (variant top12) at a span of 0.452 ns
on the placed tree, with the global-route hook's leaf split spreading it to
0.510 ns and 1,260 hold buffers at global route. This run changed three
things and judged each on the placed tree, slow corner, placement
parasitics, at three and four threads beside the release 1.0 build. The
balance step was run alone on the tree builder's database, saved before
the step (about four minutes a try), from a release 1.2 placement whose
chains are release 1.1's.

Scan chains
-----------

Sign-off's frozen check compares the top's logic with release 1.1's top,
and a top placed again is stitched again by location. The check was seen
to fail on one pair of rewired scan inputs, on a scratch copy of the
slice's global-route database with `keep = ["logic"]`::

    FAIL  frozen       0 of 1 items passed, 14 s
            fail logic: 2 changes: g_bank[0].u_bank.count[1] (its cell or an input differs), u_descriptors.g_row[21].bits[6] (its cell or an input differs)

So release 1.2 copies each chain, flop by flop, from release 1.0's placed
top (flow/rld_top/scan_keep.tcl, in place of the stitch), and a reorder of
the chains by clock leaf after the tree, the usual cure for the hold
buffers on scan inputs, is not open to this release::

    scan: 7239 scan inputs copied from the start database

Balance attempts
----------------

Before the step the registers span 0.744 ns (0.766 ns with the leaf split
at the tree). A first version of the step skipped every leaf buffer through
a fault of its own (a loop's `continue` became a `return`) and is left out.

.. list-table::
   :header-rows: 1

   * - attempt
     - change against run top-15's step
     - span after pass 1, pass 2 (ns)
   * - b2
     - leaves below each gate balanced inside the gate's subtree
     - 0.969, 0.913
   * - b1
     - as b2, with the leaf split ahead of the step
     - 0.969, 1.160
   * - b3
     - none (run top-15's step on this placement)
     - 0.370, 0.408
   * - b4
     - leaf split ahead of the step, each group's buffer beside the leaf buffer
     - 0.391, 0.483
   * - c00
     - as b4, one pass, slices' clock pins balanced with the branches
     - 0.486
   * - c006
     - as c00, target 0.06 ns later
     - 0.365
   * - c012
     - as c00, target 0.12 ns later (753 delay buffers)
     - 0.417
   * - e006
     - as c006, a late branch may move past the target and take delay buffers
     - 0.521, 0.497
   * - f0
     - as c006, one moved branch a net in each pass
     - 0.571, 0.491
   * - g2, g3
     - as c006, delay cells sg13g2_buf_2, sg13g2_dlygate4sd1_1
     - 0.405, 0.610

A second pass spreads the first pass's result in every form, as in run
top-15, so the step runs once. Moves inside a gate's subtree load the gate
(a `sg13g2_slgcp_1` driving up to eight long nets) and made every gated
register later. A move that overshoots and takes delay buffers, and several
moves onto one net, both read well at the pass's timing and late once timed
again, since each pass times the tree only at its end.

The kept step (c006, committed as 4d95c12): long leaves split beside their
buffer ahead of the step (64 leaves), one pass, the slices' clock pins
balanced as branches whose registers stand 1.85 ns behind the pin, and a
target 0.06 ns after the slices' mean::

    tree leaves: 64 leaves over 300 um split, 64 beside their buffer, 0 behind it
    tree balance: slice clock pins 1.818437 1.913486 2.050220 1.944461 ns, register target 3.842 ns
    tree balance before: 7144 registers from 3.453 to 4.218 ns, mean 3.843, span 0.766
    tree balance pass 1: 70 branches moved up, 1 on copied drivers, 334 delayed, 5 buffers without load removed, 364 delay buffers in all
    tree balance pass 1: 7144 registers from 3.701 to 4.066 ns, mean 3.854, span 0.365

    TREE clk_core gated registers 3966 min 3.701 mean 3.887 max 4.066 span 0.365
    TREE clk_core ungated registers 3178 min 3.751 mean 3.812 max 4.024 span 0.273
    TREE slice u_slice0 clock pin 2.008

Slice 0's pin took one delay buffer (1.818 to 2.008 ns), and the four
slices' registers then stand at 3.76 to 3.90 ns, inside the top's window.
Nine branches stay late, with every net of their path at the fanout limit;
the late tail above 3.95 ns is gated (FIFO entries, event and beam
counters). The tree holds 2,141 `sg13g2_buf_8`, 159 of them the builder's
latency buffers, and 364 `sg13g2_buf_4` delay buffers, against 2,425 and
474 dummy loads in release 1.0.

Hold before repair
------------------

The step ends with a hold summary by pin kind (flow/scripts/hold_summary.tcl),
worst of both corners, before the SRAMs' early clock and the repair::

    hold: kind, pins, timed, worst slack, pins below 0.0, 0.03, 0.05, 0.10, 0.15 ns
    hold: SCD     7239   7239   -0.131  142  258  321  566  1791
    hold: D       7239   7179   -0.096  35  46  57  158  303

A margin of 0.03 ns after the tree would repair 304 inputs, one of 0.10 ns
724. Release 1.2 repairs hold with no margin after the tree, 0.02 ns at
global route and 0.04 ns in the ECO rounds (flow/rld_top/release12.mk and
release12_backend.mk). Of the 1,790 scan inputs below 0.15 ns, 1,015 are
clocked within 0.05 ns after their launching flop, and the rest from 0.15
ns before it to 0.25 ns after it.

Not checked here: routed and extracted spans, the clock slew of the split
leaves, and the hold buffers that the repair inserts, which the top12 run
gives.

top-17: the release 1.2 top through global route, and its grid
==================================================================

The top12 variant as committed at 0bce833 (flow/release12.mk), from this
build's release 1.0 floorplan with release 1.1's slice views, at eight
threads: `make top12-groute`, then `make top12-groute-timing`. Release 1.0
was built again beside it from the same commits, and its figures here are
that build's.

Tree and hold
-------------

The placement at eight threads differs from the one that the balance was
judged on at four (run top-16), and the same step leaves a wider span on it::

    tree leaves: 64 leaves over 300 um split, 63 beside their buffer, 1 behind it
    tree balance: slice clock pins 1.971406 1.867875 1.927064 1.919402 ns, register target 3.831 ns
    tree balance before: 7144 registers from 3.468 to 4.226 ns, mean 3.851, span 0.758
    tree balance pass 1: 62 branches moved up, 4 on copied drivers, 341 delayed, 5 buffers without load removed, 417 delay buffers in all
    tree balance pass 1: 7144 registers from 3.620 to 4.105 ns, mean 3.853, span 0.486
    [INFO RSZ-0046] Found 325 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 322 hold buffers.

The span is 0.485 ns at the slow corner and 0.336 ns at the fast one, where
the gated registers stand 0.103 ns behind the ungated ones (0.074 ns at the
slow corner). The step balances at the slow corner, and a branch behind
long wires loses less of its delay at the fast corner than one behind delay
buffers, so gated branches that land on target at the slow corner are late
at the fast one. The worst scan input before the repair shows it: a FIFO's
count register, on the ungated tree, feeds the next flop of its chain, an
entry register behind its entry gate::

    clock network delay (propagated)   1.587   g_fifo[2].u_fifo/count[0]$_DFF_PN0_/CLK
    clock network delay (propagated)   2.012   g_fifo[2].u_fifo/g_entry[6].entry[55]$_DFF_P_/CLK
    slack (VIOLATED)                  -0.194   (fast corner, placement parasitics)

The same step run at the fast corner alone on this tree (the saved
builder's database, the slices' latency 0.84 ns, 0.075 ns a delay buffer,
a tolerance of 0.015 ns) took the fast span from 0.427 to 0.272 ns and the
scan inputs below zero before repair from 262 to 64, but with 1,505 delay
buffers against 417, since nearly every branch was early against its
target. It was not kept; a balance that weighs both corners is the next
step for the hold buffers.

Two tries at the tree's own power on this placement, judged on the saved
builder's database with the flow's activity at the slow corner: each
`sg13g2_buf_8` of the tree that drives two loads or fewer swapped to
`sg13g2_buf_4` after the balance (538 cells) took the clock's power from
15.6 to 14.2 mW and spread the registers to 1.002 ns; a tree built with
`sg13g2_buf_2` and `sg13g2_buf_4` only (the builder then characterizes with
`sg13g2_buf_4`) arrives 0.6 ns later and spans 1.167 ns before the step and
0.793 ns after it. Neither was kept.

Global route
------------

.. list-table::
   :header-rows: 1

   * - at global route
     - release 1.0
     - top12
   * - functional setup (slow), hold (fast)
     - +0.263 ns, +0.076 ns (run top-15)
     - +0.483 ns, +0.020 ns
   * - overflow, use
     - 0, 27.74%
     - 0, 28.10%
   * - tree cells
     - 2,739 `sg13g2_buf_8`, 474 inverters
     - 2,324 `sg13g2_buf_8`, 417 `sg13g2_buf_4`
   * - hold buffers (instances)
     - 889
     - 533 (462 on scan inputs, 16 on data inputs, 55 into logic)
   * - diodes
     - 7,400
     - 1,022 (254 at the inputs, 768 at the slice edges)

The global-route hook split seven more leaves, five of them lines of the
tree builder's latency buffers that it reads as long (13 buffers). Hold
repair found 228 endpoints at a margin of 0.02 ns, against 671 at 0.10 ns
in release 1.0.

Metal5 and the drop
-------------------

`make layer-use` (scripts/layer_use.py) counts each layer's global-route
guides in the top's own region, where the four slices leave the band's two
halves and the strip::

    layer use: region, layer, area um2, pitch um, signal use %, grid share %
    layer use: band west Metal3        309909  0.42   67.9    0.0
    layer use: band west Metal5        309909  0.42   40.4    3.9
    layer use: strip     Metal5       1191077  0.42    6.3    3.6
    layer use: band east Metal5        309909  0.42   15.3    3.9

Release 1.0's global route, with no straps, reads 40.7%, 7.3% and 15.8% of
Metal5 in the same regions. Across the band in rows of 7.56 um, the rows
that hold a strap read 9 to 15% of signal use, and the busiest row 61.7%
(62.8% without straps, a row that no strap takes).

`make ir-report` gives the flow's static drop on the placed top, with the
flow's default activity at the slow corner (1.08 V), first as placed and then
with the top's 79 Metal5 straps and their 578 vias taken off
(IR_WITHOUT_STRAPS=1)::

    ir: 79 Metal5 straps and 578 vias taken off
    Net VDD  Worstcase IR drop: 1.17e-02 V  Percentage drop: 1.08 %    (both)
    Net VSS  Worstcase IR drop: 1.25e-02 V  Percentage drop: 1.16 %    (both)

The worst lies in the strip, among the crossbar's port arbiters on VDD and
at the strip's south end on VSS. On run top-16's placement at four threads
the same comparison read 1.91% and 1.90% on VDD, the worst beside slice 2's
feed registers. The straps join only TopMetal1 and do not lower the drop,
so the pitch stays at the TopMetal1 pitch (doc/floorplan.rst, Power grid).
The figures are estimates with the flow's activity, and sign-off's drop on
the workload is the measure.

Detailed route
--------------

`make top12_eco2-gds` started the detailed route at 00:17 beside release
1.0's ECO rounds. The markers fell to 7 by the 16th iteration and stayed
there for ten iterations of about five minutes each::

    Number of violations = 33998, 13621, 12681, 1271, 366, 213, 141, 84, 56, 56,
                           33, 30, 30, 13, 13, 13, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7

All seven lie in one 21 x 5 um window of Metal2 (x 1489.8 to 1510.2 um,
y 780.6 to 784.6 um) at the clock gates of FIFO 1's entries, between the
gated clocks' root nets and three signal nets (5_route_drc.rpt-25.rpt)::

    violation type: Short
        srcs: net:head_data\[140\] net:clknet_0_g_fifo\[1\].u_fifo\/g_entry\[6\].u_entry_gate.gated_clk
        bbox = (1510.0550, 780.6350) - (1510.1600, 782.1400) on Layer Metal2
    violation type: Metal Spacing
        srcs: net:u_beam_counters/net8371 net:clknet_0_g_fifo\[1\].u_fifo\/g_entry\[7\].u_entry_gate.gated_clk

The eight entries' gated root nets carry the tree builder's own non-default
rule (CTS_NDR_116 to 123), seven of them with 16 loads, and five buffers of
those subtrees stand within 15 um of the window. The run was stopped at 01:45 in
its 26th iteration, with no database written. Not yet tried: the tree
without the builder's non-default rules (`-apply_ndr none`), or those rules
taken off the gated roots, and a spread placement of the balance step's
delay buffers, which it places at the branch's pin.

top-15: the top's clock tree for release 1.2, judged after the tree
====================================================================

Release 1.1's top (the release 1.0 layout) clocks its 7,144 `clk_core`
registers from 3.596 to 4.374 ns at the slow corner (record checks-07), and
its hold repair inserted 666 buffers to mend what that spread leaves. This
run looked for the cause on the placed release 1.0 top, and tried each idea
at the clock tree, on release 1.0's placement, at four threads. Every figure
below is the slow corner with placement parasitics, from the tree report
(flow/scripts/tree_report.tcl), which lists each branch of the tree by its
clock gate with its buffer levels, arrivals and the gate's distance to its
sinks.

Cause
-----

The tree builder splits `clk_core` into a tree for its "macros" and one for
its registers, and the 130 clock gates land among the macros with the four
slices and two plans::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 136 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 3178 sinks.
    [INFO CTS-0033] Balancing latency for clock clk_core
    [INFO CTS-0036]  inserted 218 delay buffers
    [INFO CTS-0204] A clustering solution was found from clustering size of 4 and clustering diameter of 2779.

The gates are then balanced against the register tree by the builder's own
delay estimate, with 218 delay buffers, and the gate clusters span up to
2.8 mm. Read with the placed parasitics, the gates' own clock pins arrive
between 3.29 and 4.17 ns, with 20 to 29 buffer levels above them and two to
four below. The gated registers stand 0.24 ns behind the ungated ones in the
mean, and the register tree itself spreads by 0.45 ns: a map of each branch's
mean against the slices' register arrival shows the west half of the band
0.13 to 0.15 ns late and the east half 0.14 to 0.15 ns early, the strip
within 0.06 ns. The tree also holds 474 dummy-load inverters and buffers
every 100 um::

    before (release 1.0 settings): registers 3.798 to 4.458 ns, span 0.660
      gated 0.647, ungated 0.450; 2,425 sg13g2_buf_8, 474 inverters

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - span (ns)
     - gated, ungated (ns)
     - tree cells
   * - base
     - release 1.0's settings
     - 0.660
     - 0.647, 0.450
     - 2,425 buf_8, 474 inverters
   * - B
     - buffers every 200 um, no dummy loads
     - 0.663
     - 0.654, 0.465
     - 2,036 buf_8
   * - C
     - B, gates clustered by four within 150 um
     - 0.821
     - 0.821, 0.465
     - 2,045 buf_8
   * - D, E
     - B, every branch moved onto the tree net nearest its target within
       150 um (E: then 450 um), three passes
     - 0.738, 0.627
     - 0.36, 0.74 and 0.63
     - about 2,000 buf_8, 130 buf_4
   * - F
     - B, moves from the root down, three passes
     - 4.683
     - diverged
     -
   * - H
     - B, late branches move up their own path, early ones get delay
       buffers, one pass
     - 0.476
     - 0.285, 0.476
     - 2,032 buf_8, 339 buf_4
   * - J
     - H with the delay buffer counted at 0.16 ns, as measured
     - 0.459
     - 0.366, 0.459
     - 2,032 buf_8, 251 buf_4
   * - L
     - J, registers that share a net with tree buffers get a leaf buffer of
       their own when early; a second pass adds delay only
     - 0.326
     - 0.308, 0.311
     - 2,032 buf_8, 297 buf_4

Buffers every 200 um and no dummy loads took 0.36 ns off the insertion delay
and 16% of the tree's buffers, and changed nothing in the spread (B).
Clustering the gates more tightly made it worse (C). Moving every branch onto
any nearby net changes the load of the nets it leaves and joins, so each
pass spread what the one before had gathered (D, E), and moves from the root
down diverged (F). A late branch that moves up its own path cannot form a
loop and adds no cell, and an early one that takes delay buffers loads its
net as before (H). H counted a delay buffer at 0.12 ns, and two of them
made some early branches late: measured, one adds 0.14 to 0.18 ns (J). The
earliest registers left in J sat on trunk nets beside tree buffers, at the
net's own arrival (L). The step is flow/rld_top/clock_tree.tcl, before the
flow's SRAM clock and repair hook.

Left in L: three leaves at the west edge of the band stay 0.23 ns late, since
every net on their path to the root has its eight loads, and ten branches
report that no net on their path comes nearer.

Release 1.2's placement
-----------------------

`make top12-cts` runs the same settings and step on the top12 variant, with
release 1.2's grid and its own placement on the slice of release 1.1::

    tree balance before: 7144 registers from 3.510 to 4.226 ns, mean 3.854, span 0.716
    tree balance pass 1: 77 branches moved up, 301 delayed, 5 buffers without load removed, 319 delay buffers in all
    tree balance pass 1: 7144 registers from 3.711 to 4.155 ns, mean 3.853, span 0.444
    tree balance pass 2: 0 branches moved up, 7 delayed, 0 buffers without load removed, 326 delay buffers in all

The early side closes, and the late side stays: 12 branches report that
no net on their path to the root with a free load comes nearer, the worst 0.118 ns
late. A branch there needs a net of its own at an earlier point of the tree,
for example a copy of the full buffer on its path, which the step does not
yet make.

Global route of the top12 variant
---------------------------------

`make top12-groute` and `make top12-groute-timing`, eight threads, on the
tree above (release 1.0's global route of run top-14 beside it)::

    global route slow: setup 0.495 ns (TNS 0.000), hold 0.134 ns (TNS 0.000)
    global route fast: setup 2.792 ns (TNS 0.000), hold 0.065 ns (TNS 0.000)

.. list-table::
   :header-rows: 1

   * - figure at global route
     - release 1.0, built again here (as top-14)
     - top12
   * - functional setup (slow), hold (fast)
     - +0.263 ns, +0.076 ns
     - +0.495 ns, +0.065 ns
   * - overflow
     - 0
     - 0
   * - Metal5 capacity, use
     - 577,392, 13.4%
     - 556,157, 14.4% (the straps take 3.7%)
   * - diodes
     - 7,400 (6,375 beside long nets)
     - 1,022 (254 at the inputs, 768 at the slice edges)
   * - tree cells (buffers)
     - 3,042
     - 2,619
   * - hold buffers (instances named hold, `sg13g2_dlygate4sd3_1`)
     - 966
     - 1,260
   * - span of the top's registers on the placed tree (ns)
     - 0.660 after the tree
     - 0.444 after the tree, 0.510 after the leaf split

The flow's own messages count fewer hold buffers than the database holds
(release 1.0: 313 after the tree and 653 at global route, where 966 stand):
the figures here count instances. By the pin that each hold buffer drives,
top12 has 907 on scan inputs (SCD), 297 into logic, 61 on data inputs and 2
on SRAM inputs (release 1.0: 453, 475, 26 and 5).

Two faults of the variant show here. The top's global-route hook splits
long clock leaves (73 leaves, 147 buffers) after the balance step, so their
registers take one more buffer and the gated branches end 0.16 ns behind the
ungated ones again: the split has to come before the balance. And the hold
buffers grew, most of them on scan inputs between chain neighbours on
different branches, with the repair's margins (0.03 ns after the tree,
0.10 ns at global route) unchanged from release 1.0. No detailed route was
started.

Attempt N moved the leaf split ahead of the balance step, on the top12
placement after the tree: 67 leaves split with 134 buffers, then the
balance took the span from 0.739 to 0.527 ns, against 0.444 ns without the
split. The split buffers' branches join the late side, which moves only
where a net on the path has a free load, and the gated registers ended
0.12 ns behind the ungated ones. The change was not kept. Either fault needs
a net of its own, at an earlier point of the tree, for a late branch whose
path is full.

Attempts O and P, on the top12 placement: a late branch whose path is full
takes a copy of the full net's driver, fed from that driver's input net (O:
one such branch in the first pass, span unchanged at 0.444 ns), and the
second pass also moves branches late by more than 0.09 ns (P: 24 moved up,
7 on copied drivers, span 0.452 ns). P brings the ungated registers to
0.290 ns, and what is left lies inside the gated branches: a gate is one
branch to the step, and the registers below one gate spread by up to
0.35 ns (72 sinks of a FIFO entry gate), while the gated registers' mean
stands 0.10 ns behind the ungated one. The step keeps P's rules; the leaves
below the gates are the next to balance.

Not done
--------

No routed or flat figure exists yet: the span that the own check holds
(0.40 ns) is read flat on the routed databases.

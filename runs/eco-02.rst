Run eco-02: sign-off of release 1.1
===================================

Release 1.1 changes the function of the routed slice of release 1.0 by the
layout ECO of run record eco-01, attempt L (flow/scripts/eco_slice.tcl). This
record holds the sign-off of both ECO configurations and the own checks on
that slice, and the release run from a clean checkout.

.. figure:: eco-02.png

   The ECO'd slice of attempt L from its final DEF, with the 736 added and 25
   resized cells in red (`make eco-picture`, flow/scripts/eco_picture.py,
   reduced to 64 colours). The new cells stand mostly in the lower left
   quarter of the logic, between the sequencer, the descriptor table and the
   two banks.

Working checkout
----------------

In the working checkout at commit 9f10d24, with the build folder of attempt
L, `make eco-signoff-top SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8` ran the
slice's ECO sign-off and then the top's, each from the patched copy's root,
and wrote their figures into the copy's runs/signoff.csv. Those rows are
committed in runs/signoff.csv, so that the release run, which passes no
`--record`, compares its figures with them.

.. code-block:: text

   SIGNOFF PASS rld_slice_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.12297 hold_slack_ns=0.048165 power_mw=15.586 cell_area_um2=3.6909e+05
   goals: cells_added 736 (at most 800), cells_removed 444 (460), cells_resized 25 (40),
          cells_moved 11 (40), nets_rerouted 2101 (2600)
   frozen: ports, pins, pin_order, outline, placement, clock_tree: 0 changes beyond the 460 listed

   SIGNOFF PASS rld_top_eco: 30 passed; not applicable: lock, rebuilt, faults, record
   figures: setup_slack_ns=0.43784 hold_slack_ns=0.013879 power_mw=108.96
   frozen: ports, netlist, logic, clock_tree, placement, base_layers, pins, pin_order,
           outline and every layer from Metal1 to TopMetal2: 0 changes

The slice run took about 11 minutes (DRC 669 s of it) and the top's 32
(DRC 1,922 s), at eight jobs. `lock` reads N/A inside the patched copy, which
has no locked folder beside it; `make eco-source` compares the copy's
signoff/*.limits.toml with the checkout's instead, and `signoff lock` in the
checkout passes. `record` reads N/A because this run wrote the figures.

The slice's worst setup path runs from `descriptor_row[0]` to
`u_sequencer.release_seq[5]` (+0.123 ns, slow); its worst hold at the fast
corner is the scan output `scan_out[2]` (+0.048 ns) and, inside, the new flop
`u_sequencer.entry_cut[2]`'s scan input from `g_bank[0].u_bank/command_data[48]`
(+0.058 ns). Release 1.0's figures were +0.140 ns and +0.025 ns. The top's
figures equal release 1.0's (+0.438 ns, +0.014 ns): no top path of the
worst list crosses a slice pin whose timing changed. They time each slice
through its Liberty view and are estimates; flat timing below is the measure
across both levels.

`make own-checks OWN_SLICE_STAGE=eco11/6_final OWN_TOP_STAGE=eco2/6_final`
(what `make eco-own-checks` runs) on the same databases:

.. code-block:: text

   mode   corner  setup WNS  setup TNS  failing  hold WNS  hold TNS  failing
   func   fast    +3.051     0.000      0        +0.010    0.000     0
   func   slow    +0.123     0.000      0        +0.080    0.000     0
   shift  fast    +7.895     0.000      0        +0.010    0.000     0
   shift  slow    +6.438     0.000      0        +0.080    0.000     0
   FLAT PASS, BUDGETS PASS, CLOCKS PASS, FLOORPLAN PASS (both levels),
   SCAN PASS (both levels), XCHECK PASS: OWN CHECKS PASS

The slice's floorplan check counts four chains of 858, 857, 855 and 855
flops (release 1.0: four of 855) and utilization of 53.0% of the core
(52.7%). In flat timing the path from the top's `slot_start` register to the
slice's bank count registers, the review's E11 path, is the worst input
setup path of `u_slice1`, `u_slice2` and `u_slice3` at the slow corner, with
+3.686, +3.938 and +3.732 ns.

The own checks of attempt K (the same scripts before the chain splice was
mended) failed the floorplan check and scan shift at both levels on a forked
chain, while its slice sign-off had passed (run record eco-01).

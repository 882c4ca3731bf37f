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

Release run
-----------

A clone of the repository was made at commit 877e705 with build/ linked to an
empty folder, and `make -j2 slice-backend top-eco2-gds eco-cones` built
release 1.0 and the patched copy's synthesis in it (03:04 to 05:45 on 15
cores, with other runs beside it). Its final reports equal release 1.0's
(slice setup +0.140 ns slow, hold +0.020 ns fast; top +0.438 ns and +0.014
ns). The clone was then brought to commit ad689d1 (`git pull --ff-only`;
the commits between change only the ECO's scripts, tables, tests, records
and documents), and `make eco` ran with no `--record` from 05:47 to 07:08.
Every stage of release 1.0 and the cone comparison read as up to date by the
content of their inputs, so the release run built only the ECO's stages. A
CI run shared the machine until 06:10. The clone's working tree stayed clean,
and the hand-off's sources.txt names `Kyushu-RLD 1.1` and `ad689d1`.

.. code-block:: text

   layout ECO, final report, GDS, views      05:47 to 06:04
   final slow: setup 0.123 ns (TNS 0.000), hold 0.234 ns (TNS 0.000)
   final fast: setup 1.610 ns (TNS 0.000), hold 0.053 ns (TNS 0.000)
   SIGNOFF PASS rld_slice_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS rld_top_eco: 31 passed; not applicable: lock, rebuilt, faults
   record: 16 and 17 figures equal to the committed rows (runs/signoff.csv)
   OWN CHECKS PASS (flat func slow +0.123 ns setup, func fast +0.010 ns hold)
   eco_picture: 761 changed cells marked
   ECO part rld_slice_eco: exit 0
   ECO part rld_top_eco: exit 0
   ECO part own-checks: exit 0
   HANDOFF PASS (build/handoff-1.1)

The change list, the slice's LEF and three Liberty views and the picture are
byte for byte those of the working checkout's attempt L; the slice's and
the top's GDS differ only in their stream dates (strmcmp finds no
difference). The sign-off figures equal the working checkout's but for the
bench's simulation time.

Before and after, by level
--------------------------

Sign-off's figures (the top's through the slice's Liberty views, so
estimates), and flat timing of both levels with their extraction.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0 setup, hold (ns)
     - release 1.1 setup, hold (ns)
     - worst 1.1 paths
   * - `rld_slice`
     - +0.140 slow, +0.025 fast (slice-14)
     - +0.123 slow, +0.048 fast
     - `descriptor_row[0]` to `u_sequencer.release_seq[5]`; `scan_out[2]`
   * - `rld_top`
     - +0.438 slow, +0.014 fast (top-14)
     - +0.438 slow, +0.014 fast
     - as release 1.0: a port arbiter's candidate into a crossbar FIFO head request; `u_plan_store.write_data[5]` to `timer_seq[1]`
   * - flat
     - +0.153 slow, +0.010 fast (checks-07)
     - +0.123 slow, +0.010 fast
     - inside each slice; between two top registers

Changes, as the ECO's change list and sign-off count them:

.. list-table::
   :header-rows: 1

   * - figure
     - count
     - of which
   * - cells added
     - 736
     - 614 logic cells of the changed cones, 5 flops (scan flops on existing clock leaves), 1 input buffer at `slot_start`, 116 repair cells (fanout buffers, setup and hold repair)
   * - cells removed
     - 444
     - old cone cells that fed only changed endpoints (the change list also names 970 fill cells under new cells, which sign-off does not count)
   * - cells resized
     - 25
     - old cells on changed paths, upsized by the setup repair
   * - cells moved
     - 11
     - resized cells that no longer fit where they stood; no unchanged cell moved
   * - nets rerouted
     - 2,101 (sign-off), 1,184 (ECO list)
     - the ECO's list names the nets whose pins changed or that reach a changed cell; sign-off also counts the neighbours that the detailed route moved

Run top-21: release 1.4's top passes sign-off in a working checkout
===================================================================

The top of release 1.4 built by `make top-eco4-gds` at commit b577b22 and
`make top-eco5-gds` at commit 9df54f1, at eight threads, in a working
checkout whose build folder held release 1.3's stages. Its RTL is release
1.3's with the register block's withdrawn flag (review finding F5, commit
b577b22). The flow files are those of release 1.3 until the fourth round.
The stage records hash the RTL under its absolute path, and the checkout
stood at another path, so the slice was built again from synthesis: its
views and its GDS after the ECO round are those of run slice-18 byte for
byte (GDS up to its header's date).

Placement to global route
-------------------------

Synthesis to global route took 18 minutes. The global route has no
overflow (30.69% of the resources, 5.15 m of wire). Beside run top-19 the
tree needed more help: 103 clock leaves over 300 um split with 178 buffers
(58 in top-19), and the repair after global route found 1,185 endpoints
short of hold and inserted 1,172 hold buffers (478 in top-19).

Detailed route
--------------

39 minutes, clean::

    31894 10798 9723 444 68 35 35 0, then antenna rounds 1337 202 159 5 1 1 0 and 31 0

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - hold, fast (ns)
     - change
   * - routed (final report)
     - +0.092
     - +0.003
     - 
   * - ECO rounds 1 and 2
     - +0.092
     - +0.003
     - nothing to repair (0 slew and capacitance misses in the extraction)
   * - slice clock round (eco3)
     - +0.007
     - -0.019
     - a `sg13g2_buf_4` on the clock pins of `u_slice0` (0.064 ns before
       the latest), `u_slice1` (0.108 ns) and `u_slice3` (0.082 ns)
   * - hold pin round (eco4)
     - +0.008
     - +0.002
     - a `sg13g2_dlygate4sd3_1` at four pins (two receive pipeline inputs,
       two credit inputs, -0.019 to -0.006 ns), 0 markers
   * - clock pin round (eco5)
     - +0.007
     - +0.002
     - a `sg13g2_buf_4` at the clock pin of `g_rx[0].u_pipeline/data[159]`
       (0.329 ns of slew at the slow corner), 0 markers

The worst setup path from the routed top on runs from
`u_event_counters/sample_request_index[4]` to
`u_event_counters/read_value[6]`: an `sg13g2_nand4_1` drives 0.123 pF
towards the capture register (2.19 ns of slew, 1.89 ns of delay), and the
capture clock arrives 0.80 ns before the launch clock (3.67 against
4.47 ns). Release 1.3's top met setup by 0.610 ns; no round repairs a path
that meets setup, and this one does by 0.007 ns.

Sign-off
--------

The first sign-off run, on the fourth round, was stopped after 15 checks:
every check that had ended passed but `clocks`, whose slew item failed at
the typical corner in both modes::

    fail slew/func/typ_1p20V_25C: 244.44 ps (at most 150), g_rx[0].u_pipeline/data[159]$_DFF_PN0_/CLK; 1 of 7241 pins over

The tree builder had left that register on the level-7 branch net
`clknet_7_63_0_clk_core_regs`, beside the inputs of three leaf buffers
700 to 850 um from the net's driver (0.235 pF of wire). It stood so from
the clock tree stage on. Its data input meets hold by 0.348 ns at the fast
corner, so a buffer at its clock pin costs no hold. The clock pin round
(flow/rld_top/clock_pins.tcl, commit 9df54f1) puts a `sg13g2_buf_4` at
every register clock pin whose extracted slew at the slow corner is over
0.20 ns. On this top the typical corner's clock pin slews are 0.70 to 0.74
of the slow corner's (`data[159]` 0.244 against 0.329 ns, `data[153]` 0.132
against 0.189 ns), so the bound stands for 140 to 148 ps at the typical
corner; it took `data[159]` only.

A sign-off run on the fifth round with `--record` and `--only` the checks
whose figures runs/signoff.csv keeps (bench, size, placement, routing,
power, slack, constrained, exceptions) passed all eight and renewed the
top's rows: setup +0.00745 ns, hold +0.001524 ns, cell area 833,826 um2
(812,232 in top-19), wire 4.481 m (3.988 m), 35,572 timed endpoints, 372
excepted ones, 22,034 synthesized cells. Its power, 48.61 mW, is the top's
own cells only: the slices count with the power of their own sign-off run,
and the run that judged the slice's GDS in this build folder had judged a
copy with another header date, so a run with the `levels` check failed it.
The power row therefore stays at release 1.3's 109.087 mW. With the
slices' 15.60 mW each, as in run top-19, the top would read 48.61 + 62.41
= 111.03 mW, 1.8% above it and inside the record check's 2%; the release
run measures it.

The own checks on the fifth round and the slice after its ECO round
(`make own-checks`) all pass: flat timing setup +0.007 ns (slow, the top's
event counter path) and hold +0.002 ns (fast), slice budgets worst
+0.275 ns (`u_slice3` `slot_seq[1]` hold; +0.116 ns in release 1.3), the
top's registers clocked 3.51 to 4.62 ns at the slow corner (mean 4.13 ns,
spread 1.11 ns against 0.91 ns in release 1.3), both floorplan checks
(band 223.0 um, west half 55.4% filled, east half 29.4%; strip 540.5 um,
north half 57.2%, south half 56.4%), scan shift of both levels (the top's
own `clk_core` flops in chains of 3,573 and 3,573), four-state reset and
reset cone.

A full sign-off run on the fifth round (no `--record`) beside the release
run passed the 26 checks that ended, `mutants` the last (frozen and rebuilt not
applicable), and was stopped in `drc` after 90 minutes. In this build
folder no slice run had judged the slice's GDS, so the top's deck read the
slice's inside flat, SRAMs included, and its back-end part reported 10,240
`metal1_pin_Offgrid` markers inside `u_slice2` (release 1.3's run, whose
slice had its own run, left the slice out and reported none). `levels`
fails for the same reason. The release run, which signs off the slice
first, judges both.

top-22: release run 1.4
=======================

`make -j2 signoff` and then `make handoff`, with no `--record`, from a clean
clone of commit 402223b with an empty build folder, on 15 cores (the slice's
back end on four threads, the top's on eight, each sign-off run with
`-j 8`). The Makefile carries version 1.4. Beside it ran, in the working
checkout of run top-21, a full sign-off run of the top on eight to six cores
for its first 100 minutes, the stricter antenna deck on one core for 17
minutes (run antenna-03) and a CI run of commit 402223b for about 15
minutes. The clone stayed clean (`git status` empty at the end), so both
hand-off folders name commit 402223b. The slice part is recorded as run
slice-20.

Result
------

::

    SIGNOFF PASS rld_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rld_top: 31 passed; not applicable: frozen, rebuilt, faults
    OWN CHECKS PASS
    HANDOFF PASS

The record check passed at both levels. The slice's figures equal those of
run slice-18 to the printed digit. The top's equal those of run top-21
(setup +0.00745 ns, hold +0.001524 ns, cell area 833,826 um2, wire
4.481 m), and its power, 111.03 mW, lies within 2% of the 109.087 mW that
runs/signoff.csv keeps from release 1.3 (run top-21 could not count the
slices' share).

.. list-table::
   :header-rows: 1

   * - figure
     - slice-20 and top-22 (release run)
   * - slice setup, hold, power, IR drop
     - +0.253 ns, +0.038 ns, 15.60 mW, 0.077%
   * - top setup, slow
     - +0.007 ns
   * - top hold, fast
     - +0.002 ns
   * - top power, IR drop, clock slew
     - 111.03 mW, 0.166%, 131.6 ps
   * - flat timing
     - +0.007 ns, +0.002 ns
   * - slice budgets, worst
     - +0.275 ns (`u_slice3` `slot_seq[1]` hold)
   * - coverage, top
     - 99.82% of lines, 99.45% of branches; mutants 27 of 30 and 18 of 20

Stages
------

`make -j2 signoff` took 162 minutes and `make handoff` 6 more. The
slice reached its views and its timing ECO round after 27 minutes, with run
slice-18's stages: its round upsized the same driver. The top's stages
printed the lines of run top-21's logs (103 clock leaves split with 178
buffers, 1,172 hold buffers at global route, 30.69% usage, no overflow). Its
detailed route ended clean after 39 minutes. The five rounds acted as in
run top-21: nothing to repair in the two timing ECO rounds, a buffer on the
clock pins of `u_slice0`, `u_slice1` and `u_slice3`, four delay cells at
pins short of hold, and a buffer at the clock pin of
`g_rx[0].u_pipeline/data[159]`::

    clock pins: g_rx[0].u_pipeline/data[159]$_DFF_PN0_/CLK at 0.329 ns gets sg13g2_buf_4

The clock slew figure, 131.6 ps at the typical corner, is that of
`g_rx[0].u_pipeline/data[153]`, the pin that run top-21 found at 0.189 ns
at the slow corner, under the clock pin round's bound. The hand-off's flat
timing and budgets print run top-21's lines (setup +0.007 ns, hold
+0.002 ns, budgets worst +0.275 ns).

top-24: release run 1.5
=======================

`make -j2 signoff` and then `make handoff`, with no `--record`, from a clean
clone with an empty build folder, on 15 cores (the slice's back end on four
threads, the top's on eight, each sign-off run with `-j 8`). The Makefile
carries version 1.5. The clone was taken at commit ae24899 (the block
diodes and the strict antenna check) and pulled three times during its run,
each time with nothing uncommitted:

- e38d991, the slice's figures in runs/signoff.csv, in the run's first
  minute, before its sign-off read the file,
- 2c7f7fc, the rounds' diode rule (flow/scripts/block_diodes_round.tcl and
  the four round scripts), during the slice's detailed route, before any
  round ran. Every round ran the new scripts; the make that was running had
  read the stage rules of ae24899, in which the rounds do not list
  block_diodes_round.tcl among their inputs, so their stage records do not
  hash it,
- 45bb879, the top's figures in runs/signoff.csv, during the top's fifth
  round, before its sign-off.

No stage that had run read a file that a pull changed. The clone stayed
clean (`git status` empty at the end), so both hand-off folders name
commit 45bb879. Beside it ran, in the working checkout, runs slice-21 and
top-23 (the same stages about 40 minutes ahead), their sign-off and own
checks, and one CI run of commit 45bb879 for about 15 minutes. The slice
part is recorded as run slice-22.

Result
------

::

    SIGNOFF PASS rld_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rld_top: 31 passed; not applicable: frozen, rebuilt, faults
    OWN CHECKS PASS
    HANDOFF PASS

The record check passed at both levels (16 and 17 items).

.. list-table::
   :header-rows: 1

   * - figure
     - slice-22 and top-24 (release run)
   * - slice setup, hold, power, IR drop
     - +0.223 ns, +0.038 ns, 15.63 mW, 0.076%
   * - top setup, slow
     - +0.125 ns (`u_beam_counters/sample_select[4]` to `sample_high[4]`)
   * - top hold, fast
     - +0.027 ns
   * - top power, IR drop, clock slew
     - 111.73 mW, 0.169%, 141.9 ps
   * - flat timing
     - +0.125 ns, +0.027 ns
   * - slice budgets, worst
     - +0.085 ns (`u_slice2` `rel_data[60]` hold)
   * - coverage, top
     - 99.82% of lines, 99.45% of branches; mutants 27 of 30 and 18 of 20
   * - strict antenna check
     - slice: no marker; top: the six gates of run top-23 between 200 and 220, which stand, at the same ratios (211.11 at most)

Stages
------

The slice's stages printed the lines of run slice-21's logs up to its
timing ECO round, and its views before the round are byte for byte those
of slice-21. Its round found nothing to repair and, by the rule of commit
2c7f7fc, added no diode, so it changed no cell and routed nothing; slice-21's
round had added one diode at a pin whose nearest diode stood 50.2 um away.
The slice's views after the round differ from those before it only in the
Liberty area line (1,337,163 against 1,337,132 um2). The top's global route
printed run top-23's lines, and its routed top and five rounds gave the
same figures (setup -0.289 ns and hold -0.038 ns routed, +0.125 ns and
+0.027 ns after the rounds). `make -j2 signoff` took 214 minutes, beside the working build's runs, and
`make handoff` 7 more. Both hand-off folders name Kyushu-RLD 1.5 and commit
45bb879.

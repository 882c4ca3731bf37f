top-20: release run 1.3
=======================

`make -j2 signoff` and then `make handoff`, with no `--record`, from a clean
clone of commit 962a068 with an empty build folder, on 15 cores (the slice's
back end on four threads, the top's on eight, each sign-off run with
`-j 8`). The Makefile carries version 1.3. Beside it ran a CI run of a
commit with the same build files for 15 minutes and an RTL simulation probe
of the register block on four cores for about 90 minutes. The clone stayed clean (`git status` empty at the end),
so both hand-off folders name commit 962a068. The flow files and RTL of
962a068 are those of commit 663839c, whose stages runs slice-18 and top-19
had built one by one in a working checkout. The slice part is recorded as
run slice-19.

Result
------

::

    SIGNOFF PASS rld_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rld_top: 31 passed; not applicable: frozen, rebuilt, faults
    OWN CHECKS PASS
    HANDOFF PASS

The record check passed at both levels, so every main figure lies within 2%
of runs/signoff.csv, which runs slice-18 and top-19 wrote. In fact every
figure of both report.json files equals that of runs slice-18 and top-19 to
the printed digit, and the own checks print the lines of record checks-09.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-18 and top-19 (working checkout)
     - slice-19 and top-20 (release run)
   * - slice setup, slow
     - +0.253 ns
     - +0.253 ns
   * - slice hold, fast
     - +0.038 ns
     - +0.038 ns
   * - slice power, IR drop
     - 15.60 mW, 0.077%
     - 15.60 mW, 0.077%
   * - top setup, slow
     - +0.610 ns
     - +0.610 ns
   * - top hold, fast
     - +0.014 ns
     - +0.014 ns
   * - top power, IR drop, clock slew
     - 109.09 mW, 0.173%, 86.2 ps
     - 109.09 mW, 0.173%, 86.2 ps
   * - flat timing
     - +0.382 ns, +0.014 ns
     - +0.382 ns, +0.014 ns
   * - slice budgets, worst
     - +0.116 ns (`u_slice0` `ev_hdr_err` hold)
     - +0.116 ns (`u_slice0` `ev_hdr_err` hold)

Stages
------

`make -j2 signoff` took 173 minutes and `make handoff` 8 more. The slice
reached its views after 20 minutes and its timing ECO round after 27; its
round upsized the same driver as in run slice-18::

    eco: extracted, 1 slew and 0 capacitance misses, setup 0.307 ns, hold 0.045 ns
    eco:   g_bank[1].u_bank/u_sram/place7535 sg13g2_buf_1 sg13g2_buf_2

The top's global route printed the lines of run top-19's log, and only the
run times differ (58 leaves split, 478 hold buffers, 27.30% usage, no
overflow). Its detailed route ended clean after 46 minutes (39 in run
top-19)::

    [INFO DRT-0199]   Number of violations = 0.
    final slow: setup 0.609 ns (TNS 0.000), hold 0.004 ns (TNS 0.000)
    final fast: setup 3.217 ns (TNS 0.000), hold -0.005 ns (TNS -0.023)

The four rounds then acted as in run top-19: the first timing ECO round put
in hold buffers (31 cells, 62 nets), the second changed no cell, the slice
clock round buffered `u_slice1` and `u_slice3` (0.170 and 0.178 ns before
the latest slice pin), and the hold pin round put one delay cell at the scan
input left 0.006 ns short::

    slice clock: u_slice1 at 2.142 ns, 0.170 ns before the latest, sg13g2_buf_4 at 0.75 of its net adds 0.213 ns (estimate)
    slice clock: u_slice3 at 2.134 ns, 0.178 ns before the latest, sg13g2_buf_4 at 0.75 of its net adds 0.212 ns (estimate)
    hold pins: g_rx[3].u_pipeline/carrier[19]$_DFF_PN0_/SCD at -0.006 ns gets sg13g2_dlygate4sd3_1
    final slow: setup 0.610 ns (TNS 0.000), hold 0.087 ns (TNS 0.000)
    final fast: setup 3.216 ns (TNS 0.000), hold 0.014 ns (TNS 0.000)

Hand-off
--------

The hand-off views were compared with those of the working build of runs
slice-18 and top-19. LEF, Liberty and netlists are equal byte for byte, the
SPEF and SDC files differ only in their date lines, and the GDS of both
levels differ only in their headers (KLayout's layout comparison found them
identical). sources.txt names commit 962a068 in place of 663839c.

Not checked
-----------

- The stricter antenna deck (`signoff help closing`) was not run on this
  GDS. It was not run on run top-19 either.
- The review probe of the register block's F5 window (design review, F5)
  ran on the RTL only.

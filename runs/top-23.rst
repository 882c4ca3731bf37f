Run top-23: release 1.5's top, with diodes at its blocks
========================================================

The top built by `make -j2 signoff SIGNOFF_FLAGS=--record` in the working
checkout, on the views of run slice-21, its back end at eight threads. The
stages up to the detailed route ran at commit 74be453, the five rounds at
commit 2c7f7fc (a round adds a diode only where a block pin's net holds
none). The RTL, constraints, floorplan and the rest of the flow are release
1.4's.

Placement to global route
-------------------------

The global-route hook placed 252 diodes at the top's input gates, 1,148
block diodes (440 slice input pins, 332 gates behind slice outputs, 312
input pins of the plan SRAMs, 64 gates behind their outputs) and 6,631 at
the gates of 2,249 nets longer than 400 um. Once legalized, 178 block
diodes stood more than 50 um from their pins, up to 68.5 um, all beside the
slices' feed and slot inputs, where the feed registers crowd the rows. 114
clock leaves over 300 um were split with 197 buffers. The repair after
global route found 422 fanout, 66 capacitance and 25 slew violations and
inserted 910 buffers on 505 nets, and 1,104 hold buffers, then 234 more block diodes
where a pin's nearest diode stood over 50 um away or a repair had split its
net (after that, 249 stood over 50 um away, up to 111 um). Antenna repair
added 41 diodes at global route and 2 after the detailed route. Global
route: 5.11 m of wire, no overflow. Functional timing at global route
(`make top-groute-timing`): setup +0.431 ns (slow), hold +0.058 ns (fast).

Detailed route and rounds
-------------------------

The detailed route took 40 minutes and ended clean (33,949 markers in its
first pass). The routed top missed setup by 0.289 ns and hold by 0.038 ns;
the first timing ECO round repaired both.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - hold, fast (ns)
     - change
   * - routed (final report)
     - -0.289
     - -0.038 (TNS -0.112)
     - 
   * - ECO round 1
     - +0.126
     - +0.051
     - 3 setup endpoints (4 cells upsized, 2 pin swaps), 70 hold endpoints
       (68 hold buffers); 72 cells, 145 nets rerouted, 0 markers
   * - ECO round 2
     - +0.126
     - +0.051
     - nothing to repair, no route
   * - slice clock round (eco3)
     - +0.126
     - +0.027
     - a `sg13g2_buf_4` on the clock pins of `u_slice0` (0.163 ns before
       the latest) and `u_slice1` (0.219 ns); 2 block diodes at those pins,
       whose nets the buffers split
   * - hold pin round (eco4)
     - +0.124
     - +0.027
     - no endpoint short of hold
   * - clock pin round (eco5)
     - +0.125
     - +0.027
     - no register clock pin over 0.20 ns

Sign-off and own checks
-----------------------

::

    SIGNOFF PASS rld_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.125 ns at the slow corner (`u_beam_counters/sample_select[4]` to
`sample_high[4]`), hold +0.027 ns at the fast corner (event counters' read
register into a crossbar FIFO's scan input), 111.73 mW with the slices'
share, IR drop 0.169%, clock slew 141.9 ps at the typical corner, coverage
99.82% and 99.45%, mutants 27 of 30 and 18 of 20. Its figures went into
runs/signoff.csv (commit 45bb879). The own checks: flat timing +0.125 ns
and +0.027 ns, slice budgets worst +0.087 ns (`u_slice2` `rel_data[60]`
hold), clock report (top registers 3.63 to 5.17 ns at the slow corner, mean
4.52, against 3.51 to 4.62 in run top-21), floorplans, scan shift of both
levels, four-state reset on the netlists, reset cone and the strict
antenna check (slice: no marker; top: six gates between 200 and 220, which
stand, run record antenna-04) pass: OWN CHECKS PASS. `make -j2 signoff`
took 3 hours 34 minutes, with the release run beside it from its 42nd
minute.

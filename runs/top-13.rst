top-13: release run 1.0
=======================

`make -j2 signoff SIGNOFF_FLAGS=--record` and then `make handoff`, from a
clean clone of commit 550fe0a with an empty build folder, on 15 cores (the
slice's back end on four threads, the top's on eight, each sign-off run with
`-j 8`). The Makefile carries version 1.0. The slice was built again from
its RTL (run slice-13), and its views came out equal to run slice-12's byte
for byte. The RTL is that of run top-12.

Changes against run top-12
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - cause
   * - every stage of the top reads the top's own fitted wire capacitance
       (flow/rld_top/parasitics.tcl: 0.212 fF/um for placement estimates,
       0.190 to 0.217 fF/um by layer), commits b5f9289 and 550fe0a
     - the platform's 0.173 fF/um and the slice's layer figures read 1.38
       times low on the top's nets in the median, and a beam counter carry
       read +0.336 ns at global route and -1.972 ns extracted
   * - clock leaves split until every group of sinks spans at most 300 um
       (commit c049b78)
     - cut once, a group of two beam counter registers stood 965 um apart
       (237 ps of clock slew at the typical corner, limit 150)
   * - the ECO swaps a driver still over its capacitance limit after
       `repair_design` for the next drive strength of its family
     - both ECO rounds of run top-12 left `clear_select[10]` at 309 fF of
       300; `repair_design` judges a net by its own wire estimate. On the
       second round's database the swap (`sg13g2_sdfrbpq_1` to `_2`) left no
       pin over
   * - two ECO rounds in `make signoff` (`top-eco2-gds`), sign-off, own
       checks and hand-off on the second
     - the first round of run top-12 left -0.171 ns of setup, which a
       second round, by hand, closed
   * - no pending row for the top
     - the run is to show every miss of the changed top

The slice part passed as before::

    SIGNOFF PASS rld_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the figures of run slice-12 (setup +0.140 ns, hold +0.025 ns, IR drop
0.062%, 15.46 mW, no DRC marker).

The run stopped at the top's final report after its detailed route, 255
minutes in::

    [WARNING PSM-0020] Metal2 has zero resistance.
    ...
    [WARNING PSM-0020] TopMetal1 has zero resistance.
    [ERROR PSM-0021] Resistance map constains invalid values.
    stage: final failed (2)

so the ECO rounds, the top's sign-off and the own checks did not run, and
`make handoff` failed on the missing top (`HANDOFF FAIL: handoff-top
handoff-flat`). Release 1.0 is not made.

Zero wire resistance
--------------------

`set_layer_rc` given `-capacitance` alone sets the layer's resistance to zero,
and without `-corner` it also writes both values into the database's layers.
The fitted capacitance had been set that way in the back end's global-route
hooks since the slice's fit, so every global route and its repair, at both
levels, timed layer wires without resistance. The final report of earlier
runs sourced the platform's figures afresh and hid it. In this run the top's
parasitics file, sourced by every stage after the platform's, did the same,
and the final report's IR analysis found no resistance.

The fix (commit 4f811eb) gives each layer the platform's resistance with the
fitted capacitance (TopMetal1's from the technology LEF), and the shared
hooks set nothing at the top. The slice's back end still sets capacitance
alone at global route. Its signed-off figures come from sign-off's own
extraction, but its repair after global route ran without wire resistance.

On this run's own databases, with the fix, in the working build::

    global route slow: setup 0.125 ns (TNS 0.000), hold 0.053 ns (TNS 0.000)
    global route fast: setup 1.795 ns (TNS 0.000), hold -0.132 ns (TNS -0.816)
    final slow: setup 0.038 ns (TNS 0.000), hold -0.114 ns (TNS -0.135)
    final fast: setup 3.076 ns (TNS 0.000), hold -0.160 ns (TNS -0.905)

Without resistance the global route read +0.135 ns of setup and +0.072 ns of
fast hold, so the repair there left the hold that the extraction then shows.
Setup after extraction is +0.038 ns before any ECO, where run top-12 read
-1.972 ns: with the top's own capacitance from placement on, the beam
counters' carry is no longer the worst path.

Global route
------------

The global-route stage took 15 minutes (43 in run top-12)::

    clock leaves: 69 leaves over 300 um split, 173 buffers
    Total          1954376        598830           30.64%             0 /  0 /  0
    [INFO RSZ-0038] Inserted 651 buffers in 401 nets.
    [INFO RSZ-0046] Found 846 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4 hold buffers.

Four extra iterations, 30.64% usage, no overflow. Hold repair stopped after
four buffers, with the fast corner's hold at +0.072 ns (zero resistance) under
its 0.1 ns margin, which is why the stage was short.

Slice outputs. The functional timing of the global route shows eight pins over
their slew limit, the crossbar FIFO entries of one slice output::

    g_fifo[0].u_fifo/g_entry[0].entry[15]$_DFF_P_/D    2.51    2.67   -0.16 (VIOLATED)

`u_slice0/rel_data[15]` drives eight FIFO entries and their eight diodes
490 um away. The slice's view gives the pin 0.198 pF of its own and 1.88 ns of
transition at 0.3 pF, and the net adds 0.20 pF of wire. `repair_design` does
not touch a net that a block drives: a scratch session on this database
repaired the rest and left this net as it was. Of 396 slice outputs, 318 have
a load more than 200 um away, and their worst slews at the loads run from 1.7
to 2.67 ns. The extraction of run top-12 had left them under the limit (its
worst slew pin had 0.061 ns to spare), so the top's higher capacitance makes
this a likely sign-off miss.

A buffer at each such pin, taking every load, cleared them in a scratch
session (318 `sg13g2_buf_8`, no slew or capacitance pin over, setup +0.145 ns).
In the global-route stage it did not yet work: inserted after the global
route, the new nets had no routes and the repair stopped with EST-0104;
inserted in the hook before it (338 buffers), the repair's own legalization
failed (DPL-0036) on a wire buffer that it put at (232.8, 2215.1) um on the
edge of `u_slice0`, for a west input net whose route now ran round the slice.
The change is not committed.

Detailed route
--------------

Detailed route took 201 minutes (107 in run top-12). The first route held 74
markers from its 12th to its 16th iteration, Metal2 shorts and spacing in the
crossbar FIFOs of the strip (for example `g_fifo[1].u_fifo/g_entry[5].entry[32]`
against an entry clock gate's leaf at (1498.6, 757.9) um), and cleared them at
its 21st. Two antenna rounds followed (44 diodes, then one), each with a route
of its own that again took nine to twenty iterations. The route ended with no
marker and no antenna violation.

ECO trial
---------

With the fix in place, the back end's final report and one round of the
committed ECO ran by hand on this run's routed database (working build,
eight threads)::

    eco before: setup slow 0.038 ns, hold fast -0.160 ns, hold slow -0.114 ns
    eco: 0 pins over capacitance read, STA counts 0
    eco: 3 clock leaf buffers upsized
    eco repaired: setup slow 0.350 ns, hold fast 0.058 ns, hold slow 0.209 ns
    eco: 36 cells added, resized or moved, 72 nets rerouted
    final slow: setup -0.634 ns (TNS -0.643), hold -0.106 ns (TNS -0.443)
    final fast: setup 3.077 ns (TNS 0.000), hold -0.368 ns (TNS -12.224)
    final router markers: 0

The round made both worse once extracted. The worst setup path runs from a
beam counter sample select through `fanout13262`, a `sg13g2_buf_2` that
drives 0.661 pF at 2.01 ns of slew, a net that the repair timed from
placement. The worst hold path is a scan input between an event counter and a
beam counter (`g_counter[22].value[2]` to `g_beam[17].low[6]`, SCD) whose
capture clock arrives 1.0 ns after the launch at the fast corner, the gated
and ungated branches of the tree again. Slew after the round::

    ANTENNA_54/A                            2.51    4.03   -1.53 (VIOLATED)
    g_fifo[0].u_fifo/g_entry[5].entry[15]$_DFF_P_/D    2.51    2.61   -0.10 (VIOLATED)

so the slice output that global route showed is over its limit once
extracted too (2.61 ns), and the net through the diode `ANTENNA_54` stands at
4.03 ns, which was not traced in the time left.

Sign-off's own checks of slack, clocks and electrical (`signoff run --only
slack,clocks,electrical -D top_final=...`, two and a half minutes each) on the
routed database before the ECO and after the round:

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after one ECO round
   * - setup, slow (ns)
     - +0.038
     - -0.634 (2 endpoints)
   * - hold, fast (ns)
     - -0.160 (12 endpoints)
     - -0.368 (67 endpoints)
   * - slew pins over, slow
     - 16 (crossbar FIFO entries of two slice outputs, 2.609 ns)
     - 24 (worst `ANTENNA_54/A`, 4.033 ns)
   * - capacitance pins over, slow
     - 0
     - 5 (worst `fanout13176/X`, 904 fF of 600)
   * - clock pins over 150 ps, typical
     - 3 (183.7 ps, beam counter registers)
     - 0

Before the ECO the top misses hold on 12 endpoints (beam counter increment to
counter registers) and slew at two slice outputs, and three clock pins. The
leaf split and the ECO's leaf buffer upsizing together clear every clock pin,
and no capacitance pin is over before the ECO (the pin of run top-12 is gone),
but the round's repair and reroute add more misses than they remove.

A second trial left the clock leaf buffers alone (the ECO's last step before
legalization, which had upsized three of them), with everything else
unchanged::

    eco repaired: setup slow 0.350 ns, hold fast 0.052 ns, hold slow 0.209 ns
    eco: 33 cells added, resized or moved, 66 nets rerouted
    final slow: setup -0.219 ns (TNS -0.219), hold 0.197 ns (TNS 0.000)
    final fast: setup 3.077 ns (TNS 0.000), hold 0.020 ns (TNS 0.000)

Hold passes, so the three upsized leaf buffers and the reroute of their nets
made the hold misses of the first trial; the estimate after upsizing had read
+0.058 ns. Its sign-off checks leave setup at -0.219 ns (one endpoint, the
same sample select path), the 16 slew pins at the slice outputs, 3
capacitance pins on buffers that the repair timed from placement (worst
`fanout14294/X`, 372.5 fF of 300), and the 3 clock pins of before the ECO
(184.6 ps). The ECO leaves clock leaves alone since (commit after this run),
and signoff/pending holds these figures.

A first attempt of this trial stopped inside the ECO with a Tcl error on a
line that was correct: the script had been edited while the session read it,
and OpenSTA's `source` reads a script command by command. The trial was run
again from a copy that did not change.

A buffer at each slice output over its slew limit, added to the ECO after
its SPEF is read, stopped the repair with EST-0104 (a net created in the
database without parasitics). Like the global-route version above, it is not
committed.

Not done
--------

- The top is not signed off, the ECO rounds, its sign-off and the own checks
  did not run in the release run, and release 1.0 is not made.
- Slice outputs over their slew limit at the crossbar FIFOs, which no repair
  touches: a buffer at the block pin works in a scratch session and is not
  yet in the flow.
- The ECO's repair reads touched nets optimistic (+0.350 ns estimated,
  -0.219 ns extracted without the leaf upsizing) and three clock pins stay at
  184.6 ps, which the leaf split at 300 um did not bring under 150 ps.
- Detailed route took 201 minutes in the crossbar FIFO region.
- The slice's global-route repair still runs without wire resistance.

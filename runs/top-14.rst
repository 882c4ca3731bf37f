top-14: release run 1.0
=======================

`make -j2 signoff SIGNOFF_FLAGS=--record` and then `make handoff`, from a
clean clone of commit a79b591 with an empty build folder, on 15 cores (the
slice's back end on four threads, the top's on eight, each sign-off run with
`-j 8`). The Makefile carries version 1.0. While the top was in detailed
route, the clone was fast-forwarded to commit fb31bbf, which changes two
things only: the pending file (commit d40f0e4, the top's three rows removed,
since a working build of the same commit passed the checks that they named)
and the marker report of an ECO round that changes no cell (commit fb31bbf,
below). No flow stage had read those files by then, and the slice's
sign-off, which had read the pending file, has no row in it. Every stage of
the top from its final report on, and the top's sign-off, read the files
of fb31bbf. The slice was built again from its RTL (run slice-14).
The RTL is that of run top-12.

A working build of the same commits ran the top's stages an hour ahead of
the release run, with the same thread counts, and printed the same lines at
every stage that both ran (Not done, below). The figures below are the
release run's.

Changes against run top-13
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - cause
   * - the top's wires have resistance in every stage (commit 4f811eb)
     - run top-13 stopped at its final report on zero layer resistance
       (PSM-0021)
   * - every slice output that drives top cells gets an `sg13g2_buf_8`
       that takes its loads before placement, and stands beside its slice
       pin after global placement (flow/rld_top/block_outputs.tcl,
       feed_place.tcl; commit 8bdbd54)
     - no repair touches a net that a block drives; two slice outputs
       reached their crossbar FIFO entries at 2.61 ns of 2.507 in run
       top-13
   * - a clock leaf whose box with its buffer exceeds 300 um gets a buffer
       at each group of sinks (commit 8bdbd54)
     - run top-13: four sinks within 190 um, 260 um from their buffer,
       184.6 ps of clock slew at the typical corner (limit 150)
   * - the ECO repairs a class (slew and capacitance, setup, hold) only when
       the extraction shows a miss in it, and routes nothing when no cell
       changed (commit 8cc8bfb)
     - run top-13 stood at +0.038 ns of setup before its ECO, and the repair
       to the 0.3 ns margin read -0.219 ns once extracted
   * - the ECO sets the flow's dont-use cells (commit a79b591)
     - `load_design` does not; the ECO of run top-13 had put seven
       `sg13g2_buf_1` into the top, and its repair, run again on that
       database, put one on the worst setup path (1.5 ns of slew)
   * - the ECO leaves clock leaf buffers alone (commit 798d6f4)
     - their upsizing made run top-13's hold misses (-0.368 ns)

The slice part passed as before::

    SIGNOFF PASS rld_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the figures of run slice-12 (setup +0.140 ns, hold +0.025 ns, IR drop
0.062%, 15.46 mW, no DRC marker), and its LEF and Liberty views came out
equal to run slice-13's byte for byte.

Placement
---------

`block outputs: 328 slice outputs buffered with sg13g2_buf_8`: every output
of the four slices but the last slice's four scan outputs, which drive top
ports. After global placement `feed: 328 slice output buffers moved beside
their pins`, 8 um into the strip beside the slice's feed registers, where
detailed placement legalized them. The placer's `remove_buffers` at the start
of global placement would have taken them out again; they are held
(dont_touch) until they are moved.

Global route
------------

The global-route stage took 8 minutes (15 in run top-13)::

    clock leaves: 71 leaves over 300 um split, 141 buffers
    edge diodes: 768 at the edges of hardened partitions (768 pins)
    edge diodes: 6375 beside the gates of 2129 nets longer than 400 um
    Total          1954376        542053           27.74%             0 /  0 /  0
    [INFO RSZ-0038] Inserted 884 buffers in 457 nets.
    [INFO RSZ-0046] Found 671 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 653 hold buffers.

Three extra iterations, 27.74% usage (30.64% in run top-13), no overflow.
The edge diodes are one at each slice input pin and one at each slice output
buffer's input. With wire resistance in the timing, hold repair saw its
misses and mended all 671 endpoints in 146 s (run top-13, timed without
resistance, stopped after four buffers). Functional timing of the global
route (`make top-groute-timing`)::

    global route slow: setup 0.263 ns (TNS 0.000), hold 0.163 ns (TNS 0.000)
    global route fast: setup 2.848 ns (TNS 0.000), hold 0.076 ns (TNS 0.000)

against +0.125 ns and -0.132 ns on run top-13's global route with
resistance.

Detailed route
--------------

Detailed route took 79 minutes with two antenna rounds (201 in run top-13).
The first route began at 34,996 markers after its first iteration (42,814 in
run top-13), stood at 100 after eight iterations and at none after five
more, the last four of them on 41 to 60 Metal2 shorts and spacing markers
at the corner of the band and the strip beside `u_slice1` (about
(1414, 1003) um, beam counter nets and a buffered long net), 48 minutes in
all. The antenna rounds put 34 diodes on 26
nets and then one on one net, with routes of 22 and 3 minutes. The route
ended with no marker and no antenna violation.

ECO
---

The back end's final report and the first ECO round::

    final slow: setup 0.443 ns (TNS 0.000), hold 0.001 ns (TNS 0.000)
    final fast: setup 3.177 ns (TNS 0.000), hold -0.012 ns (TNS -0.015)
    eco: extracted, 0 slew and 0 capacitance misses, setup 0.443 ns, hold -0.012 ns
    eco: no slew or capacitance miss, repair_design not run
    eco: setup passes, not repaired
    [INFO RSZ-0046] Found 28 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13 hold buffers.
    eco repaired: setup slow 0.443 ns, hold fast 0.051 ns, hold slow 0.079 ns
    eco: 25 cells added, resized or moved, 50 nets rerouted
    final slow: setup 0.438 ns (TNS 0.000), hold 0.081 ns (TNS 0.000)
    final fast: setup 3.174 ns (TNS 0.000), hold 0.014 ns (TNS 0.000)
    final router markers: 0

Before the ECO the top missed only hold at the fast corner, on two scan
inputs by 0.012 ns (sign-off, run with `--only slack,clocks,electrical` on
the working build's same database, read the same and passed the rest). The round repaired hold alone,
rerouted 50 nets with one antenna diode, and left setup where it was. The
second round found nothing to repair::

    eco: hold passes, not repaired
    eco: 0 cells added, resized or moved, 0 nets rerouted
    eco: no cell changed, no route
    final router markers: none, the router did not run (no route: no cell changed in this ECO round, and the wires are those of its input)

In the working build this round had first stopped at its final report,
which found no marker report (the router had not run); commit fb31bbf made
the round write one that says so, before the release run reached it.

Sign-off
--------

The top's full sign-off ran for 29 minutes with `--record` (runs/signoff.csv
takes its figures), on `eco2/6_final`::

    SIGNOFF PASS rld_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-12 after its ECO
     - top-14 after its ECO
   * - setup, slow (ns)
     - -0.171 (1 endpoint)
     - +0.438
   * - hold, fast (ns)
     - -0.032 (3 endpoints)
     - +0.014
   * - slew, capacitance pins over (slow)
     - 0, 2
     - 0, 0
   * - clock pins over 150 ps (typical)
     - 1 (235.6 ps)
     - 0 (worst 93.4 ps)
   * - port skew, `clk_core` (slow, ns)
     - 0.233
     - 0.248
   * - static IR drop
     - 0.149%
     - 0.155%
   * - power on the workload (typical)
     - 106.8 mW
     - 108.4 mW
   * - routed wire
     - 4,156,040 um
     - 4,075,041 um
   * - DRC, LVS, antennas
     - clean
     - clean

The worst setup path runs from a port arbiter's candidate register to its
FIFO's head request (`g_port[1].u_arbiter/candidate[0]` to
`g_fifo[1].u_fifo/head_request[1]`), inside the crossbar region. The worst
hold path is a scan input in the plan store's write path
(`u_plan_store.write_data[5]` to `timer_seq[1]`, SCD) at 0.014 ns. The
worst slew of any signal pin is an SRAM data input at 0.451 ns of 0.595, and
the slice outputs no longer appear among the worst.

.. figure:: top-14.png

   Routed top after its ECO: the crossbar region in the strip, the east-band
   registers and the east edge region at the pins. The flow's final report
   image (`final_routing`) of the second ECO round, scaled with
   `convert final_routing.webp.png -resize 900x900 -colors 64 top-14.png`.

Own checks and totals
---------------------

`make own-checks` passed every part (record checks-07), and `make -j2
signoff` ended after 168 minutes::

    sign-off part rld_slice: exit 0
    sign-off part rld_top: exit 0
    sign-off part own-checks: exit 0

.. list-table::
   :header-rows: 1

   * - part
     - threads
     - from
     - to
   * - slice, synthesis to views
     - 4 and 8
     - 00:04
     - 00:22
   * - slice sign-off
     - 8 jobs
     - 00:22
     - 00:32
   * - top, synthesis to clock tree
     - 8
     - 00:22
     - 00:30
   * - top, global route (8 minutes)
     - 8
     - 00:30
     - 00:38
   * - top, detailed route with two antenna rounds (79 minutes)
     - 8
     - 00:38
     - 01:57
   * - top, fill and final report
     - 8
     - 01:57
     - 01:59
   * - top, two ECO rounds, their final reports and the GDS
     - 8
     - 01:59
     - 02:16
   * - top sign-off
     - 8 jobs
     - 02:16
     - 02:45
   * - own checks
     - 3
     - 02:45
     - 02:51

Hand-off
--------

`make handoff` then wrote every view of both levels in 5 minutes and
ended::

    FLAT PASS
    BUDGETS PASS
    HANDOFF PASS

Its flat timing reads the hand-off netlists with their SPEF files, and
gives the figures of the own checks (record checks-07). Each of its four
sessions reports `Loaded nets without parasitics: 0`; the timer's own report
lists 1,747 unannotated drivers, which drive no net or no load (clock-tree
dummy loads, unused SRAM outputs, `paddr[1:0]` and two `delaybuf` cells in
the plan store), and none partly annotated. The worst path of each mode and
corner (build/handoff/flat/timing/MODE-CORNER.rpt)::

    func  slow  setup +0.153  u_slice1/u_parser/beat_select[3] -> u_slice1/g_bank[1].u_bank/g_entry[2].u_gate.u_gate
    func  slow  hold  +0.080  u_plan_store.write_data[5] -> timer_seq[1]
    func  fast  setup +3.050  scan_in[2] -> u_slice0/u_events.g_event[3].backlog[3]
    func  fast  hold  +0.010  u_plan_store.write_data[5] -> timer_seq[1]
    shift slow  setup +6.438  core_read_data[10] -> prdata[10]
    shift slow  hold  +0.080  u_plan_store.write_data[5] -> timer_seq[1]
    shift fast  setup +7.895  core_read_data[10] -> prdata[10]
    shift fast  hold  +0.010  u_plan_store.write_data[5] -> timer_seq[1]

Each level's sources.txt names version 1.0 and the commit as fb31bbf-dirty:
the run's own `--record` had rewritten runs/signoff.csv in the clone by
then (its figures are committed after the run).

Not done
--------

- The gated and ungated branches of the top's clock tree still stand apart
  (registers from 3.60 to 4.37 ns at the slow corner), and the fast hold
  margin after the ECO is 0.014 ns.
- The slice's global-route repair still runs without wire resistance; its
  sign-off reads its own extraction and passes.
- The working build and the release run were compared on the global-route
  log's summary lines, the detailed route's marker counts of every
  iteration, the ECO and final report lines and the own checks' lines, all
  equal. Sign-off ran in full on the release run only.

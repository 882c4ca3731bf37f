Run eco-01: layout ECO of the slice for release 1.1
===================================================

The first runs of `make slice-eco` on the routed slice of release 1.0, rebuilt
from a clean build folder at commit 028c304 (its final report equals run
slice-14: setup +0.140 ns slow, hold +0.020 ns fast). Each attempt ran the
ECO script (flow/scripts/eco_slice.tcl) at four threads from a copy of the
back end's 6_final, and the flow's own fill, final report and GDS steps after
it in the variant eco11. Attempts A to K changed the script and the cone
tool between them, and L (commit 9f10d24) is the state of the committed
scripts.

Endpoint comparison
-------------------

The patched netlist of eco/rld-1.1.patch against the release 1.0 netlist,
both synthesized by the flow (`make eco-cones`, about 45 s at four jobs):

.. code-block:: text

   endpoints compared 7,900, equal 7,759, changed 141; 5 registers added, 0 removed
   reuse: 2755 nets in the changed cones, 2106 simulate equal to a base net or its
          complement, 2068 proven; 238 taken at the cut (9 through an inverter)
   reuse refused, deeper than in the patched netlist: 939 candidates of 307 base cells
   cones: 614 cells, 141 endpoints, 5 added and 0 removed flops

The changed endpoints are the sequencer's release and FIFO state, both
banks' command, count and head registers with their command clock gates, the
descriptor table's command, head and occupancy registers and its 32 row clock
gates, and the LATE_DROP raise bits, as the patch's description gives them.
A netlist written from the edited database compares equal to the patched
netlist at all 7,906 endpoints.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - cells added, removed
     - setup, ECO estimate (ns)
     - setup, extracted (ns)
     - result
   * - A
     - whole cones, no reuse
     - 2,760, 1,498 (netlist)
     - -0.059
     - not reached
     - signal 11 in `global_route -end_incremental`
   * - B
     - incremental global route started after the edits
     - 3,096, 4,329
     - -0.059
     - not reached
     - 95 two-pin nets left without wires (FLW-0075)
   * - C
     - proven reuse of old nets
     - 719, 1,317
     - -0.083
     - -2.242
     - routed clean, setup missed
   * - D
     - reuse no deeper than in the patched netlist, SPEF of changed nets dropped
     - 743, 1,350
     - -0.140
     - -1.198
     - routed clean, setup missed
   * - E
     - placement by relaxation, legalized before the repair
     - 705, 1,258
     - +0.121
     - not reached
     - detailed route stalled at 21 markers, stopped
   * - F
     - local guides one cell wider, on Metal1 to Metal4
     - 705, 1,258
     - +0.121
     - not reached
     - detailed route at 85 markers in its 6th iteration, stopped
   * - G
     - a site of padding beside each new cell while it is legalized
     - 704, 1,299
     - +0.095
     - -1.356
     - routed clean (0 markers, no antenna), setup missed
   * - H
     - changed nets estimated at 0.24 fF/um, no `sg13g2_buf_1` in the repair, start at the mean of net centres
     - 737, 1,430
     - -0.150
     - +0.163
     - routed clean, timing met; sign-off: `slot_start` on logic without a buffer
   * - I
     - change list marks resized cells that the legalization moved
     - 737, 1,430
     - -0.150
     - +0.163
     - as H (the same database), frozen table complete
   * - J
     - a buffer between `slot_start` and the new cells that read it
     - 736, 1,414
     - +0.091
     - +0.136
     - routed clean, timing met; 192 SPEF nodes of the buffer's net unread
   * - K
     - the buffered net named apart from its buffer
     - 736, 1,414
     - +0.091
     - +0.136
     - routed clean, timing met, SPEF read whole
   * - L
     - a new flop spliced ahead of its successor's scan input, behind delay cells
     - 736, 1,414
     - +0.091
     - +0.123
     - routed clean, timing met, every chain whole

The removed counts of B to K include the fill cells under new cells (877 in
C, 970 in K). Causes, in order:

- A: the sweep deleted nets after `global_route -start_incremental`, and the
  router's update read them (``grt::GlobalRouter::updateDirtyRoutes`` in the
  stack). The incremental route now starts after all edits, and each net whose
  pins changed is shown to it by reconnecting one pin.
- B: the incremental route gave no guide to new two-pin nets whose pins share
  a global-route cell, and the detailed route left them without wires and
  without a message, also after a second incremental route of those nets
  alone. Each such net now gets guides over its pins' cells.
- C: old nets that gained loads kept their routed SPEF in the ECO session,
  so the repair saw -0.083 ns where extraction found -2.242 ns. The worst path
  ran from `descriptor_row[0]` through a reused net eight levels deep and 15
  new cells to `descriptor_row[3]`.
- D: the SPEF of every net whose pins changed is dropped
  (flow/scripts/spef_drop_nets.py, 395 nets), and a reused net may stand no
  deeper in the old logic than its net in the patched netlist. The worst path
  (-1.198 ns, same endpoints) then crossed 170 um four times between x = 262
  and x = 431 um: each new cell had been placed once at the mean of its
  placed neighbours, and the repair ran before legalization.
- E: new cells are moved to the mean of all their neighbours for 40 passes
  and legalized before the repair, and setup is repaired again once the
  repair's cells are legalized. The dense clusters that this leaves put 446
  nets in one global-route cell each, and the detailed route stayed at 21
  Metal2 spacing and short markers near (790, 308) um from its 7th to its
  11th iteration.
- F: the wider local guides alone did not help. The markers stood between new
  signal wires and the wider spacing of the clock nets of the descriptor
  FIFO's entry gates (`clknet_0_u_descriptors/g_entry[1].entry_clk` and
  `[2]`), where the new cells stood densest.
- G: with a site of padding beside every new cell while it is legalized, the
  detailed route ended clean in its 6th iteration, and the final report of
  the variant reads:

  .. code-block:: text

     final slow: setup -1.356 ns (TNS -39.745), hold 0.270 ns (TNS 0.000)
     final fast: setup 1.607 ns (TNS 0.000), hold 0.048 ns (TNS 0.000)
     final router markers: 0

  Five endpoints miss setup, all in the release sequence number
  (`u_sequencer.release_seq`, `descriptor_row`). The worst path runs from
  `descriptor_row[3]` through 25 cells, 21 of them new, with a chain of three
  `sg13g2_buf_1` fanout buffers that `repair_design` put in series (0.8 ns).
  The ECO session read +0.095 ns for the same database before the route.

A timing of both synthesized netlists without wires or placement (OpenSTA,
slow corner, 8.68 ns with 0.26 ns of uncertainty, 4.6 ns input delay, scan
held off) gives the `release_seq` registers an arrival of 1.77 ns in release
1.0 and 3.50 ns in the patched netlist (+4.70 ns of slack). The patched cone
is twice as deep but far from the period, so the 1.4 ns lost between the ECO
session's estimate and the extraction, and the rest of the loss, come from
the layout: the path starts through release 1.0's fanout tree of
`descriptor_row` (seven buffers) and the series fanout buffers of the repair.
At G the cause of the 1.4 ns between the ECO session's estimate and the
extraction was not yet found; H found it.

The scripts that measured H's causes (the estimate against the extraction
net by net, and the path stage by stage) were run by hand in OpenROAD on G's
database and are not in the repository. Only nets whose names `get_nets`
found were read (410 of 1,142 rerouted); names with escaped brackets were
not.

- H: the cause of G's gap is the wire estimate. On G's routed database, the
  410 rerouted nets that a script could read by name (report_net, slow
  corner) had 1.33 times the wire capacitance of their placement estimate at
  the slice's fitted 0.160 fF/um in the median (1.02 at the 10th percentile,
  1.49 at the 75th, 1.72 at the 95th), and every stage of the worst path read
  slower extracted: the path ran 1.40 ns later than the estimate, 20 to 50%
  on each net's capacitance. The ECO now estimates changed nets at 0.24
  fF/um, the 75th percentile. G's worst path also held three
  `sg13g2_buf_1` fanout buffers in series, which `repair_design` had strung on
  one net (0.77 ns); the ECO's repair no longer uses that cell. New cells
  start at the mean of the centres of their nets, each net counted once and
  nets over 16 pins left out: with every pin counted alike, the chain of new
  cells on G's worst path hopped 30 to 60 um between cells, drawn apart by
  the wide old nets at its inputs. The session read -0.150 ns (pessimistic by
  design) and the final report:

  .. code-block:: text

     final slow: setup 0.163 ns (TNS 0.000), hold 0.244 ns (TNS 0.000)
     final fast: setup 1.612 ns (TNS 0.000), hold 0.052 ns (TNS 0.000)

  Its renamed repair cell `eco_g_bank[1].u_bank/fanout9759` (30 SPEF lines
  unread on G) is now named with the slash replaced. A sign-off run of H
  failed `electrical` (port_buffers: `slot_start` meets logic with no
  buffer), the goals (placeholders) and the record row, and passed the rest,
  timing included; `frozen` failed on 11 resized cells that the legalization
  had moved and on two exceptions (`eco_*`, `FILLER_*`) that match no change,
  since new cells and fill are no start cells.
- I: the change list counts a resized cell that moved as moved too, and the
  frozen table lists those; the database equals H's (the flow repeats at four
  threads).
- J: each input port whose net the cones reach gets an `sg13g2_buf_4`
  (`eco_input_slot_start`) in front of the new cells, as release 1.0 has a
  buffer or a hold delay cell at every input. The buffer's net shared its
  name with the buffer, and the final report's SPEF reader took 192 of its
  nodes (`eco_input_slot_start:22`) for pins of the instance.
- K: the net is `eco_slot_start_buffered`. The final report reads the SPEF
  with no warning:

  .. code-block:: text

     final slow: setup 0.136 ns (TNS 0.000), hold 0.230 ns (TNS 0.000)
     final fast: setup 1.611 ns (TNS 0.000), hold 0.053 ns (TNS 0.000)

  The review's E11 path, `slot_start` through its new buffer (upsized by the
  repair to `sg13g2_buf_16`) and 15 cells to `g_bank[0].u_bank/count[3]`,
  meets setup by 0.370 ns at the slow corner within the 4.6 ns input budget
  (OpenSTA on K's database with its slow SPEF, by hand).

  K's slice sign-off run (`make eco-signoff-slice SIGNOFF_FLAGS=--record`)
  ended SIGNOFF PASS with 29 checks. The own checks on K then failed: chain
  1 forked after `u_parser/g_context[4].seq_value[2]`, whose Q reached both
  its old successor and the new flop `u_sequencer.burst_cut_held`, because
  the old successor sat behind a hold delay cell and the splice had looked
  for scan inputs on the Q net alone; 857 flops were in no chain (floorplan
  check) and scan shift failed at both levels. Sign-off traces no chain.
- L: a new flop joins its chain just ahead of the next flop's scan input,
  behind the buffers and delay cells between the two, taking the nearest
  flop whose Q reaches exactly one scan input and no port through such cells.
  The final report:

  .. code-block:: text

     final slow: setup 0.123 ns (TNS 0.000), hold 0.234 ns (TNS 0.000)
     final fast: setup 1.610 ns (TNS 0.000), hold 0.053 ns (TNS 0.000)

  The floorplan check finds four chains of 858, 857, 855 and 855 flops and
  scan shift passes on L's database (`make scan-slice floorplan-slice` with
  the stage eco11/6_final). The E11 path meets setup by 0.367 ns (by hand,
  as for K).

The sign-off runs of L and the release run are in run record eco-02.

Run eco-01: layout ECO of the slice for release 1.1
===================================================

The first runs of `make slice-eco` on the routed slice of release 1.0, rebuilt
from a clean build folder at commit 028c304 (its final report equals run
slice-14: setup +0.140 ns slow, hold +0.020 ns fast). Each attempt ran the
ECO script (flow/scripts/eco_slice.tcl) at four threads from a copy of the
back end's 6_final, and the flow's own fill, final report and GDS steps after
it in the variant eco11. Attempts A to F changed the script and the cone
tool between them, and G is the state of the committed scripts.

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

The removed counts of B to F include the fill cells under new cells (877 in
C). Causes, in order:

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
Not yet found, and the next work: why the ECO session's estimate stays 1.4
ns above the extraction once the changed nets' SPEF is dropped, and a repair
of these paths that takes the new cells' high-fanout nets off the old trees.
No sign-off run has read an ECO'd slice, so the frozen table's exceptions,
the goal bounds and the views are not yet made.

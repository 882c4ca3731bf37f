top-02: kept slice copies, feed registers at the slice pins, new outline
========================================================================

The top on the slice-02 outline (die 3277.44 x 2184.84 um, band 181.44 um,
strip 478.08 um) and the slice's views after its clock tree, with every
per-slice module kept whole in synthesis. Getting the feed registers next to
their slices took three tries.

1. Fenced regions along each slice's pin group. The first region, 42.7 um
   deep, stopped the rough placement::

       [INFO GPL-0017] Fixed instances area:         9449.395 um^2
       [INFO GPL-0019] Utilization:                   159.637 %
       [ERROR GPL-0301] Utilization 159.637 % exceeds 100%.

   The placer counts the region's bins as half covered by the slice beside it.
   At 100 um deep, global placement ran, but detailed placement failed on the
   region's cells (`DPL-0314 Found 12 site alignment problems`, `DPL-0033
   detailed placement checks failed`) and its improver stopped with `bad
   optional access`.
2. Moving each slice input's driver beside its pin after global placement
   (flow/rld_top/feed_place.tcl) worked with wirelength-driven placement,
   which had been chosen because timing-driven placement stopped in the
   resizer on the core reset net::

       [CRITICAL RSZ-2008] buffering pin u_reset.u_core_reset_sync/_7_/Y: wire step options empty

   But without timing-driven placement the crossbar fell apart: placed WNS
   -2.72 ns (TNS -307 ns), the port 3 arbiter's grant crossing the die to
   FIFO 3 through four `buf_1` in series.
3. The reset nets with more than 1000 loads are now held (do-not-touch) while
   the cells are placed and released before repair_design
   (flow/rld_top/hold_nets.tcl), and timing-driven placement runs again. Its
   resizer puts buffers in front of the slice pins, so feed_place.tcl moves
   each driver together with the buffers between it and the pin.

.. list-table::
   :header-rows: 1

   * - try
     - placement
     - placed WNS (ns)
     - TNS (ns)
     - farthest receive feed register (um)
   * - top-01 (no feed placement)
     - timing-driven
     - +0.97
     - 0
     - 2,017
   * - 2
     - wirelength
     - -2.72
     - -307
     - 184

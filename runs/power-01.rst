power-01: where release 1.1's top spends its power
=====================================================

Sign-off's power check on release 1.1's routed top, from the patched copy's
root (`signoff run signoff/rld_top_eco.toml --only power`, typical corner,
the workload run's activity), in a build of commit 4f98009, shared out by
cell kind with `scripts/top_cells.py DB --power power/instances.tsv`::

    figures: power_mw=108.96
    internal 32.555, switching 14.047, leakage 0.011 mW; clock 18.797, sequential 21.464,
    combinational 6.352, macros 62.346 mW (each rld_slice with the 15.59 mW of its own run)

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
     - power (mW)
   * - four slices (their own runs)
     - 4
     - 5,504,817
     - 62.346
   * - registers
     - 7,239
     - 459,811
     - 21.464
   * - clock buffers (2,568 `sg13g2_buf_8`, 474 dummy-load inverters)
     - 3,042
     - 64,095
     - 15.863
   * - logic
     - 19,225
     - 176,111
     - 6.914
   * - repair buffers
     - 4,065
     - 44,727
     - 1.891
   * - clock gates
     - 131
     - 4,041
     - 0.244
   * - hold buffers (`sg13g2_dlygate4sd3_1`)
     - 914
     - 14,925
     - 0.237
   * - plan SRAMs
     - 2
     - 159,440
     - 0.001
   * - diodes
     - 7,436
     - 40,476
     - 0
   * - fill and taps
     - 72,201
     - 805,474
     - 0

The top's own cells draw 46.61 mW, and the goal of release 1.2 (105.7 mW,
3% below 108.96) asks 3.26 mW of them. The clock tree's buffers are a third
of it: every tree buffer is an `sg13g2_buf_8`, the builder's
characterization buffer, and the 474 dummy loads add to it. Hold buffers
and diodes cost almost nothing in power (0.24 mW and none) and are an area
matter (14,925 and 40,476 um2). The registers' 21.46 mW is mostly their
clock pins, which only gating reduces. The plan SRAMs' figure is their
Liberty's, which gives them almost no power on this workload.

Not checked here: the split of the clock buffers' power by tree level, and
the typical corner's own glitch power (the activity run has no cell
delays).

scan-02: scan shift and reset check on the final netlists
=========================================================

Every scan chain of both routed levels was flushed on the netlists of the
back end's `6_final.odb` (the slice written at 22:15, the top at 23:55), with
the slice netlist in the top's four instances::

    make scan-slice scan-top xcheck-netlist SCAN_STAGE=6_final
    make scan-slice scan-top SCAN_STAGE=6_final SCAN_SIMULATOR=icarus

The first line is the scan part of `make own-checks` (checks-02). The scripts
were at commit fbfa8be. The netlists are written from the databases with
every cell, so they hold the routed tree, the hold buffers, the antenna
diodes (125 in the slice, 3,137 at the top) and the fill cells, which the
cell models of the Liberty take as cells without function. The bench is the
one of scan-01: both clocks at 40 ns, `scan_en` and `test_mode` at 1, the
resets high, and a random pattern through all chains at once.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - domain
     - length
     - bits compared, Verilator (two runs)
     - bits compared, Icarus
     - result
   * - rld_slice
     - 0 to 3
     - clk_core
     - 855 each
     - 1,840 each
     - 920 each
     - pass
   * - rld_top
     - 0 to 3
     - clk_core
     - 3,420 each (4 x 855)
     - 20,098 each
     - 10,049 each
     - pass
   * - rld_top
     - 4
     - clk_core
     - 6,702
     - 13,534
     - 6,767
     - pass
   * - rld_top
     - 5
     - pclk
     - 95
     - 320
     - 160
     - pass

All 20,477 scan flops of the top, slices included, are in a chain, and the
chain lengths are those of the placed databases. Nothing that the clock tree,
the repairs or the router added breaks a chain or shifts a bit: in Icarus
each output is unknown until its chain is full and shows the pattern from
then on, with no unknown bit after that::

    clk_core 3419 0xxxxx
    clk_core 3420 0x1110
    clk_core 6701 0x1110
    clk_core 6702 001000
    pclk 94 xxxxxx
    pclk 95 0xxxxx

The slice alone shows the same at 855 cycles.

Four-state reset check
----------------------

`make xcheck-netlist` ran the Icarus reset bench on the same two netlists.
No east valid or tag bit, and none of `pready`, `pslverr` and `irq`, is
unknown in reset, after it, or after a strobe and a slot::

    XCHECK PASS

Run times
---------

.. list-table:: Wall clock, three threads for Verilator's build
   :header-rows: 1

   * - run
     - Verilator
     - Icarus
   * - rld_slice, final
     - 34 s
     - 39 s, one pattern
   * - rld_top, final
     - 144 s
     - 2,276 s, one pattern
   * - reset check, final
     -
     - 56 s

Not run
-------

- Capture is not simulated, only the shift, and the chains are not balanced:
  chain 4 is still twice as long as chains 0 to 3, as in scan-01.
- The top is being placed again with another global-route hook. Its next
  final database needs the same runs, which `make own-checks` makes in
  Verilator.

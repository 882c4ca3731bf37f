scan-01: scan shift simulation of the placed levels
===================================================

The first flush of every scan chain, on the placed databases of both levels
(`3_place.odb`): the slice at 3,420 flops and the top from its latest
placement, with the slice netlist in its four instances. scripts/scan_shift.py
traces each chain from `scan_in[c]` through the scan flops' SCD and Q pins to
`scan_out[c]`, then shifts a random pattern through all chains at once with
`scan_en` and `test_mode` at 1, `core_rst_n` and `presetn` high and both
clocks at 40 ns. Each clock domain shifts for twice its longest chain plus 64
cycles, and a chain passes when its output equals the pattern delayed by its
length over every cycle after the first `length` ones.

Verilator is two-state, so its flops start from random values and the run is
repeated with a second seed and a second pattern: a bit that depended on the
starting state would differ from the pattern. Icarus runs the same bench four-
state and counts unknown bits directly. In Icarus the slice's outputs read
`xxxx` for 854 cycles and the pattern from cycle 855 on, exactly one chain
length::

    clk_core 854 xxxx
    clk_core 855 0100

Results
-------

.. list-table:: Chains on the placed databases
   :header-rows: 1

   * - level
     - chain
     - domain
     - length
     - bits compared (Verilator, two runs)
     - result
   * - rld_slice
     - 0 to 3
     - clk_core
     - 855 each
     - 1,840 each
     - pass in Verilator and Icarus
   * - rld_top
     - 0 to 3
     - clk_core
     - 3,420 each (4 x 855)
     - 20,098 each
     - pass in Verilator and Icarus
   * - rld_top
     - 4
     - clk_core
     - 6,702
     - 13,534
     - pass in Verilator and Icarus
   * - rld_top
     - 5
     - pclk
     - 95
     - 320
     - pass in Verilator and Icarus

Every scan flop is in a chain (20,477 at the top, slices included), no flop
lacks a scan twin, no chain mixes the two domains or inverts, and no chain
ends on a synchronizer's first stage (chain 5 ends on the second stage of
`u_reset.u_apb_reset_sync`). No bit was lost or gained anywhere, so no flop is
reset or clocked wrongly by a shift, through the test-mode reset bypasses of
the top and the slice or through the 85 clock gates of each slice.

.. list-table:: Run times (wall clock, Verilator building on two threads)
   :header-rows: 1

   * - run
     - Verilator
     - Icarus
   * - rld_slice, placed
     - 36 s (build 26 s)
     - 81 s, two patterns
   * - rld_top, placed
     - 159 s (build 136 s, 10 s a run)
     - 2,077 s, one pattern
   * - both levels after the clock tree (`4_cts.odb`)
     - 174 s, pass
     - not run

The chain lengths give the shift time of a pattern: 6,702 cycles at the top
(268 us at 25 MHz), set by chain 4, against 3,420 for chains 0 to 3. The top's
own `clk_core` flops all go to chain 4, so the chains are unbalanced by nearly
a factor of two. Spreading those flops over chains 0 to 3 as well would bring
every `clk_core` chain to about 4,080.

Synchronizer first stages do sit inside chain 5, where their Q also feeds the
next flop's scan input (for example `u_apb.u_status_sync` stage1[1] feeds
stage1[0]). Only the chain end is ruled out (Kyushu-RLD floorplan, Scan), and
the flow swaps a first stage at the end with the flop before it. Two first
stages in the last two places would still end the chain on one, and the scan
check fails in that case.

Bad inputs
----------

The failing-input tests (tests/test_scan_shift.py) change one pin of the
placed slice netlist::

    SCE of flop 400 of chain 2 tied to 0:
    chain 2: length   855, clk_core, 920 bits compared, 432 wrong, 0 unknown, first at cycle 857 of seed 1, fail
    SCAN FAIL

    SCD of flop 100 of chain 1 tied to 1:
    scan: chain breaks after g_bank[0].u_bank/g_entry[6].stored[15]$_DFF_P_: its output reaches no scan input or scan_out
    SCAN FAIL

Four-state reset check on netlists
----------------------------------

scripts/xcheck.sh now builds netlists with the same cell models as the scan
check: the kit's Liberty read by Yosys, and scripts/scan_cells.v for the
clock gates and latches. Its netlist mode used the kit's own Verilog models
before, which pass on a placed netlist but lose bits behind a clock tree in
Icarus. On the earlier top placement with the placed slice:

.. list-table::
   :header-rows: 1

   * - cell models
     - result
     - run time
   * - kit Verilog models (before)
     - pass
     - 20 s
   * - Liberty and scan_cells.v (after)
     - pass
     - 48 s

On the latest top placement it passes in 2 minutes (`make xcheck-netlist`),
and after the clock tree of both levels in 1 minute. With the `tx0_valid`
register of the earlier placement given no reset and its own Q as data, it
fails as it should::

    XCHECK unknown tx0_valid or tx0_tag in reset
    XCHECK unknown tx0_valid or tx0_tag after reset
    XCHECK unknown tx0_valid or tx0_tag after a strobe and a slot
    XCHECK FAIL 3

Not run
-------

Neither level is routed yet, so the final netlists (`SCAN_STAGE=6_final`)
remain to be checked, and the scan check ran after the clock tree in Verilator
only. The slice's
placed database is older than the top's newest placement. Its chains are the
same in the slice's `4_cts.odb`, from which the top's abstract was made.

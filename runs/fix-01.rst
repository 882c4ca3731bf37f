Run fix-01: four faults of the RTL against the interface, mended for release 1.3
=================================================================================

Release 1.1's change (eco/rld-1.1.patch) was taken into the RTL at commit
b4f50d2, so that the mends below and every later change act on one RTL and
both levels are laid out again from it. The faults are rows F1 to F4 of the
design review (Release 1.3 change). The mends are commits 2488586 (slice),
0b1296c, c094bd9 and 2f1bd28 (top), the cases 10cb452.

F1 and F2 in the bench
----------------------

The reference model decides the first release of slot s in the slice's
first beat slot at or after B + 19, and counts a header toward the
one-header rule only while a slot is in progress, as the interface states.
`test=slots` ends with 84 units of a short slot s+2 and `test=errors` drives
three bursts of one carrier before the first strobe (tb/README.rst). With
the RTL of b4f50d2 and the cases of 10cb452, the bench fails in both runs
(`signoff run signoff/rld_top.toml --only lock,design,bench`)::

    FAIL  bench        14 of 16 items passed, 14 s
    BENCH FAIL: access 11: 100 reads 00000030, expected 0000002e (mask ffffffff) (cycle 18105, test errors)
    BENCH FAIL: port 0: header of slice 0 carrier 0 2 cycles after its release decision, expected 7 (cycle 62816, test slots)

The first line is `EVENTS_0` read back with the second header counted as
`HDR_ERR`. The second is a header decided before its cycle after a one-cycle
slot s+2: the sequencer took a lag of 3 as an open window and a ready head.
With the mended RTL both runs pass (16 of 16, latency 7 cycles,
14.747 Gb/s).

The sequencer now carries the count from the start of slot s+2 across the
boundary of slot s+3 (`age_prev_reg`): the window opens 5 cycles and the
head is ready 11 cycles after the start of slot s+2, whether slot s+3 has
begun or not. The parser sets a carrier's seen flag only while a slot is in
progress. Copies of the RTL that fetch slot s as soon as slot s+3 begins, or
after four cycles instead of five, still pass every run (tb/README.rst lists
it): the fetch is hidden behind the head's 11 cycles at the pins.

F3 and F4 in the netlist
------------------------

No simulation without delays reaches a reset that falls inside a setup
window, so the top's synthesized netlist was read instead.

Sign-off's crossing check, on scratch configurations that point at the
top's synthesized netlist, before the mend (commit 2488586) with the two
entries of these paths removed, lists them as unlisted crossings in both
modes::

    func  core_error -> pslverr                                        UNLISTED
    func  core_read_data (32 bits) -> prdata                            UNLISTED
    func  u_reset.u_core_reset_sync.stage2 -> u_reset.u_core_state_sync.stage1, stage2   UNLISTED
    shift core_error -> pslverr, core_read_data -> prdata              UNLISTED

The same netlist with the committed entries (the core reset into `pclk` as a
synchroniser) fails 8 of 10 items, because the reset still clears the `pclk`
state flops. The top of commit 2f1bd28 with the committed entries passes (10
of 10 items, 11 s). The check judges structure only, so it does not see
whether the core's read data and error are cleared, and it leaves resets
within one clock domain out, which is all of F4.

For F4, and for the read data and error of F3, the reset-cone check
(`make reset-cone`, scripts/reset_cone.py) stands in: the plan SRAMs' input
registers and the APB access registers, and every register that their data,
enable or clock gate reads, must have no asynchronous reset from
`core_rst_n`. On the synthesized tops:

.. list-table::
   :header-rows: 1

   * - top netlist
     - plan SRAM inputs (registers with their cones)
     - APB access registers
     - result
   * - before the mend, 2488586
     - 127 of 128 cleared by `core_rst_n`
     - 1 of 17 (`u_core_state_sync/stage2`)
     - RESET CONE FAIL
   * - the SRAM input registers alone mended
     - 82 of 128 (slot timer, plan selection, access request, command
       registers, `SLOTS_PER_SF`)
     - 0 of 17
     - RESET CONE FAIL
   * - 2f1bd28 (0b1296c left `SLOTS_PER_SF`, 10 of 128)
     - 0 of 128
     - 0 of 17
     - RESET CONE PASS

The second row shows why the mend reaches past the SRAM input registers. An
input register that samples a register cleared between edges can take the
cleared value while its neighbours take the old one, so select and write can
reach the macro with part of the address or record cleared, or with the
select of the active plan when the plan selection clears. The registers that
they read now reset on the clock edge (the slot timer's strobe, counter and
plan selection registers, the plan store's access request, `SLOTS_PER_SF`)
or not at all (the register block's command registers). The same reasoning
gave the register block one more state: it raises its acknowledge one edge
after it loads the answer, so a reset that falls at the loading edge clears
the acknowledge before the APB side can take the answer.

The bench (16 of 16) and the four-state reset check (XCHECK PASS) pass on
every step of the mend. The check reads the database of any stage, and the
own checks read the top's final one. On the global-routed top of run top-18,
with its scan chains, clock tree and repair buffers, it reads the same 128
and 17 registers and passes (`make reset-cone RESET_CONE_STAGE=backend/5_1_grt`).

Not checked: the reset-cone rule is a sufficient condition read from the
netlist's structure, not a timing analysis of the reset's assertion, and it
traces one register level behind each target.

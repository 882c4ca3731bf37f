Kyushu-RLD design review
========================

The plan was reviewed before design work by reviewers who had no part in it,
with only the requirements and the plan. Each finding below is a failing case
worked through the plan, its severity, the fix taken into the specification,
and the testbench run or script that covers it. A second reading of the plan
added the S cases, and writing the specification added the D cases, which
change the architecture and were worked through the same way. The C cases
come from the review of the closure change after runs top-09 and top-10
(crossbar region, transit register, beam counters in two halves, registered
clock-gate requests, a second top scan chain), read by one reviewer with only
the requirements and the plan. The reviewer also worked the uncontended
latency, two slices on a port, the credit loop with the beat one cycle later
at the pins, the ready loop, a core reset mid-traffic, counter reads across
the carry, an access meeting a clear one cycle later and the scan domains,
and found no fault there.

Bench runs are named by their plusargs (tb/README.rst lists them).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A descriptor entry is never invalidated and its 8-bit tag repeats every
       256 slots, so a carrier idle for 256 slots whose next burst fails its
       CRC releases the old payload, and entries from before a reset fire when
       their tag comes round.
     - high
     - Valid array of 32 x `CARRIERS` flops beside the table, cleared by reset
       and row by row at slot start, set by the descriptor write. Release needs
       the valid bit and a matching tag.
     - `test=idle`, `test=reset`, gate-level runs from random starts
   * - R2
     - Bank region and slot context selected by slot index: with 250 slots a
       superframe, slot 248 and the next slot 0 share a region two slots apart.
     - high
     - Region, slot context and descriptor row are selected by the
       free-running slot sequence number only.
     - `test=superframe`
   * - R3
     - Slot 0's dwell read ahead from the old plan after a swap, and no
       read-ahead at all for an unpredicted strobe.
     - high
     - Every slot's dwell is read after its boundary through one pipeline,
       and the receive streams are delayed to match. Misaligned and missing
       strobes are specified with an event, a stamp and the cut rule.
     - `test=superframe`
   * - R4
     - Registered `rst_n` and `scan_en` pins, and the reset register next to
       each slice, are scan flops that reset logic or capture during shift.
     - high
     - `clk_core`, `rst_n`, `scan_en`, `test_mode`, `scan_in`, `scan_out` are
       not registered at the slice pins, and the test-mode reset bypass comes
       after the last reset register.
     - scan shift simulation of every chain on the final netlists
   * - R5
     - Per-burst port grant: the second of two slices on one port reaches the
       pins 38 cycles after its decision.
     - high
     - Beats interleave on a port, and the tag carries source slice, first,
       last and truncated. S2 replaces the arbitration of the uncontended case.
     - `test=shared`, `FIGURE release_latency_cycles`
   * - R6
     - Two full slices on one port fill it exactly at 528-cycle slots, so any
       lost cycle a burst grows a backlog until releases are cut.
     - high
     - First bank read on the decision edge, header followed by payload,
       next descriptor prefetched, port never idle while a beat and a credit
       wait. With S2 the two slices alternate cycle by cycle.
     - `test=shared` (two full slices a port, 64 slots, no cut)
   * - R7
     - A burst that straddles a slot boundary writes its last words and its
       descriptor into the next slot.
     - medium
     - The slot sequence number is latched in the carrier context at the
       header and used by every write and the descriptor.
     - `test=basic`
   * - R8
     - A cut between a header and its first payload beat leaves the burst open.
     - medium
     - A cut always closes the open burst with a beat tagged last and
       truncated.
     - `test=contention`
   * - R9
     - `core_rst_n` alone with credits outstanding overruns the switch or
       starves the port, and leaves a burst without its last beat.
     - medium
     - Credit counts reset to the switch depth and ignore credits in reset.
       Minimum reset width 64 cycles against a 48-cycle credit return. The
       interface states what the switch sees of an open burst.
     - `test=reset`
   * - R10
     - A 100 um band cannot hold the east edge pins and their tracks.
     - high
     - Beam counters in the centre strip, east and west pins on Metal3 and
       Metal5, band height derived from pins and tracks.
     - top global route and the floorplan check script
   * - R11
     - An access in the first cycle after a short `presetn` completes on the
       previous acknowledge.
     - medium
     - Level handshake. The APB side's acknowledge synchronizer has no reset,
       and no request starts until the acknowledge has fallen.
     - `test=apb`
   * - R12
     - Four framers end bursts of one beam in one cycle, and a counter that
       takes one increment a cycle loses counts.
     - medium
     - Beam counters add up to four a cycle.
     - `test=beams`
   * - S1
     - After `core_rst_n`, A is active again and its contents are stale or
       random, so good bursts go to wrong ports with wrong beams and no error.
     - high
     - Plan-valid flag, cleared by `core_rst_n` and set when the first armed
       swap takes effect. While it is 0 every dwell is inactive.
     - `test=reset`
   * - S2
     - With two slices on one port, each slice drains at half rate, its FIFO
       fills, and later headers wait behind about five beats: about 16 cycles
       of latency against the bound of 8.
     - high
     - The top sends each slice the count `n` of slices on its port and its
       rank `r`, and a slice starts beats only in cycles whose slot count mod
       `n` is `r`. No queue forms and every header keeps its latency of 7.
     - `test=shared` (latency of every burst of both slices)
   * - S3
     - `SLOT_CYCLES` of 520 with 252-byte bursts on all carriers needs 528
       output cycles a slot on a shared port, so the release falls behind
       until cut.
     - medium
     - `SLOT_CYCLES` must be at least 66 x `CARRIERS`, and smaller writes
       complete with `pslverr`.
     - `test=apb`
   * - S4
     - `presetn` while a `SLOT_CYCLES` write crosses to the core clears the
       held address and data, so the core writes a wrong value.
     - medium
     - Held address, data and direction have no reset and load only while no
       request or acknowledge is in flight.
     - `test=apb`
   * - D1
     - A six-entry crossbar FIFO covers the six beats in flight over the
       three-cycle ready loop each way only if the ready level falls when the
       FIFO holds one beat, so a port streaming one beat a cycle drops its
       ready level every other cycle and loses throughput.
     - medium
     - Eight entries: six for the loop and two for streaming.
     - `test=credits`, workload run
   * - D2
     - The descriptor of a burst that ends in the last cycle of slot s+1 is
       written a few cycles after slot s+2 begins, so a release that looks at
       the valid row at once misses it.
     - medium
     - The sequencer reads the valid row six cycles after the slot begins and
       takes its first decision twelve cycles after.
     - `test=basic` (bursts straddling into the last cycles)
   * - D3
     - Two slices sharing a port that both decide twelve cycles after the
       slot begins start their headers in the same cycle.
     - medium
     - The first decision is offset by the rank `r`, and 12 is a multiple of
       every `n`, so each slice starts in its own beat slot.
     - `test=shared`
   * - C1
     - The uncontended release latency rose to 7, but the interface still put
       the first header on the pins at B + 25 + r and every beat six cycles
       after its start, so a bench or a switch aligned to it sees every
       header one cycle late.
     - medium
     - The interface and the plan give B + 26 + r and seven cycles
       throughout, and the model's pin latency is 7.
     - `test=shared` and `test=contention` (pin cycle of every timed burst),
       `FIGURE release_latency_cycles`
   * - C2
     - The plan has seven scan chains but the interface listed
       `scan_in[5:0]`, so a top built to it has no pins for chain 6 and a
       shift simulation written from it never shifts that chain.
     - medium
     - The interface lists `scan_in[6:0]` and `scan_out[6:0]` with chains 4
       and 6 on `clk_core` and 5 on `pclk`.
     - Scan shift simulation through chains 0 to 6, chain check of the
       floorplan script
   * - C3
     - The framer paragraph still said that the framer counts credits while
       the crossbar paragraph puts the count with the arbiter. Two counts
       would either never bind or bring back the long loop that the change
       removes.
     - low
     - Only the arbiter's credit count gates beats. The framer tracks beams
       and delivered bursts.
     - `test=credits`
   * - C4
     - A clear that acts in the cycle in which the low half of a counter at
       0x0000FFFF wraps leaves the carry pending, and the next read returns
       0x00010000 in place of 0.
     - low
     - A clear zeroes both halves and drops a pending carry.
     - Beam counter reads after clears in `test=beams`; the wrap itself needs
       65,536 bursts of one beam and is not reached by any bench run

Release 1.1 change
------------------

The functional ECO of the slice (eco/rld-1.1.patch) was read by one reviewer
with only the requirements, the plan, the specification of the ports and the
change. The reviewer worked its cases through the slice RTL and ran each on
a harness of its own that drives `rld_slice` alone (not part of the
repository), on the patched RTL and on release 1.0. The E cases are its
findings. E8 and E9 were fixed in the patch after the review, and E11 is
answered by a change of the slice port rule, which the ECO'd layout meets.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The look-ahead across a boundary, every `n` and rank, slot lengths of
       every remainder, boundaries in consecutive cycles, `ready` low around
       them. No beat outside its beat slot and none missed (release 1.0
       failed 84 of 480 such cases). Release 1.0 also starts a beat late
       with `n` of 2 after a slot of odd length.
     - note
     - None needed for `n` of 3 and 4. With `n` of 2 after a slot of odd
       length release 1.0 starts the beat one cycle late, and the look-ahead
       fixes it as well.
     - `test=slots` (`n` of 2, 3 and 4)
   * - E2
     - A raw `slot_start` during and just after a reset.
     - note
     - None needed: the look-ahead acts only through reset state.
     - `test=reset`
   * - E3
     - A plan swap or an inactive dwell that changes `n` or the rank at a
       boundary.
     - note
     - None needed: the look-ahead and the next cycle's beat slot read the
       same burst's `n` and rank.
     - `test=superframe`, `test=contention`
   * - E4
     - A slot cut while its fetch has descriptor reads in flight.
     - note
     - None needed: only bits not yet picked are discarded, and the discard
       ends after the reads in flight.
     - `test=slots`, `test=idle`
   * - E5
     - A valid bit of another turn of the row counted by the discard,
       which reads no descriptor tag.
     - note
     - None needed while the lag stays under 32 slots (E6): a descriptor
       write lands within about 18 cycles of its slot's end, and its row
       is cleared again 30 slots later at the earliest.
     - `test=idle`
   * - E6
     - A run of short slots that leaves the release 32 or more slots behind.
     - note
     - None needed. A cut row costs at most as many cycles as it has valid
       bits (one at least), and a row is read at most 32 cycles after its
       slot begins, while a row with a burst is cleared 33 cycles after at
       the earliest. The margin is one cycle at 8 carriers.
     - `test=slots` (strobe storm)
   * - E7
     - Overflow of the `LATE_DROP` backlog with a discard raised every
       cycle.
     - note
     - None needed: every other raise belongs to a prefetch entry or an
       open burst, so the backlog stays at 5 or less of 31.
     - not tested at the pins
   * - E8
     - A burst open at the cut when slot s+4 lasts one cycle. Slot s+5
       begins at once, the cut test (`seq_now` mod 4 equal to the burst's
       slot) is false again, and the burst goes on whole with no
       `LATE_DROP`. Also in release 1.0.
     - fault
     - Fixed: a cut flag of the open burst (`burst_cut_held`) holds the cut
       from slot s+4 on and clears when the burst closes.
     - `test=slots` (one-cycle slot s+4 with a burst open)
   * - E9
     - A full prefetch FIFO at the cut when slot s+4 lasts one cycle. The
       head is then neither cut nor ready and is sent two slots later with
       the stamp of slot s+4, and its payload region may have been written
       again. Also in release 1.0.
     - fault
     - Fixed: one cut flag a FIFO entry (`entry_cut`), set when its lag
       reaches 4 and loaded at the push from the release's 8-bit lag, so an
       entry whose read returns after slot s+4 has begun is cut too. The
       started beat needs none, because it was decided before its slot was
       cut.
     - `test=slots` (one-cycle slot s+4 with a full FIFO, and reads in
       flight over slots s+3 to s+5 of one cycle each)
   * - E10
     - Pins and scan.
     - note
     - No port changes. The E8 and E9 fix adds five flops, which the layout
       ECO makes scan flops in the chains.
     - frozen and scan checks on the ECO'd slice
   * - E11
     - The new path from the `slot_start` input to the bank read, bank
       queue and command clock-gate registers: about 16 cell levels (1.7 ns
       at the slow corner in a synthesis of the patched slice without wires,
       with 1.9 ns to spare after the 4.6 ns input budget), plus the route
       from the pin edge to the macros. It breaks the rule that every slice
       data and control port is registered next to its pin (Kyushu-RLD
       interface, Slice ports).
     - risk
     - The look-ahead needs the boundary a cycle before the pin register
       gives it, so the raw input stays. Kyushu-RLD interface (Slice ports)
       in the patch names `slot_start` as the one port that is also read
       ahead of its pin register, within the same input budget as every
       slice input. In the layout ECO the new cells read the port behind a
       buffer of their own (sign-off's port buffer rule).
     - ECO sign-off port budgets and slice budgets in all four placements:
       in attempt L (run records eco-01, eco-02) the path meets setup by
       0.367 ns at the slow corner inside the slice with the 4.6 ns budget
       (OpenSTA by hand on L's database with its extracted SPEF), by
       3.686 ns or more in flat timing, and both sign-off runs pass


Release 1.3 change
------------------

Release 1.3 takes release 1.1's change into the RTL and mends four faults
against the Kyushu-RLD interface, F1 and F2 in the slice and F3 and F4 in the
top. Both levels are laid out again from the RTL. The change (commits
2488586 to c094bd9) was read by one reviewer with only the requirements, the
plan and the interface, who ran its cases on harnesses of its own (not part
of the repository) against the change and against b4f50d2. The reviewer
found F5, which the change did not cause and which is mended since, and the
asynchronous reset of `SLOTS_PER_SF` in the plan SRAMs' address cone, which
commit 2f1bd28 had already removed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Slot s+2 is shortened by a misaligned strobe, so slot s+3 begins a
       cycles after it (a below 11). The sequencer took a lag of 3 as an
       open window and a ready head whatever time had passed, so the first
       release of slot s was decided at S + 7 + a (a of 1 to 4) or S + 12
       (a of 5 to 10) at the slice, before the rule's cycle, and a burst that
       the cut should have closed went out whole.
     - fault
     - The count from the start of slot s+2 goes on across the boundary
       (`age_prev_reg`), and a lag of 3 opens the window 5 cycles and makes
       the head ready 11 cycles after the start of slot s+2, as a lag of 2
       does. The decision is the first beat slot at or after B + 19.
     - `test=slots` (its units with a short slot s+2: `n` of 1 to 4, slot
       s+2 of 1 to 16 cycles, cuts just after the first decisions)
   * - F2
     - Two bursts of one carrier before the first strobe. The carrier's seen
       flag was set by a header while no slot ran, so the second counted as
       `HDR_ERR` instead of `INACTIVE`.
     - fault
     - A header sets the seen flag only while a slot is in progress.
     - `test=errors` (three bursts of one carrier before the first strobe,
       the third with a bad CRC-16)
   * - F3
     - A read of a core register whose acknowledge has been synchronized
       meets `core_rst_n` falling within the setup and hold window of the
       `pclk` edge that completes it. The core-ready state on `pclk`, the
       core's read data and its error were cleared asynchronously by the core
       reset, and each of the 33 flops of `prdata` and `pslverr` chose between
       the refusal and the answer on its own, so the access could complete
       with `pslverr` 0 and part of `prdata` cleared. The same holds when the
       reset falls at the core edge that loads the answer and raises the
       acknowledge together.
     - fault
     - The core reset reaches `pclk` as a level through a two-stage
       synchronizer without reset (`u_core_state_sync`), so the APB side sees
       its assertion as well as its release only on `pclk` edges. The core's
       read data and error have no reset, and the acknowledge rises one edge
       after they are loaded, so a reset at the loading edge clears the
       acknowledge before the APB side can take the answer.
     - sign-off crossing check: the synchroniser entry of the core reset
       into `pclk` fails when that reset clears a `pclk` flop (run record
       fix-01); the timing of the answer against the acknowledge is read in
       the RTL only
   * - F4
     - A `PLAN_i` write is granted and `core_rst_n` falls inside the plan
       SRAM's setup window before the edge at which the macro writes. The
       SRAM input registers and the registers they read were cleared
       asynchronously, so the macro could see select and write still high
       with part of the address and record already 0, or the select of the
       active plan, and write another word.
     - fault
     - No asynchronous reset reaches the plan SRAMs' input registers or the
       registers that they read: select, write and read are cleared on the
       clock edge, address and write data are never cleared, and the slot
       timer's strobe, counter and plan selection registers, the plan
       store's access request and the register block's command registers
       reset on the clock edge or not at all.
     - the reset-cone check of the own checks (`make reset-cone`); sign-off's
       crossing check does not judge resets within one clock domain
   * - F5
     - A presetn of 3 to 20 ns clears the APB request while the core is
       answering a plan read. The sequencer goes on to RAISE and raises its
       acknowledge without a request behind it, and the next access, started
       after presetn rises, completes on that acknowledge with the previous
       access's data and `pslverr` 0 (169 of 1,640 reviewer runs over widths,
       phases and fall times; 319 of 1,640 at b4f50d2). Where the plan
       store's grant is held back two cycles (the plan reads of a slot
       boundary and of a strobe in the next cycle) and presetn falls inside
       the pclk period after a plan read's request, the next access's
       request is up by the time the service reaches RAISE, and the next
       access completes with the interrupted read's record and `pslverr` 0;
       a write completed so is never done.
     - fault
     - RAISE acknowledges only the request that started the service, and
       only while it is up: the acknowledge follows the synchronized request
       (commit de6ee7d), and a flag set whenever the synchronized request is
       low outside IDLE withholds it from a request that rose after the fall
       (commit b577b22). The next access is then served from IDLE with its
       own command. All 1,640 reviewer runs pass on the first part, and the
       probe runs that showed the second window (zero-delay RTL runs of
       `rld_top` outside the repository) all pass on the flag.
     - `test=apb`: 18 plan writes with a presetn of 1 ns across the phases of
       `clk_core`, presetn at each cycle of plan and `SLOT_CYCLES` writes,
       and 24 plan reads cut by a presetn inside the pclk period after their
       request while a strobe one cycle after a slot boundary holds the
       grant back, each followed at once by a read or a write that is read
       back. Each part fails on the RTL before its mend (tb/README.rst,
       Acknowledge after presetn)

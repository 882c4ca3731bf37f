Kyushu-RLD design plan
======================

Kyushu-RLD is the return-link burst demultiplexer and aligner of a
beam-hopping payload processor, in IHP SG13G2 at 115.2 MHz. Four port slices
take the bursts of 32 MF-TDMA carriers from the demodulator bank on the west
edge, check and stamp them, hold them for two slots, and release them through
a 4x4 crossbar to four output ports on the east edge. The top level owns the
hopping plan, the slot timing, the crossbar, the output framers, the per-beam
counters and the register block.

This document is the specification. What is seen at the ports and registers
is in Kyushu-RLD interface, and the floorplan, port budgets and clock tree
are in Kyushu-RLD floorplan. Where those documents and this one differ from
the architecture notes that came before them, these documents hold.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - SRAMs
   * - partition
     - `rld_slice`
     - `u_slice0` to `u_slice3`
     - 2 x `RM_IHPSG13_1P_512x64_c2_bm_bist` (banks),
       1 x `RM_IHPSG13_1P_256x32_c2_bm_bist` (descriptor table)
   * - top
     - `rld_top`
     -
     - 2 x `RM_IHPSG13_1P_512x32_c2_bm_bist` (plans A and B)

The slice is hardened once and placed four times from one netlist and one
abstract, so it has no per-instance parameter. `CARRIERS` (6 to 8) is a
parameter of `rld_slice` with its default in the RTL. The cell counts of the
first synthesis and the value of `CARRIERS` that they set are recorded in the
run table (runs/).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - `clk_core`
     - 8.68 ns (115.2 MHz)
     - pin
     - everything but the APB side
   * - `pclk`
     - 20 ns (50 MHz)
     - pin
     - APB side of the register block, `irq`

The two clocks are asynchronous. In the `shift` mode both run at 40 ns from the
tester with `scan_en` and `test_mode` at 1. They stay asynchronous, so every
scan chain holds the flops of one domain. Chains 0 to 3 run through the
slices, chains 4 and 6 through the top's own `clk_core` flops, split in two
of about equal length so that no chain sets the shift time alone, and chain 5
through the `pclk` flops.

Clock gates (`rld_clock_gate`, the kit's `sg13g2_slgcp_1` with its test enable
on `scan_en`) gate every register group that has a common enable: carrier
contexts, slot contexts, queue and FIFO storage, beam counters, event counters
and configuration.

Slot alignment
--------------

A slot boundary is defined at the west pins. The top registers the strobe
and every receive beat at the pins, reads the dwell record of each slot after
its boundary, and delays the four receive streams so that the slices see each
beat and the slot it belongs to exactly as they were at the pins.

.. list-table:: Slot pipeline, for a boundary in cycle B at the pins
   :header-rows: 1

   * - edge
     - slot path (north, centre)
     - receive path (west)
   * - B + 1
     - strobe pin register
     - receive pin register
   * - B + 2
     - slot timer: boundary, index, sequence number, plan read address
     - delay stage
   * - B + 3
     - plan SRAM samples the address
     - delay stage
   * - B + 4
     - dwell record in the register at the macro
     - delay stage
   * - B + 5
     - dwell decode: port sharing `n` and `r` for each slice
     - delay stage
   * - B + 6
     - fan-out register next to each slice
     - delay register next to each slice
   * - B + 7
     - slice pin register: `slot_start` seen in the slice
     - slice pin register: first beat of the slot seen in the slice

Every boundary, strobe or counter wrap, goes through the same pipeline, so
the dwell of slot 0 is read from the plan that its strobe makes active, with
no read-ahead. The slot timer decides the boundary from the strobe register
and its own counter in the same cycle, so a counter wrap and an on-time strobe
give the same timing.

Slice
-----

Receive stage. The pin registers take every beat. The carrier number selects
one of `CARRIERS` carrier contexts.

Parser. Each carrier context holds its state (idle, payload), the expected
length, the count of payload words, the running CRC-16, the half-filled
64-bit word, the slot sequence number latched at the header, and a bad flag.
The header is checked in the cycle after the pin register, and the slot
context of the current slot tells whether the dwell is active. The CRC-16 is
updated 32 bits a cycle with an XOR matrix. Two payload words make one 64-bit
bank word.

Addressing. A bank word address is {slot_seq mod 4, carrier, word[4:0]}, ten
bits, with word[0] choosing the bank, so a release that reads consecutive words
alternates banks. Each bank address is {slot_seq mod 4, carrier, word[4:1]}.
Payload of a dropped burst stays in the bank but is never released, because
no valid descriptor points at it.

Write queues. Each bank has a queue of eight words. A bank takes a queued
write in any cycle in which the release does not read it. Reads come first,
and the release reads each bank at most every other cycle, so the queue drains
at least as fast as words arrive (one word every two cycles at most).

Descriptors. A good burst writes its descriptor at its trailer, into entry
{slot_seq mod 32, carrier} of the 256x32 table: slot sequence tag (8 bits),
length minus one (6), terminal identifier (8). A valid array of 32 x
`CARRIERS` flops beside the table is cleared by reset, cleared row by row when
a slot begins (row slot_seq mod 32), and set with the descriptor write. The
sequencer releases only an entry whose valid bit is set and whose tag equals
the slot being released, so a stale entry, an entry from before a reset and
the payload of a dropped burst never go out.

Slot context. Four entries, indexed by slot_seq mod 4, hold each slot's
superframe number, slot index, dwell (active, port, beam) and sharing (`n`,
`r`). The entry of slot s is written when slot s begins and is read for its
bursts' headers (active flag) and for their release (stamp and port).

Release sequencer. At the slice, slot s+2 begins in cycle T (cycle B + 7 of
the interface's Release section). The sequencer then:

- finds the first carrier of slot s whose valid bit is set, by priority over
  the valid row, in cycle T + 6, after the last descriptor writes of slot s
  have landed,
- reads its descriptor (two cycles to the register at the macro) and checks
  the tag,
- takes the release decision of its first burst in its first beat slot at or
  after T + 12, which is T + 12 + r unless slot s+3 began early and moved the
  beat slots, and issues the first bank read on the same edge,
- while a burst is in transfer, finds and reads the next descriptor, so the
  next header follows the last payload beat in the next beat slot.

A beat is started only in a beat slot and while the ready level allows it.
Payload beats read the bank on their start edge and pass the register at the
macro to the output register.

Cut. When slot s+4 begins at the slice, the release of slot s stops. A burst
whose header has gone out and whose last beat has not is closed with a beat of
data 0 tagged last and truncated, in the next beat slot, and its bank reads
in flight are discarded. The rest of slot s is dropped with one `LATE_DROP`
event a burst.

Release latency
---------------

.. list-table:: Uncontended release, from the release decision (cycle 0)
   :header-rows: 1

   * - cycle
     - register
   * - 0
     - release decision and first bank address register (slice)
   * - 1
     - bank samples the address, header beat formed
   * - 2
     - header beat in the slice output register, first bank word in the
       register at the macro
   * - 3
     - header in the crossbar FIFO (top, centre strip), first payload beat in
       the slice output register
   * - 4
     - port arbiter and crossbar output register (crossbar region)
   * - 5
     - transit register, on the way from the crossbar region to the east band
   * - 6
     - framer register
   * - 7
     - east output register at the pins

The bound is 8 cycles. The transit register takes one of the two spare
stages, so that no path from the crossbar's FIFO read and arbitration runs
the length of the band in the same cycle (Crossbar). One stage is left. A
stage added on the slice-to-FIFO path also lengthens the ready loop, and the
FIFO gets two more entries for it.

Port sharing
------------

The requirements count two slices on one port as no contention, and a port
can send 528 beats in a 528-cycle slot, exactly the output of two full slices.
A beat-by-beat arbiter alone serves them, but each slice then drains at half
its rate, its FIFO fills, and later headers wait behind up to eight beats, so
the latency of all but the first burst grows far past 8 cycles. The top
therefore gives each slice, with its dwell, the count `n` of active slices on
its port and its rank `r`, and the slice starts beats only in cycles where its
slot cycle count mod `n` is `r`. Two slices then alternate cycle by cycle, no
queue forms, every beat keeps its seven-cycle latency, and 2 x 8 x 33 beats fit
the slot exactly. With three or four slices the same slots give each a third
or a quarter of the port, and the cut rule removes what does not fit.

`SLOT_CYCLES` must be at least 66 x `CARRIERS`. A shorter slot with full
bursts on every carrier would need more output beats than a shared port has,
and the backlog would grow every slot until releases are cut. The register
rejects smaller values.

Top
---

Receive pipeline. Pin registers on the west edge and the delay stages of the
slot pipeline, the last one next to each slice. During `core_rst_n` the pin
registers hold `valid` low.

Slot timer. It counts cycles within the slot and slots within the superframe,
applies the strobe rules, holds the superframe number and the 8-bit slot
sequence number, and selects the active plan. The plan selection, plan valid
flag and armed swap are cleared by `core_rst_n`.

Plan store. Plans A and B are two 512x32 SRAMs. The active one is read once
a slot, the shadow one by the register block. An APB plan access waits one
cycle when it meets the slot read. The plans are kept through a core reset,
so no asynchronous reset may change the SRAMs' inputs between clock edges.
Their input registers have no asynchronous reset (select, write and read are
cleared on the clock, address and write data are not cleared), and the
registers that they read reset on the clock edge or not at all: the slot
timer's strobe, counter and plan selection registers, the plan store's access
request and the register block's command registers.

Dwell fan-out. The decode register computes `n` and `r` for every slice from
the four dwell bytes, and a register next to each slice drives its slot
inputs.

Crossbar. Each slice's release bus lands in a FIFO of eight beats at the
centre strip. The ready loop across the slice boundary is three cycles each
way, so six entries take the beats in flight and two more keep the port
streaming. Each port picks, beat by beat and round-robin over slice index,
among the FIFO heads that are for it, whenever its credit count is above 0.
The arbiter replaces tag bits 7:6 (the port) with the source slice.

The four FIFOs, the four port arbiters and the credit counts stand together
in one placement region where the centre strip meets the east band, because
the loop from a FIFO head through the arbiters' grant to the FIFO's pop and
next head request closes in one cycle and cannot be pipelined without idle
beats. Each port's crossbar output register is followed by a transit
register, and the beat then reaches the framer in the east band. The
credit count of a port stands with its arbiter, and only the credit pin
register stands at the east edge.

Framers. One register stage for each port that tracks the beam of each
source slice's open burst from its header and signals a delivered burst at a
last beat that is not truncated. Only the arbiter's credit count gates beats.

Beam counters. 32 counters of 32 bits in the centre strip. Each takes the sum
of up to four increments a cycle, one from each port. The add is split in two
registered halves: the low 16 bits take the increment and register their
carry, and the high 16 bits take that carry in the next cycle. A counter read
samples both halves and the pending carry on one edge and adds the carry to
the high half in a second register, so a read returns exactly the count of
bursts delivered up to its sample cycle. A clear wins over an increment in
its cycle and drops a pending carry.

Clock-gate enables from the register block. A clear or a read sample that the
register block asks of a counter group is registered once beside the clock
gates that it drives, and acts one cycle later. For the beam counters the
index is decoded before that register, into one clear select and one sample
select for each counter, so the sample is an AND-OR of the counters behind
their selects and no index fans out to all 32 counters in the sampling
cycle (in run top-11 that fan-out took 5.5 of the 8.6 ns of the read-sample
path). The configuration writes (`SLOT_CYCLES`, `SLOTS_PER_SF`, `IRQ_ENABLE`)
and the plan-window request at the plan store, whose write data register is
gated, are registered in the same way. The register block allows for that
cycle before it answers the access. After the decode cycle it issues writes
in one cycle and waits two more, in which the registered requests act and the
beam counter read settles, and then answers. A plan-window access is answered
on its grant, which comes at least one cycle after the request.

Register block. The APB side holds `ID` and `STATUS` and the handshake. Every
other register lives in the `clk_core` domain. An access raises a level
request that crosses to the core through a two-stage synchronizer. The core
performs it with the address, data and direction held on the APB side, and
answers with a level acknowledge and the read data. The APB side completes the
access when the acknowledge arrives, drops the request, and starts no new
request until the acknowledge has fallen. The held address, data and
direction have no reset and are loaded only when neither the request nor the
acknowledge is high, so they are stable whenever the core can sample them.
The acknowledge synchronizer on the APB side has no reset either, so after a
`presetn` it still shows an acknowledge that the core has not yet dropped.
The core's reset state reaches the APB side through a two-stage synchronizer
on `pclk`, which delays its assertion as well as its release, so no APB flop
sees the reset fall between its edges. While it shows reset the APB side
completes core accesses after one wait state with `pslverr`. The core's read
data and error have no reset, because an answer that the APB side has already
taken must stay whole through a core reset, and the core raises its
acknowledge one edge after it loads them, so a reset that falls at the
loading edge clears the acknowledge first.

Resets. `core_rst_n` is synchronized in the top (`rld_reset_sync`) and
reaches each slice's `rst_n` through one register next to the slice. Each
slice registers it once more. In test mode the reset is taken from the pin
after the last register of each path, in the top and inside the slice, so no
scan flop resets logic during a shift. `presetn` has its own synchronizer on
`pclk`.

Minimum reset width. `core_rst_n` must stay low for at least 64 `clk_core`
cycles. The switch returns every credit within 48 cycles, so every credit of
a beat sent before the reset arrives while the reset still holds the credit
counts, and is ignored. The counts then restart at the switch's full buffer
depth of 32, which is exactly the space the switch has.

Memories and the SRAM clock
---------------------------

.. list-table:: SRAM timing at the slow corner (kit Liberty)
   :header-rows: 1

   * - SRAM
     - count
     - size (um)
     - read (clock to output)
   * - 512x64
     - 8
     - 784.48 x 191.34
     - 6.4 to 6.6 ns
   * - 256x32
     - 4
     - 416.64 x 118.78
     - 5.1 to 5.3 ns
   * - 512x32
     - 2
     - 416.64 x 191.34
     - 6.4 to 6.6 ns

The read path is clock-to-output plus the setup of the register at the macro,
against 8.68 ns less 0.26 ns of uncertainty and 5% derate on the clock paths.
That leaves about 1 ns, so every SRAM output goes straight into a register
placed at the macro pins, inside its wrapper, and every SRAM input comes
straight from a register. The SRAM clock pins are fed from an earlier point of
the tree than the registers, about 0.7 ns early at the slow corner, which adds
that margin to the read path and reduces hold buffering at the inputs (whose
hold need is 0.85 to 1.05 ns at the slow corner). Each wrapper ties the BIST
pins low, the byte mask high and `A_DLY` high.

Sizes and floorplan
-------------------

The slice stands at each corner of the die with its pin edge toward the
centre strip, and the top's logic fills a cross between the slices. The
derivation of the slice and die outlines, the band and strip sizes, the slice
port budgets and the clock tree is in Kyushu-RLD floorplan, with the figures
of the run that settled each.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - `clk_core`
     - 8.68 ns, setup uncertainty 0.26 ns, hold 0.05 ns, 5% OCV
   * - `pclk`
     - 20 ns, setup uncertainty 0.6 ns
   * - corners
     - slow (1.08 V, 125 C) for setup and hold, fast for hold
   * - west input delay
     - 3.9 ns
   * - east output and credit input delay
     - 4.3 ns
   * - north input delay
     - 3.5 ns
   * - APB input and output delay
     - 9 ns on `pclk`
   * - shift mode
     - 40 ns on both clocks
   * - release latency
     - at most 8 cycles without contention
   * - throughput
     - 32 bits a cycle on each west port (14.7 Gb/s in all)
   * - slice utilization
     - 52%
   * - outline
     - rectangle, width 1.5 times height, fixed at RTL freeze
   * - channels between slices
     - at most 30 um
   * - slice layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1
   * - top layers
     - signals up to TopMetal1, grid Metal5, TopMetal1, TopMetal2
   * - static IR drop
     - 1.5% in the slice and 1.5% at the top, 3% in all

Verification
------------

A Python reference model (model/) computes the east-port traffic, the events
and the register values for a stimulus, from this specification. The
self-checking testbench (tb/) drives the four west ports, the north timing,
the credits and APB, and checks every east beat against its own scoreboard.
Its runs are listed in the testbench's own table (tb/README.rst), each with the
review case that it covers (Kyushu-RLD design review). The workload run drives
all four slices every cycle for several superframes and prints `FIGURE
rx_gbps` (bits of the bursts that are delivered intact at the east ports,
counted as they were accepted at the west ports, header and trailer beats
included, per second of `clk_core` time) and `FIGURE release_latency_cycles`
(the worst latency of an uncontended burst, as defined in the interface).

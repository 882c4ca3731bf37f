Kyushu-RLD interface
====================

This is what `rld_top` and its port slice `rld_slice` show at their ports and
registers. A testbench that drives the pins as described here and checks the
rules below verifies the design. Cycle numbers count rising edges of
`clk_core` unless a line says otherwise.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - clock
     - meaning
   * - `clk_core`
     - in
     - south
     - (clock)
     - 115.2 MHz core clock (8.68 ns)
   * - `core_rst_n`
     - in
     - south
     - async
     - core reset, active low, at least 64 `clk_core` cycles wide
   * - `rxK_valid` (K = 0..3)
     - in
     - west
     - clk_core
     - a beat is present
   * - `rxK_start`
     - in
     - west
     - clk_core
     - the beat is a burst header
   * - `rxK_end`
     - in
     - west
     - clk_core
     - the beat is a burst trailer
   * - `rxK_carrier[3:0]`
     - in
     - west
     - clk_core
     - carrier of the beat, 0 to `CARRIERS` - 1
   * - `rxK_data[31:0]`
     - in
     - west
     - clk_core
     - beat data
   * - `txK_valid`
     - out
     - east
     - clk_core
     - a beat is sent
   * - `txK_tag[7:0]`
     - out
     - east
     - clk_core
     - beat tag (see Tag)
   * - `txK_data[63:0]`
     - out
     - east
     - clk_core
     - beat data
   * - `txK_credit`
     - in
     - east
     - clk_core
     - one cycle high returns one beat of switch buffer space
   * - `sf_strobe`
     - in
     - north
     - clk_core
     - superframe start, one cycle high
   * - `sf_number[31:0]`
     - in
     - north
     - clk_core
     - number of the superframe that the strobe starts
   * - `pclk`
     - in
     - south
     - (clock)
     - 50 MHz APB clock, asynchronous to `clk_core`
   * - `presetn`
     - in
     - south
     - async
     - APB reset, active low
   * - `psel`, `penable`, `pwrite`, `paddr[11:0]`, `pwdata[31:0]`
     - in
     - south
     - pclk
     - APB3 request
   * - `prdata[31:0]`, `pready`, `pslverr`
     - out
     - south
     - pclk
     - APB3 response
   * - `irq`
     - out
     - south
     - pclk
     - interrupt, level, high while an enabled status bit is set
   * - `scan_en`, `test_mode`
     - in
     - south
     - (static)
     - 0 in functional mode, 1 during scan shift
   * - `scan_in[6:0]`, `scan_out[6:0]`
     - in, out
     - south
     - (shift)
     - scan chains (see Scan)

All outputs come straight from registers. Port timing budgets are in the plan
(Targets).

Receive ports
-------------

Each west port carries the bursts of one carrier group of `CARRIERS` (8)
MF-TDMA carriers. Port K feeds slice K. There is no backpressure: a beat is
taken in every cycle in which `rxK_valid` is high. Beats of different carriers
interleave freely, one beat per cycle at most.

A burst is one header beat (`rxK_start` high), 1 to 64 payload beats, and a
trailer beat (`rxK_end` high), all with the same `rxK_carrier`.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - terminal identifier
   * - 23:18
     - payload length in 32-bit words, minus one (`LEN` - 1)
   * - 17:8
     - reserved, 0
   * - 7:0
     - header check: CRC-8, polynomial 0x07, initial value 0x00, over bytes
       31:24, 23:16 and 15:8 in that order, no reflection, no final XOR

.. list-table:: Trailer beat
   :header-rows: 1

   * - bits
     - field
   * - 31:16
     - ignored
   * - 15:0
     - CRC-16 of the payload: polynomial 0x1021, initial value 0xFFFF, no
       reflection, no final XOR, over the payload bytes in order, each word
       most significant byte first

A burst is good when all of these hold, and it is then buffered and released:

- its header check matches and its reserved bits are 0,
- exactly `LEN` payload beats of its carrier arrive between header and trailer,
- its CRC-16 matches,
- its slice's dwell is active in the slot of its header (see Slots),
- it is the first header of its carrier in that slot,
- its trailer arrives before the slot after next begins (a burst may end in
  the slot after its own),
- the slice's write queue did not overflow while it arrived.

A burst that fails one of these is dropped whole, and one event is counted
for it (see Events). A header with a bad check or reserved bits still opens a
burst, which is dropped at its trailer, so its payload and trailer beats are
part of it. Every header that arrives while a slot is in progress counts
toward the one-header-per-slot rule, a bad one too. A beat
with `rxK_carrier` at or above `CARRIERS`, a payload or trailer beat on a
carrier with no open burst, and a beat with both `rxK_start` and `rxK_end`
high are discarded and counted as header errors. A header on a carrier whose
burst is still open drops the open burst as a length error and opens the new
one. A burst still open when the slot after next begins is dropped as a
length error, and its later beats are discarded beats.

Slots
-----

Time is divided into slots of `SLOT_CYCLES` cycles (register, at least
66 x `CARRIERS` = 528), numbered 0 to `SLOTS_PER_SF` - 1 (register, 1 to 512)
within a superframe. Slot boundaries are defined at the west pins: a beat
presented in the same cycle as a slot's first cycle belongs to that slot.

- `sf_strobe` high in cycle B makes B the first cycle of slot 0 and loads
  `sf_number` as the superframe number.
- Every later slot begins `SLOT_CYCLES` cycles after the one before. A change
  of `SLOT_CYCLES` takes effect at the next boundary.
- After slot `SLOTS_PER_SF` - 1 the counter wraps to slot 0. A strobe in the
  first cycle of that wrap is on time.
- A strobe in any other cycle is misaligned: the slot in progress ends and
  slot 0 begins in the strobe cycle, with the superframe number from the pins.
  The event `STROBE_MISALIGNED` is raised.
- A wrap with no strobe in its first cycle is a missing strobe: slot 0 begins
  anyway, the superframe number is the previous one plus 1, no plan swap takes
  effect, and `STROBE_MISSING` is raised.

Early and late strobes fall under these two rules. A late strobe gives a
missing-strobe wrap followed by a misaligned strobe, so two slots are stamped
slot 0, the first with the predicted superframe number and the second with
the number from the pins. A shortened slot shortens the release window of the
slot two before it, so the cut rule (Release) can remove releases that a full
slot would have sent.

After `core_rst_n` no slot is in progress until the first strobe. Bursts that
arrive before it are dropped as inactive, and one still open when slot 1
begins is dropped then, its later beats being discarded beats. The first
strobe raises no event, and its slot has sequence number 0. A `SLOTS_PER_SF`
written below the slot index in progress makes the counter wrap at the end of
that slot.

A free-running 8-bit slot sequence number counts every slot begun, including
shortened ones. It tags everything that is reused slot by slot.

Hopping plan and dwells
-----------------------

The plan has 512 dwell records of 32 bits, one for each slot index. The byte
of record i for slice K is bits 8K+7 to 8K:

.. list-table:: Dwell byte
   :header-rows: 1

   * - bits
     - field
   * - 7
     - active
   * - 6:5
     - output port (0 to 3)
   * - 4:0
     - beam (0 to 31)

Two plan memories hold the active and the shadow plan. Software writes the
shadow plan through the plan window and arms a swap (`CONTROL.ARM_SWAP`). The
swap takes effect at the next on-time or misaligned strobe: that strobe's
slot 0, and every slot after it, uses the new active plan, and the old one
becomes the shadow. A missing-strobe wrap does not swap.

The plan is valid once the first swap after `core_rst_n` has taken effect.
While it is not, every dwell is inactive, so no burst is delivered under a
plan that software has not committed since the reset.

A burst is stamped with the superframe number, slot index and beam of the
slot of its header, and is released to the output port of its slice's dwell
in that slot.

Release
-------

Each slice releases slot s in the slot s+2 window. Let B be the first cycle of
slot s+2 at the west pins. Within slot s, bursts go out in carrier order, each
as one header beat followed by its payload beats with no gap.

Port sharing. For each slot, the active slices that name the same output port
share it. `n` is their number (1 to 4) and `r` is the slice's rank among them
in order of slice index (0 to n-1). A slice starts release beats only in its
own beat slots: cycles in which (cycles since its current slot began) mod n =
r. Here `n` and `r` are those of the slot being released. The first cycle of a
slot still counts on from the slot before (the count there is the previous
slot's length), because the slice learns of the boundary only in that cycle.
The two counts agree when `SLOT_CYCLES` is a multiple of 12, as 528 is. All
slices see every slot begin in the same cycle, so two slices that release the
same slot to one port never start a beat in the same cycle. The release
decision of a burst is the start of its header beat.

Timing, when credits are available:

- The release decision of the first burst of slot s is in the slice's first
  beat slot at or after cycle B + 19, which is B + 19 + r unless a shortened
  slot has moved the beat slots. Its header beat is on the east pins seven
  cycles later (B + 26 + r when the beat slots have not moved).
- The decision of each later burst of slot s is in the first beat slot after
  the one in which the previous burst's last beat started.
- Every beat is on the east pins seven cycles after it starts, so the payload
  beats of a burst follow its header in the slice's next beat slots.
- Release latency is the count of cycles from a burst's decision to its
  header beat at the east pins. It is 7 when no credit wait and no release of
  another slot on the same port delays the beat. The specification's bound is
  8.
- A slot whose release is not finished goes on into the next window, and
  slot s+1 begins after it. The first decision of slot s+1 is then in a beat
  slot after the last beat of slot s starts, or after the cut of slot s, and
  how many cycles later is free.

Cut. When slot s+4 begins at the slice (cycle B' + 7, B' being its first
cycle at the west pins), the release of slot s stops, and no beat of slot s
starts in that cycle or later but the closing beat:

- A burst whose header has started and whose last beat has not gets one
  closing beat in the first beat slot at or after the cut in which the ready
  level allows a beat: data 0, tag last and truncated. Its other payload
  beats are not sent.
- Every burst of slot s whose header has not started is not sent.
- One `LATE_DROP` event is counted for each truncated and each unsent burst.

Every burst that a port opens is therefore closed by a beat tagged last, except
when `core_rst_n` falls (Resets).

Output ports
------------

.. list-table:: Header beat (`txK_tag` bit 5 set)
   :header-rows: 1

   * - bits
     - field
   * - 63:32
     - superframe number
   * - 31:23
     - slot index
   * - 22:18
     - beam
   * - 17:15
     - carrier
   * - 14:9
     - payload length in 32-bit words, minus one
   * - 8:1
     - terminal identifier
   * - 0
     - 0

Payload beat j carries payload words 2j (bits 63:32) and 2j+1 (bits 31:0). A
burst of odd length has 0 in bits 31:0 of its last beat. A burst of `LEN`
words has 1 + ceil(`LEN`/2) beats.

.. list-table:: Tag
   :header-rows: 1

   * - bits
     - field
   * - 7:6
     - source slice (0 to 3)
   * - 5
     - first: the header beat of a burst
   * - 4
     - last: the last beat of a burst
   * - 3
     - truncated: the burst was cut, and this closing beat carries no data
   * - 2:0
     - carrier

Beats of different slices may interleave on one port. Beats of one slice
never do: its bursts leave in order, each whole or truncated. While
`txK_valid` is low, `txK_tag` and `txK_data` carry no meaning and their value
is free, except in reset.

Credits. Each port keeps a credit count of the switch's buffer space, 32 beats
after reset. A beat is sent only when the count is above 0, and each beat
takes one. A cycle with `txK_credit` high returns one, and a credit returned
in cycle C counts for beats on the east pins from cycle C + 6. The switch must
return the credit of every beat within 48 cycles of receiving it, so that a
`core_rst_n` of the minimum width outlasts every credit in flight. Credits
are ignored until the core has left reset (see Resets).

A port never idles while a beat for it is waiting and its count is above 0.
With one or two slices on a port and credits returned within 20 cycles, no
beat waits.

Beam counters. Every burst that leaves an east port with a last beat that is
not truncated adds 1 to the counter of its beam (from its header beat). Four
ports can end bursts of one beam in the same cycle, and the counter then
adds 4.

Events
------

.. list-table::
   :header-rows: 1

   * - event
     - raised for
   * - `HDR_ERR`
     - a header with a bad check or reserved bits, a second header of one
       carrier in one slot, a discarded beat (Receive ports)
   * - `LEN_ERR`
     - a burst with fewer or more payload beats than `LEN`, or still open when
       the slot after next begins
   * - `CRC_ERR`
     - a burst of the right length with a bad CRC-16
   * - `INACTIVE`
     - a burst whose header arrived with its slice's dwell inactive, or with no
       slot in progress
   * - `LATE_DROP`
     - a burst truncated or not sent by the cut rule
   * - `OVERRUN`
     - a burst that lost a payload word to a full write queue
   * - `STROBE_MISALIGNED`, `STROBE_MISSING`
     - the strobe rules in Slots

Each dropped burst counts once, under the first rule that it breaks in this
order: header, inactive, overrun, length, CRC. Each event output of a slice
pulses at most once a cycle, and different events can pulse in the same
cycle. A pulse comes some cycles after its cause, so the order and timing of
pulses are free and only the counts are specified. Slice events are counted
in 16-bit wrapping counters, one for each event output of each slice, and
every event sets its bit in `IRQ_STATUS`.

Registers
---------

APB3, 32-bit data, byte address `paddr[11:0]`, bits 1:0 ignored. Registers are
held in the `clk_core` domain and reached through a handshake, so an access
takes a few cycles of both clocks (`pready` low meanwhile), except `ID` and
`STATUS`, which answer after one wait state (`pready` high in the second cycle
of the access phase). `pslverr` is set for:

- an address outside the map,
- a value outside the range of `SLOT_CYCLES` or `SLOTS_PER_SF`, all 32 bits
  compared (the register keeps its value),
- a plan-window write while a swap is armed,
- any access but `ID` and `STATUS` while `core_rst_n` is in effect (see
  Resets).

Writes to read-only registers are ignored without an error.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - `ID`
     - RO
     - 0x524C4401
     - identification
   * - 0x004
     - `STATUS`
     - RO
     - (live)
     - bit 0 core in reset, bit 1 active plan (0 = A), bit 2 swap armed,
       bit 3 plan valid, bit 4 slots running
   * - 0x008
     - `CONTROL`
     - W
     - 0
     - bit 0 `ARM_SWAP`: writing 1 arms a swap (reads 0); bits 31:1 are
       ignored
   * - 0x00C
     - `SLOT_CYCLES`
     - RW
     - 528
     - bits 15:0, slot length in cycles, 66 x `CARRIERS` to 65535
   * - 0x010
     - `SLOTS_PER_SF`
     - RW
     - 512
     - bits 9:0, 1 to 512
   * - 0x014
     - `IRQ_STATUS`
     - W1C
     - 0
     - bit 0 `HDR_ERR`, 1 `LEN_ERR`, 2 `CRC_ERR`, 3 `INACTIVE`, 4
       `LATE_DROP`, 5 `OVERRUN` (any slice), 6 `STROBE_MISALIGNED`, 7
       `STROBE_MISSING`; bits 31:8 are ignored
   * - 0x018
     - `IRQ_ENABLE`
     - RW
     - 0
     - bits 7:0, as `IRQ_STATUS`; bits 31:8 are ignored
   * - 0x01C
     - `SLOT`
     - RO
     - 0
     - bits 8:0 slot index, bits 23:16 slot sequence number
   * - 0x020
     - `SUPERFRAME`
     - RO
     - 0
     - current superframe number
   * - 0x100 + 0x20 K + 4 E
     - `EVENTS_K_E`
     - RW
     - 0
     - bits 15:0, count of event E of slice K (E: 0 `HDR_ERR`, 1 `LEN_ERR`,
       2 `CRC_ERR`, 3 `INACTIVE`, 4 `LATE_DROP`, 5 `OVERRUN`); any write
       clears it
   * - 0x200 + 4 b
     - `BEAM_b`
     - RW
     - 0
     - delivered bursts of beam b (0 to 31), wrapping; any write clears it
   * - 0x800 + 4 i
     - `PLAN_i`
     - RW
     - (kept)
     - dwell record i (0 to 511) of the shadow plan

`irq` is high while any bit of `IRQ_STATUS` and `IRQ_ENABLE` are both set,
a few cycles of both clocks after the event.

Where requests meet
-------------------

- Bank read against bank write: reads win, and writes wait in a queue of 8
  words per bank. A release reads the two banks alternately, so each bank is
  free at least every other cycle. A full queue drops the burst whose word
  could not be queued (`OVERRUN`). No west sequence can fill a queue,
  conforming or not: a bank word takes two beats of one carrier, so in any
  W cycles at most (W + `CARRIERS`) / 2 words arrive, and each bank is free
  for writes in at least W / 2 of them. A queue therefore never holds more
  than `CARRIERS` / 2 waiting words, and `OVERRUN` is never raised. The
  event and its counter stay as a guard.
- Descriptor read against descriptor write: reads win, and the descriptor
  write of a burst waits in a queue. The write lands before the release
  window of its slot opens.
- Several slices on one port: beat slots keep apart the slices that release
  the same slot (Release). If a credit wait, or the releases of different
  slots, queue beats from several slices, the port serves them beat by beat
  in round-robin order of slice index.
- APB plan-window access against the per-slot plan read: the plan read wins,
  and the APB access waits one cycle.
- Four increments of one beam counter in one cycle: all four are counted.
- A swap armed in the same cycle as the strobe is seen by the core: it takes
  effect at the next strobe, not this one.
- A write to `SLOT_CYCLES` during a slot: the slot in progress keeps its
  length.
- A counter cleared in the same cycle as it counts: the clear wins and the
  count of that cycle is lost.
- An `IRQ_STATUS` bit cleared in the same cycle as its event: the event wins
  and the bit stays set.

Resets
------

`core_rst_n` and `presetn` are asynchronous. Each is applied at once and
released on its own clock after synchronization. The registers that the plan
SRAMs read see `core_rst_n` on the next `clk_core` edge, so that a plan write
that meets the reset leaves the kept contents whole.

`core_rst_n` alone clears the `clk_core` state: slot timer, plan
selection and validity, armed swap, configuration (to the reset values
above), counters, queues, descriptor valid bits and credit counts. The SRAM
contents are kept, but no stale entry is ever released, because every
descriptor must be written again after the reset to be valid.

In functional mode the core leaves reset inside on the second rising edge of
`clk_core` that sees `core_rst_n` high. The west ports, the strobe and
`txK_credit` are heard from the cycle that this edge begins, and ignored
before it. While `core_rst_n` is low, and until the core has left reset
inside:

- every east output (`txK_valid`, `txK_tag`, `txK_data`) is 0,
- APB accesses but `ID` and `STATUS` complete with `pslverr`, and `STATUS`
  bit 0 reads 1.

The APB side takes the core's reset state through a synchronizer on `pclk`,
so it sees `core_rst_n` fall a few cycles late. Every access that completes
more than three `pclk` cycles after the fall sees the reset. One that
completes earlier may be answered as if the core were running: `STATUS` bit 0
reads 0, and an access that the core had already answered completes with that
answer's read data and `pslverr`. An access that the core had not answered
completes with `pslverr`.

A burst that an east port had opened is left open: the switch sees its last
beat never come, and must discard a partial burst when the next header beat
from the same source slice arrives. After the reset, the plan is invalid until
software arms a swap and a strobe arrives. A plan-window write that the reset
meets either writes its record whole or does not write it, and no other record
changes. A write that completes without `pslverr` has been written.

`presetn` alone resets only the APB side: the bus outputs, the handshake
request and `irq`'s register. The core keeps its configuration and traffic
goes on. A `presetn` during an access leaves the register either written or
not, never corrupted, because the address and data that the core samples are
held without reset and loaded only while no request or acknowledge is in
flight.

An access that starts in the first cycle after `presetn` rises is served
normally. An access that starts after `core_rst_n` rises is served normally
once `STATUS` bit 0 reads 0, which takes up to two `clk_core` and three `pclk`
cycles. Until then it completes after one wait state with `pslverr`. No access
ever completes on an acknowledge left over from before a reset.

Slice ports
-----------

Slice K is instance `u_sliceK`. All its data and control ports are registered
next to their pins, inside the slice. `clk_core`, `rst_n`, `scan_en`,
`test_mode`, `scan_in` and `scan_out` are not. The beat-slot look-ahead of the
release also reads `slot_start` ahead of its pin register, to learn of a
boundary one cycle early. That path is held to the same input budget as every
slice input, and no other port is read ahead of its register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - `clk_core`, `rst_n`
     - in
     - clock and reset (from a register next to the slice in the top)
   * - `rx_valid`, `rx_start`, `rx_end`, `rx_carrier[3:0]`, `rx_data[31:0]`
     - in
     - receive beats, aligned with the slot inputs
   * - `slot_start`
     - in
     - one cycle high as a slot begins at the slice
   * - `slot_index[8:0]`, `slot_seq[7:0]`, `sf_number[31:0]`
     - in
     - stamp of the slot that begins, valid with `slot_start`
   * - `dwell_active`, `dwell_port[1:0]`, `dwell_beam[4:0]`
     - in
     - this slice's dwell byte for the slot, valid with `slot_start`
   * - `dwell_share[1:0]`, `dwell_rank[1:0]`
     - in
     - n - 1 and r of the slot's port sharing, valid with `slot_start`
   * - `rel_valid`, `rel_tag[7:0]`, `rel_data[63:0]`
     - out
     - release beat; `rel_tag` bits 7:6 carry the output port, and the top
       puts the source slice there
   * - `rel_ready`
     - in
     - the top can take beats (see below)
   * - `ev_hdr_err`, `ev_len_err`, `ev_crc_err`, `ev_inactive`,
       `ev_late_drop`, `ev_overrun`
     - out
     - one cycle high for each event
   * - `scan_en`, `test_mode`, `scan_in[3:0]`, `scan_out[3:0]`
     - in, out
     - four scan chains of `clk_core` flops

The slice sees a beat and the slot that it belongs to exactly as they were
aligned at the west pins: `slot_start` comes in the same cycle as the first
beat of that slot.

Ready. A header is presented only if `rel_ready`, as sampled by the slice
three cycles before, was high, and a payload beat only if the samples three
and four cycles before were both high. The slice presents each beat that is
due in the first of its beat slots in which this holds. At most three beats
follow the cycle in which `rel_ready` falls at its pins. The top keeps
`rel_ready` high while its crossbar FIFO (8 beats) can take every beat in
flight.

Scan
----

In shift mode (`scan_en` = 1, `test_mode` = 1, both clocks at 25 MHz) the
chains shift one bit a cycle from `scan_in[c]` to `scan_out[c]`. Chains 0 to
3 hold `clk_core` flops and run through `u_slice0` to `u_slice3` in turn,
each slice contributing its own chain c. Chains 4 and 6 hold the top's other
`clk_core` flops, split in two, and chain 5 the `pclk` flops. In test mode
every reset is taken from its pin after the last register of the reset path,
so a shift never resets a flop. With `scan_en` = 0 and `test_mode` = 0 the
scan ports have no effect, and `scan_out` is 0 in the RTL, before the chains
are stitched.

"""Reference model of Kyushu-RLD at its pins: west bursts in, east beats, events and registers out."""

from dataclasses import dataclass, field

# DESIGN CONSTANTS
CARRIERS = 8
SLICES = 4
PORTS = 4
SWITCH_DEPTH = 32
MAX_LENGTH = 64
SLOT_MINIMUM = 66 * CARRIERS
SLICE_DELAY = 7          # a boundary at the pins reaches the slice seven cycles later
FIRST_DECISION = 19      # first release decision of a window, after the window's pin boundary
PIN_LATENCY = 7          # release decision to east pins
ID_VALUE = 0x524C4401

EVENT_NAMES = ["HDR_ERR", "LEN_ERR", "CRC_ERR", "INACTIVE", "LATE_DROP", "OVERRUN"]
HDR_ERR, LEN_ERR, CRC_ERR, INACTIVE, LATE_DROP, OVERRUN = range(6)
PRIORITY = [HDR_ERR, INACTIVE, OVERRUN, LEN_ERR, CRC_ERR]   # a dropped burst counts under the first it breaks
STROBE_MISALIGNED, STROBE_MISSING = 6, 7

# REGISTER MAP
ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_CONTROL = 0x008
ADDR_SLOT_CYCLES = 0x00C
ADDR_SLOTS_PER_SF = 0x010
ADDR_IRQ_STATUS = 0x014
ADDR_IRQ_ENABLE = 0x018
ADDR_SLOT = 0x01C
ADDR_SUPERFRAME = 0x020


def events_address(slice_index, event):
    return 0x100 + 0x20 * slice_index + 4 * event


def beam_address(beam):
    return 0x200 + 4 * beam


def plan_address(index):
    return 0x800 + 4 * index


# CHECK CODES

def crc8(data):
    value = 0
    for byte in data:
        value ^= byte
        for _ in range(8):
            value = ((value << 1) ^ 0x07) & 0xFF if value & 0x80 else (value << 1) & 0xFF
    return value


def crc16(words):
    value = 0xFFFF
    for word in words:
        for shift in (24, 16, 8, 0):
            value ^= ((word >> shift) & 0xFF) << 8
            for _ in range(8):
                value = ((value << 1) ^ 0x1021) & 0xFFFF if value & 0x8000 else (value << 1) & 0xFFFF
    return value


def next_word(value):
    value ^= (value << 13) & 0xFFFFFFFF
    value ^= value >> 17
    value ^= (value << 5) & 0xFFFFFFFF
    return value


def payload_words(seed, count):
    words = []
    value = seed
    for _ in range(count):
        value = next_word(value)
        words.append(value)
    return words


def header_word(terminal, length, reserved=0, bad_check=False):
    upper = (terminal << 24) | ((length - 1) << 18) | (reserved << 8)
    check = crc8([(upper >> 24) & 0xFF, (upper >> 16) & 0xFF, (upper >> 8) & 0xFF])
    if bad_check:
        check ^= 0x5A
    return upper | check


def header_ok(word):
    check = crc8([(word >> 24) & 0xFF, (word >> 16) & 0xFF, (word >> 8) & 0xFF])
    return check == word & 0xFF and (word >> 8) & 0x3FF == 0


def east_header(superframe, slot_index, beam, carrier, length, terminal):
    return ((superframe & 0xFFFFFFFF) << 32) | (slot_index << 23) | (beam << 18) | (carrier << 15) \
        | ((length - 1) << 9) | (terminal << 1)


def east_beats(length):
    return 1 + (length + 1) // 2


# STIMULUS

@dataclass
class Burst:
    slice: int
    carrier: int
    cycle: int                 # header cycle at the west pins
    length: int
    terminal: int
    seed: int
    stride: int = 1            # beat i of the burst is presented in cycle + i * stride
    count: int = None          # payload beats sent, LEN when None
    header: bool = True
    trailer: bool = True
    start_and_end: bool = False
    bad_check: bool = False
    reserved: int = 0
    bad_crc: bool = False
    junk: int = 0              # trailer bits 31:16, which the design ignores

    def __post_init__(self):
        if self.count is None:
            self.count = self.length

    def words(self):
        return payload_words(self.seed, self.count)

    def header_data(self):
        return header_word(self.terminal, self.length, self.reserved, self.bad_check)

    def trailer_data(self):
        crc = crc16(self.words())
        if self.bad_crc:
            crc ^= 0x8001
        return (self.junk << 16) | crc

    def beats(self):
        """(cycle, start, end, carrier, data) of every beat presented."""
        out = []
        index = 0
        if self.header:
            out.append((self.cycle, 1, 1 if self.start_and_end else 0, self.carrier, self.header_data()))
            index = 1
        for word in self.words():
            out.append((self.cycle + index * self.stride, 0, 0, self.carrier, word))
            index += 1
        if self.trailer:
            out.append((self.cycle + index * self.stride, 0, 1, self.carrier, self.trailer_data()))
        return out

    def last_cycle(self):
        return self.beats()[-1][0]


@dataclass
class CoreAction:
    cycle: int
    kind: str                  # strobe, reset, credit_delay, credit_hold, credit_count, end
    value: int = 0
    port: int = 0


@dataclass
class ApbAction:
    at: int                    # earliest start, in clk_core cycles
    kind: str                  # write, read, preset, write_preset, read_preset, poll, irq, after_reset, observed,
                               # slot_delta
    address: int = 0
    data: int = 0
    mask: int = 0xFFFFFFFF
    expect: int = 0
    error: bool = False
    either: bool = False       # outcome may be either (pslverr or not, old or new value)
    alternate: int = 0
    consistent: bool = False   # expected value depends on whether the last "either" access was taken
    aux: int = 0
    window: tuple = None       # filled by the model: (earliest, deadline)


ACCESS_CYCLES = 80             # longest APB access the schedule allows, in clk_core cycles
RESET_SETTLE = 8               # cycles from core_rst_n rising at the pin to the core running
WRITE_LEAD = 20                # the timer takes a write this early, so reads after it see it
EVENT_SETTLE = 40              # cycles from a counted event to its register and irq


@dataclass
class SlotBegin:
    cycle: int                 # first cycle at the west pins
    index: int
    seq: int
    superframe: int
    record: int                # dwell record, 0 while the plan is invalid
    epoch: int                 # core reset count before this slot

    def dwell(self, slice_index):
        byte = (self.record >> (8 * slice_index)) & 0xFF
        return byte >> 7, (byte >> 5) & 3, byte & 0x1F

    def sharing(self, slice_index):
        active, port, _ = self.dwell(slice_index)
        if not active:
            return 1, 0
        peers = [k for k in range(SLICES) if self.dwell(k)[0] and self.dwell(k)[1] == port]
        return len(peers), peers.index(slice_index)


@dataclass
class Event:
    kind: int
    slice: int
    early: int                 # earliest cycle at which the design may count it
    late: int                  # latest cycle by which it is counted
    epoch: int = 0


@dataclass
class Release:
    """One good burst and what the east port is expected to show of it."""
    burst: Burst
    slot: SlotBegin
    port: int
    beam: int
    share: int
    rank: int
    order: int = 0             # place in its slice's release order
    decision: int = None
    beat_cycles: list = field(default_factory=list)   # start cycles of the beats sent
    truncated: bool = False
    sent: bool = True
    loose: bool = False        # outcome and timing depend on credits or contention
    reset_open: bool = False   # a core reset may leave it open
    timed: bool = True
    lost: bool = False         # its release window never came, so it is not expected at all
    cut: int = None            # slice cycle at which its slot's release stops

    def header(self):
        return east_header(self.slot.superframe, self.slot.index, self.beam, self.burst.carrier,
                           self.burst.length, self.burst.terminal)

    def payload_beats_sent(self):
        if not self.sent:
            return 0
        count = len(self.beat_cycles) - 1
        return count - 1 if self.truncated else count


def schedule(apb, resets):
    """Window of every access: from the earliest cycle it can start to the latest end the bench allows."""
    finish = 0
    done = 0
    for action in apb:
        start = max(action.at, finish)
        earliest = max(action.at, done)
        released = [high for low, high in resets if high >= earliest - ACCESS_CYCLES]
        if action.kind == "preset":
            length = 4 * action.data + 40
            done = earliest + 2 * action.data
        elif action.kind == "poll":
            length = (released[0] - start if released else 0) + 3 * ACCESS_CYCLES
            # STATUS shows the core running only after the core has left its reset
            done = max(earliest, released[0] + RESET_SETTLE + 31) if released else earliest
        elif action.kind == "after_reset":
            assert released, "an access after a reset needs a reset"
            length = released[0] - start + 2 * ACCESS_CYCLES
            done = released[0]
        elif action.kind in ("write_preset", "read_preset"):
            length = 2 * ACCESS_CYCLES
            done = earliest + 2
        else:
            length = ACCESS_CYCLES
            done = earliest + 2
        action.window = (earliest, start + length)
        finish = start + length
    return finish


class Model:
    def __init__(self, bursts, core, apb, plans=None, end=None):
        self.bursts = bursts
        self.core = sorted(core, key=lambda action: action.cycle)
        self.apb = apb
        self.end = end if end is not None else max(action.cycle for action in self.core if action.kind == "end")
        self.plans = [dict(plans[0]) if plans else {}, dict(plans[1]) if plans else {}]
        self.events = []
        self.releases = []
        self.slots = []
        self.notes = []
        self.pending_guards = []

    # APB SCHEDULE

    def resets(self):
        out = []
        for action in self.core:
            if action.kind == "reset":
                out.append((action.cycle, action.cycle + action.value))
        return out

    def in_reset(self, first, last):
        """True if every cycle of [first, last] is inside a core reset, False if none is, else None."""
        inside = []
        for low, high in [(0, 80)] + self.resets():
            if first >= low + 20 and last <= high:
                return True
            if last >= low and first <= high + RESET_SETTLE + 30:
                inside.append(True)
        return None if inside else False

    def schedule(self):
        return schedule(self.apb, self.resets())

    # SLOT TIMER

    def run_timer(self):
        writes = sorted([action for action in self.apb if action.kind in ("write", "write_preset")],
                        key=lambda action: action.window[0])
        strobes = {action.cycle: action.value for action in self.core if action.kind == "strobe"}
        resets = self.resets()
        self.config_changes = []
        slot_cycles, slots_per_sf = 528, 512
        running = False
        index = seq = superframe = 0
        begin = length = 0
        active, valid, armed = 0, False, False
        epoch = 0
        self.timer_events = []
        self.status_log = []
        pending = list(writes)
        reset_at = {low: high for low, high in resets}
        in_reset_until = 80 + RESET_SETTLE
        for cycle in range(self.end + 1):
            if cycle in reset_at:
                for write in pending:
                    low, high = write.window
                    assert not (low <= cycle <= high + 1) or self.in_reset(low, high) is not None, \
                        f"write at {write.window} crosses the reset at {cycle}"
                in_reset_until = reset_at[cycle] + RESET_SETTLE
                running, valid, armed, active = False, False, False, 0
                slot_cycles, slots_per_sf = 528, 512
                index = seq = superframe = 0
                epoch += 1
            while pending and pending[0].window[0] - WRITE_LEAD <= cycle:
                write = pending.pop(0)
                low, high = write.window
                inside = self.in_reset(low, high)
                if write.kind == "write_preset":
                    self.guard(low, high, f"interrupted write at {write.window}")
                    continue
                if inside:
                    continue
                assert inside is False or write.either, f"write {write.address:#x} at {write.window} meets a reset"
                if inside is None:
                    continue
                address = write.address & 0xFFC
                if address == ADDR_SLOT_CYCLES and SLOT_MINIMUM <= write.data <= 0xFFFF:
                    self.guard(low, high, f"SLOT_CYCLES write at {write.window}")
                    slot_cycles = write.data
                elif address == ADDR_SLOTS_PER_SF and 1 <= write.data <= 512:
                    self.guard(low, high, f"SLOTS_PER_SF write at {write.window}")
                    slots_per_sf = write.data
                elif address == ADDR_CONTROL and write.data & 1:
                    self.guard(low, high, f"swap armed at {write.window}", strobes_only=True)
                    armed = True
                elif 0x800 <= address and not armed:
                    self.guard(low, high, f"plan write at {write.window}", strobes_only=True)
                    self.plans[1 - active][(address - 0x800) >> 2] = write.data
            if cycle < in_reset_until:
                self.status_log.append((running, active, armed, valid, index, seq, superframe))
                continue
            strobe = cycle in strobes
            due = running and cycle == begin + length
            new_slot = False
            if strobe:
                if running and not (due and index >= slots_per_sf - 1):
                    self.timer_events.append(Event(STROBE_MISALIGNED, -1, cycle, cycle + EVENT_SETTLE, epoch))
                running, new_slot, index, superframe = True, True, 0, strobes[cycle]
                if armed:
                    active, valid, armed = 1 - active, True, False
            elif due:
                new_slot = True
                if index >= slots_per_sf - 1:
                    self.timer_events.append(Event(STROBE_MISSING, -1, cycle, cycle + EVENT_SETTLE, epoch))
                    index, superframe = 0, (superframe + 1) & 0xFFFFFFFF
                else:
                    index += 1
            if new_slot:
                seq = (seq + 1) & 0xFF if self.slots and self.slots[-1].epoch == epoch else 0
                begin, length = cycle, slot_cycles
                record = 0
                if valid:
                    assert index in self.plans[active], f"slot {index} uses an unwritten plan record"
                    record = self.plans[active][index]
                self.slots.append(SlotBegin(cycle, index, seq, superframe, record, epoch))
            self.status_log.append((running, active, armed, valid, index, seq, superframe))
        self.epochs = epoch

    def guard(self, low, high, what, strobes_only=False):
        """A write whose landing cycle is not known must not meet a boundary or a strobe."""
        for action in self.core:
            if action.kind == "strobe" and low - WRITE_LEAD - 10 <= action.cycle <= high + 4:
                raise AssertionError(f"{what} meets the strobe at {action.cycle}")
        if not strobes_only:
            for slot in self.slots:
                if low - WRITE_LEAD - 10 <= slot.cycle <= high + 4:
                    raise AssertionError(f"{what} meets the boundary at {slot.cycle}")
            self.pending_guards.append((low, high, what))

    def check_guards(self):
        for low, high, what in self.pending_guards:
            for slot in self.slots:
                if low - WRITE_LEAD - 10 <= slot.cycle <= high + 4:
                    raise AssertionError(f"{what} meets the boundary at {slot.cycle}")

    # PARSER

    def run_parser(self):
        resets = self.resets()
        self.good = []
        for slice_index in range(SLICES):
            beats = []
            for burst in self.bursts:
                if burst.slice == slice_index:
                    for beat in burst.beats():
                        beats.append((beat, burst))
            beats.sort(key=lambda item: item[0][0])
            for position in range(1, len(beats)):
                assert beats[position][0][0] != beats[position - 1][0][0], \
                    f"two beats on slice {slice_index} in cycle {beats[position][0][0]}"
            timeline = [(beat[0], 1, beat, burst) for beat, burst in beats]
            timeline += [(slot.cycle, 0, slot, None) for slot in self.slots]
            timeline += [(low, -1, None, None) for low, _ in resets]
            timeline.sort(key=lambda item: (item[0], item[1]))
            open_bursts = {}
            headers_seen = {}
            epoch = 0
            current = None
            for cycle, what, item, burst in timeline:
                if what == -1:
                    open_bursts, headers_seen, current = {}, {}, None
                    epoch += 1
                    continue
                if what == 0:
                    current = item
                    for carrier, state in list(open_bursts.items()):
                        if state["slot"] is not None and item.seq == (state["slot"].seq + 2) & 0xFF:
                            self.drop(state, slice_index, cycle, LEN_ERR, epoch)
                            del open_bursts[carrier]
                    continue
                if any(low + 2 <= cycle <= high - 2 for low, high in resets):
                    continue
                for low, high in resets:
                    assert not (low - 2 <= cycle <= high + RESET_SETTLE + 4), \
                        f"beat in cycle {cycle} too near the reset at {low}"
                _, start, end, carrier, data = item
                if carrier >= CARRIERS or (start and end):
                    self.events.append(Event(HDR_ERR, slice_index, cycle, cycle + EVENT_SETTLE, epoch))
                    continue
                if start:
                    if carrier in open_bursts:
                        self.drop(open_bursts.pop(carrier), slice_index, cycle, LEN_ERR, epoch)
                    slot = current
                    reasons = []
                    if not header_ok(data):
                        reasons.append(HDR_ERR)
                    if slot is not None and headers_seen.get(carrier) is slot:
                        reasons.append(HDR_ERR)
                    if slot is not None:
                        headers_seen[carrier] = slot
                    if slot is None or not slot.dwell(slice_index)[0]:
                        reasons.append(INACTIVE)
                    open_bursts[carrier] = {"burst": burst, "slot": slot, "reasons": reasons, "count": 0,
                                            "words": [], "length": ((data >> 18) & 0x3F) + 1, "first": cycle}
                    continue
                state = open_bursts.get(carrier)
                if state is None:
                    self.events.append(Event(HDR_ERR, slice_index, cycle, cycle + EVENT_SETTLE, epoch))
                    continue
                if not end:
                    state["count"] += 1
                    state["words"].append(data)
                    continue
                del open_bursts[carrier]
                reasons = list(state["reasons"])
                if state["count"] != state["length"]:
                    reasons.append(LEN_ERR)
                elif crc16(state["words"]) != data & 0xFFFF:
                    reasons.append(CRC_ERR)
                if reasons:
                    self.drop(state, slice_index, cycle, None, epoch, reasons)
                else:
                    assert state["burst"].header, "a good burst needs its header"
                    self.good.append((state["burst"], state["slot"], cycle))
            for state in open_bursts.values():
                self.notes.append(f"burst open at the end on slice {slice_index} from cycle {state['first']}")

    def drop(self, state, slice_index, cycle, reason, epoch, reasons=None):
        reasons = list(reasons or state["reasons"]) + ([reason] if reason is not None else [])
        first = min(reasons, key=PRIORITY.index)
        self.events.append(Event(first, slice_index, state["first"], cycle + EVENT_SETTLE, epoch))

    # RELEASE SEQUENCER

    def slice_begins(self):
        return [slot.cycle + SLICE_DELAY for slot in self.slots]

    def beat_slot(self, after, share, rank, begins):
        """First beat slot at or after a cycle. A slot's first cycle still counts on from the slot before."""
        cycle = after
        while True:
            current = None
            for begin in begins:
                if begin < cycle:
                    current = begin
                else:
                    break
            if current is not None and (cycle - current) % share == rank:
                return cycle
            cycle += 1

    def run_release(self):
        """Release schedule per slice. Loose releases make their port uncertain for the other slices on it,
        so the schedule is repeated until the loose set no longer grows."""
        self.port_uncertain = []
        parser_events = list(self.events)
        while True:
            self.releases = []
            self.events = list(parser_events)
            self.schedule_releases()
            uncertain = []
            for release in self.releases:
                if release.loose and release.decision is not None:
                    cut = release.cut
                    last = release.beat_cycles[-1] if release.beat_cycles else release.decision
                    uncertain.append((release.port, release.burst.slice, release.decision,
                                      cut + 8 if cut else last + 400))
            if sorted(uncertain) == sorted(self.port_uncertain):
                return
            self.port_uncertain = uncertain

    def schedule_releases(self):
        begins = self.slice_begins()
        resets = self.resets()
        position_of = {id(slot): position for position, slot in enumerate(self.slots)}
        by_slice = {k: [] for k in range(SLICES)}
        for burst, slot, trailer in self.good:
            active, port, beam = slot.dwell(burst.slice)
            share, rank = slot.sharing(burst.slice)
            by_slice[burst.slice].append(Release(burst, slot, port, beam, share, rank))
        for slice_index, releases in by_slice.items():
            releases.sort(key=lambda release: (position_of[id(release.slot)], release.burst.carrier))
            busy = None            # start cycle of the last beat sent
            previous_slot = None
            stopped = None         # slot whose release the cut ended with nothing in flight
            uncertain_until = -1
            for order, release in enumerate(releases):
                release.order = order
                position = position_of[id(release.slot)]
                window = self.slots[position + 2] if position + 2 < len(self.slots) else None
                if window is None or window.epoch != release.slot.epoch:
                    release.sent = False
                    release.lost = True
                    continue
                release.lost = False
                cut_slot = self.slots[position + 4] if position + 4 < len(self.slots) else None
                cut = cut_slot.cycle + SLICE_DELAY if cut_slot and cut_slot.epoch == release.slot.epoch else None
                reset = next((low for low, _ in resets if low > release.slot.cycle), None)
                # The first decision is B + 19 + r, or the first beat slot from B + 19 on where a short slot s + 2
                # has moved them. A slot cut by B + 19 sends nothing and keeps the plain figure.
                first = window.cycle + FIRST_DECISION
                if cut is not None and cut <= first:
                    normal = first + release.rank
                else:
                    normal = self.beat_slot(first, release.share, release.rank, begins)
                if release.slot is stopped and (busy is None or busy < cut):
                    # The cut came before this slot's release started, so every later burst of it
                    # is dropped too. The last beat sent belongs to an older slot and must not time them.
                    decision = cut
                elif release.slot is not previous_slot and (busy is None or busy < normal):
                    decision = normal
                else:
                    decision = self.beat_slot(busy + 1, release.share, release.rank, begins)
                    if release.slot is not previous_slot:
                        release.loose = True
                previous_slot = release.slot
                if decision <= uncertain_until:
                    release.loose = True
                release.decision = decision
                release.cut = cut
                if cut is not None and decision >= cut:
                    release.sent = False
                    stopped = release.slot
                    self.events.append(Event(LATE_DROP, slice_index, cut, cut + EVENT_SETTLE, release.slot.epoch))
                    if release.loose:
                        uncertain_until = max(uncertain_until, cut + 8)
                    continue
                cycles = [decision]
                beat = decision
                for _ in range(east_beats(release.burst.length) - 1):
                    beat = self.beat_slot(beat + 1, release.share, release.rank, begins)
                    if cut is not None and beat >= cut:
                        release.truncated = True
                        break
                    cycles.append(beat)
                if release.truncated:
                    cycles.append(self.beat_slot(cut, release.share, release.rank, begins))
                    self.events.append(Event(LATE_DROP, slice_index, cut, cut + EVENT_SETTLE, release.slot.epoch))
                release.beat_cycles = cycles
                busy = cycles[-1]
                if reset is not None and cycles[-1] + PIN_LATENCY + 40 >= reset:
                    release.loose = True
                    release.reset_open = True
                if not self.credit_exact(release):
                    release.loose = True
                for port, other, low, high in self.port_uncertain:
                    if port == release.port and other != slice_index and low <= cycles[-1] and high >= cycles[0]:
                        release.loose = True
                if release.loose:
                    uncertain_until = max(uncertain_until, cut + 8 if cut else cycles[-1] + 16)
            self.releases.extend(releases)

    # EAST PORTS

    def run_ports(self):
        """Releases that meet another slice's beat on their port in one cycle are not timed either."""
        starts = {}
        for release in self.releases:
            if release.sent and not release.loose:
                for cycle in release.beat_cycles:
                    starts.setdefault((release.port, cycle), []).append(release)
        for items in starts.values():
            if len(items) > 1:
                for release in items:
                    release.loose = True
        for release in self.releases:
            release.timed = release.sent and not release.loose
        self.deliveries = []
        for release in self.releases:
            if release.sent and not release.truncated and not release.loose and not release.lost:
                self.deliveries.append((release.beam, release.beat_cycles[-1] + PIN_LATENCY, release.slot.epoch))

    # REGISTERS

    def epoch_at(self, cycle):
        return len([low for low, _ in self.resets() if low <= cycle])

    def counted(self, kinds, slice_index, first, last, cleared):
        """Events of some kinds counted by a read in [first, last], after the clear at cycle cleared."""
        epoch = self.epoch_at(first)
        assert epoch == self.epoch_at(last), f"read at {first}..{last} meets a core reset"
        total = 0
        events = self.events + self.timer_events
        for event in events:
            if event.kind not in kinds or event.epoch != epoch:
                continue
            if slice_index is not None and event.slice != slice_index:
                continue
            if event.late < cleared:
                continue
            if event.early <= cleared <= event.late:
                raise AssertionError(f"clear at {cleared} meets an event counted {event.early}..{event.late}")
            if event.late < first:
                total += 1
            elif event.early <= last:
                raise AssertionError(f"read at {first}..{last} meets an event counted {event.early}..{event.late}")
        return total

    def evaluate(self):
        """Expected values of the APB reads, and the outcome of every access."""
        clears = {}
        irq_cleared = {}
        self.irq_enable_log = []
        for position, action in enumerate(self.apb):
            low, high = action.window
            self.position = position
            if action.consistent:
                continue
            if action.kind in ("preset", "poll", "irq", "observed", "write_preset", "after_reset"):
                if action.kind == "irq":
                    status = self.irq_status(low, high, irq_cleared)
                    action.expect = 1 if status & self.irq_enable(low, position) else 0
                continue
            address = action.address & 0xFFC
            inside = self.in_reset(low, high)
            if address in (ADDR_ID, ADDR_STATUS):
                action.error = False
                if action.kind == "read" or action.kind == "slot_delta":
                    action.expect, action.mask = self.read_status(address, low, high, inside, action.mask)
                continue
            if inside is None:
                assert action.either, f"access {address:#x} at {action.window} meets a reset edge"
                continue
            if inside:
                action.error = True
                action.expect = 0
                action.mask = 0
                continue
            known = known_address(address)
            action.error = not known
            if not known:
                action.mask = 0
                continue
            epoch = self.epoch_at(low)
            if action.kind == "write":
                data = action.data
                if address == ADDR_SLOT_CYCLES:
                    action.error = not SLOT_MINIMUM <= data <= 0xFFFF
                elif address == ADDR_SLOTS_PER_SF:
                    action.error = not 1 <= data <= 512
                elif address == ADDR_IRQ_ENABLE:
                    self.irq_enable_log.append((position, data & 0xFF, epoch))
                elif address == ADDR_IRQ_STATUS:
                    for bit in range(8):
                        if data >> bit & 1:
                            irq_cleared[(bit, epoch)] = high
                            self.check_quiet([bit], None, low, high)
                elif 0x100 <= address < 0x180:
                    slice_index, event = (address - 0x100) >> 5, ((address - 0x100) & 0x1F) >> 2
                    clears[(slice_index, event, epoch)] = high
                    self.check_quiet([event], slice_index, low, high)
                elif 0x200 <= address < 0x280:
                    clears[("beam", (address - 0x200) >> 2, epoch)] = high
                elif address >= 0x800:
                    action.error = self.armed_at(low, high)
                continue
            # reads
            action.expect, action.mask = self.read_core(address, low, high, clears, irq_cleared, action.mask)

    def check_quiet(self, kinds, slice_index, low, high):
        for event in self.events + self.timer_events:
            if event.kind in kinds and (slice_index is None or event.slice == slice_index):
                if event.early <= high and event.late >= low:
                    raise AssertionError(f"clear at {low}..{high} meets an event at {event.early}..{event.late}")

    def irq_status(self, low, high, irq_cleared):
        epoch = self.epoch_at(low)
        status = 0
        for bit in range(8):
            cleared = irq_cleared.get((bit, epoch), -1)
            if self.counted([bit], None, low, high, cleared):
                status |= 1 << bit
        return status

    STATE_FIELDS = ("running", "active", "armed", "valid", "index", "seq", "superframe")

    def state_at(self, low, high, fields):
        """Timer state over [low, high], or None if one of the fields changes in it."""
        values = []
        for cycle in range(max(low - 10, 0), min(high, len(self.status_log) - 1) + 1):
            entry = dict(zip(self.STATE_FIELDS, self.status_log[cycle]))
            values.append(tuple(entry[name] for name in fields))
            if values[-1] != values[0]:
                return None
        return dict(zip(fields, values[0]))

    def read_status(self, address, low, high, inside, mask):
        if address == ADDR_ID:
            return ID_VALUE, mask
        if inside:
            return 1, mask & 1
        state = self.state_at(low, high, ("running", "active", "valid"))
        assert state is not None, f"STATUS read at {low}..{high} meets a change"
        armed = self.armed_at(low, high)
        value = state["active"] << 1 | armed << 2 | state["valid"] << 3 | state["running"] << 4
        return value, mask

    def armed_at(self, low, high):
        """Armed flag as seen by an access: every earlier access has landed, no later one has."""
        moment = max(low - WRITE_LEAD + 1, 0)
        armed = bool(dict(zip(self.STATE_FIELDS, self.status_log[moment]))["armed"])
        if armed:
            for action in self.core:
                if action.kind == "strobe" and moment <= action.cycle <= high + 4:
                    raise AssertionError(f"access at {low}..{high} meets the swap at {action.cycle}")
        return armed

    def irq_enable(self, cycle, position):
        value = 0
        for earlier, enable, written in self.irq_enable_log:
            if earlier < position and written == self.epoch_at(cycle):
                value = enable
        return value

    def read_core(self, address, low, high, clears, irq_cleared, mask):
        epoch = self.epoch_at(low)
        if address == ADDR_CONTROL:
            return 0, mask
        if address in (ADDR_SLOT_CYCLES, ADDR_SLOTS_PER_SF):
            value = {ADDR_SLOT_CYCLES: 528, ADDR_SLOTS_PER_SF: 512}[address]
            for action in self.apb[:self.position]:
                if action.kind == "write" and action.address & 0xFFC == address \
                        and not action.error and self.epoch_at(action.window[0]) == epoch \
                        and self.in_reset(*action.window) is False:
                    value = action.data
            return value, mask
        if address == ADDR_IRQ_ENABLE:
            return self.irq_enable(low, self.position), mask
        if address == ADDR_IRQ_STATUS:
            return self.irq_status(low, high, irq_cleared), mask
        if address in (ADDR_SLOT, ADDR_SUPERFRAME):
            state = self.state_at(low, high, ("index", "seq", "superframe"))
            assert state is not None, f"SLOT read at {low}..{high} meets a boundary"
            if address == ADDR_SLOT:
                return state["index"] | state["seq"] << 16, mask
            return state["superframe"], mask
        if 0x100 <= address < 0x180:
            slice_index, event = (address - 0x100) >> 5, ((address - 0x100) & 0x1F) >> 2
            cleared = clears.get((slice_index, event, epoch), -1)
            if event == LATE_DROP:
                assert not any(release.loose and release.burst.slice == slice_index and release.slot.epoch == epoch
                               for release in self.releases), "LATE_DROP of a slice with loose releases is observed"
            return self.counted([event], slice_index, low, high, cleared) & 0xFFFF, mask
        if 0x200 <= address < 0x280:
            beam = (address - 0x200) >> 2
            cleared = clears.get(("beam", beam, epoch), -1)
            assert not any(release.loose and release.beam == beam and release.slot.epoch == epoch
                           for release in self.releases), "a beam with loose releases is observed"
            total = 0
            for delivered_beam, cycle, delivered_epoch in self.deliveries:
                if delivered_beam != beam or delivered_epoch != epoch or cycle < cleared:
                    continue
                assert not (low - EVENT_SETTLE <= cycle <= high), f"BEAM read at {low}..{high} meets a delivery"
                if cycle < low:
                    total += 1
            return total, mask
        if address >= 0x800:
            state = self.state_at(low, high, ("active",))
            assert state is not None, f"PLAN read at {low}..{high} meets a swap"
            index = (address - 0x800) >> 2
            plan = self.plan_history(self.position)[1 - state["active"]]
            assert index in plan, f"PLAN read of unwritten record {index}"
            return plan[index], mask
        raise AssertionError(f"no read rule for {address:#x}")

    def plan_history(self, position):
        """Plan memory contents as written by the accesses before one."""
        plans = [dict(self.initial_plans[0]), dict(self.initial_plans[1])]
        for action in self.apb[:position]:
            if action.kind == "write" and action.address >= 0x800 and not action.error:
                state = self.state_at(action.window[0], action.window[1], ("active",))
                plans[1 - state["active"]][(action.address - 0x800) >> 2] = action.data
        return plans

    # WHOLE RUN

    def run(self, credit_exact=lambda release: True, prepare=None):
        self.credit_exact = credit_exact
        self.initial_plans = [dict(self.plans[0]), dict(self.plans[1])]
        self.schedule()
        self.run_timer()
        self.check_guards()
        self.run_parser()
        self.run_release()
        self.run_ports()
        if prepare:
            prepare(self)
        self.evaluate()
        return self


def known_address(address):
    if address <= ADDR_SUPERFRAME:
        return True
    if 0x100 <= address < 0x180:
        return ((address - 0x100) & 0x1F) < 0x18
    if 0x200 <= address < 0x280:
        return True
    return 0x800 <= address <= 0xFFC

"""Directed cases of the top-level testbench: stimulus, model run and case files in tests/cases."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import rld_model as rld  # noqa: E402
from rld_model import ApbAction, Burst, CoreAction  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
MAGIC = 0x524C4443
VERSION = 2
PROMPT_CREDITS = 8             # switch credit return, in cycles, where the timing is exact
CONFIG_START = 120             # first APB access after the power-on reset

APB_KINDS = {"write": 1, "read": 2, "preset": 3, "write_preset": 4, "poll": 5, "irq": 6,
             "after_reset": 7, "observed": 8, "read_preset": 9}
CORE_KINDS = {"strobe": 1, "reset": 2, "credit_delay": 3, "credit_hold": 4, "credit_count": 5, "end": 6}


def dwell(port, beam, active=1):
    return (active << 7) | (port << 5) | beam


def record(*bytes_by_slice):
    value = 0
    for slice_index, byte in enumerate(bytes_by_slice):
        value |= byte << (8 * slice_index)
    return value


class Case:
    """Stimulus of one run, built in time order."""

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.bursts = []
        self.core = []
        self.apb = []
        self.credit_periods = []       # (first, last, port or None) where credits are late or held
        self.workload = False
        self.test_mode_reset = False   # the bench ends the run with a core reset in test mode
        self.slot_length = 528

    # APB

    def write(self, at, address, data, **options):
        self.apb.append(ApbAction(at, "write", address, data, **options))

    def read(self, at, address, **options):
        self.apb.append(ApbAction(at, "read", address, **options))

    def finish(self):
        """Latest end of the accesses so far."""
        return rld.schedule(self.apb, self.resets())

    def resets(self):
        return [(action.cycle, action.cycle + action.value) for action in self.core if action.kind == "reset"]

    def configure(self, at, slot_cycles=None, slots_per_sf=None, plan=None, irq_enable=None, arm=True):
        if slot_cycles is not None:
            self.write(at, rld.ADDR_SLOT_CYCLES, slot_cycles)
        if slots_per_sf is not None:
            self.write(at, rld.ADDR_SLOTS_PER_SF, slots_per_sf)
        if irq_enable is not None:
            self.write(at, rld.ADDR_IRQ_ENABLE, irq_enable)
        for index, value in sorted((plan or {}).items()):
            self.write(at, rld.plan_address(index), value)
        if arm:
            self.write(at, rld.ADDR_CONTROL, 1)
        return self.finish()

    # CORE TIMELINE

    def strobe(self, cycle, superframe):
        self.core.append(CoreAction(cycle, "strobe", superframe))

    def reset(self, cycle, width):
        self.core.append(CoreAction(cycle, "reset", width))

    def credits(self, cycle, port, delay):
        self.core.append(CoreAction(cycle, "credit_delay", delay, port))

    def hold(self, cycle, port):
        self.core.append(CoreAction(cycle, "credit_hold", 0, port))

    def count(self, cycle, port, beats):
        self.core.append(CoreAction(cycle, "credit_count", beats, port))

    def end(self, cycle):
        self.core.append(CoreAction(cycle, "end"))
        self.end_cycle = cycle

    def frames(self, start, slots, number, until=None, length=528):
        """On-time strobes every superframe from start, through the end of the accesses."""
        until = until or self.finish() + slots * length
        cycle = start
        while cycle <= until:
            self.strobe(cycle, number)
            cycle += slots * length
            number += 1

    # BURSTS

    def burst(self, slice_index, carrier, cycle, length, **options):
        options.setdefault("terminal", self.random.randrange(256))
        options.setdefault("seed", self.random.getrandbits(32) | 1)
        burst = Burst(slice_index, carrier, cycle, length, **options)
        self.bursts.append(burst)
        return burst

    def full_slot(self, slice_index, begin, lengths=None, offset=0, stride=8):
        """One burst a carrier, interleaved carrier by carrier from the slot's first cycle."""
        for carrier in range(rld.CARRIERS):
            length = lengths[carrier] if lengths else rld.MAX_LENGTH
            if length:
                self.burst(slice_index, carrier, begin + offset + carrier, length, stride=stride)

    def sequential(self, slice_index, begin, lengths, gap=1, order=None):
        """Bursts one after another, carriers in the given order."""
        cycle = begin
        for carrier in order or range(len(lengths)):
            length = lengths[carrier]
            if length:
                burst = self.burst(slice_index, carrier, cycle, length)
                cycle = burst.last_cycle() + gap
        return cycle

    # RUN

    def credit_exact(self, release):
        first = release.beat_cycles[0] + rld.PIN_LATENCY - 64
        last = release.beat_cycles[-1] + rld.PIN_LATENCY + 64
        for low, high, port in self.credit_periods:
            if (port is None or port == release.port) and low <= last and high >= first:
                return False
        return True

    def run(self):
        model = rld.Model(self.bursts, self.core, self.apb, end=self.end_cycle)
        model.run(self.credit_exact, self.observe_loose)
        self.model = model
        return model

    def observe_loose(self, model):
        """Counters that loose releases reach are checked against what the bench saw."""
        for action in self.apb:
            if action.kind != "read":
                continue
            epoch = model.epoch_at(action.at)
            address = action.address & 0xFFC
            loose = [release for release in model.releases if release.loose and release.slot.epoch == epoch]
            if 0x200 <= address < 0x280 and any(release.beam == (address - 0x200) >> 2 for release in loose):
                action.kind, action.aux = "observed", (address - 0x200) >> 2
            elif 0x100 <= address < 0x180 and ((address - 0x100) & 0x1F) >> 2 == rld.LATE_DROP:
                slice_index = (address - 0x100) >> 5
                if any(release.burst.slice == slice_index for release in loose):
                    action.kind, action.aux = "observed", (1 << 16) | slice_index
            elif address == rld.ADDR_IRQ_STATUS and loose:
                action.mask &= ~(1 << rld.LATE_DROP)


# CASE FILE

def pack_burst(burst):
    control = (burst.slice << 30) | (int(burst.header) << 29) | (int(burst.trailer) << 28) \
        | (int(burst.start_and_end) << 27) | (burst.carrier << 20) | (burst.stride << 12) | burst.count
    return [burst.cycle, control, burst.header_data(), burst.seed, burst.trailer_data()]


def pack_release(release, west_index):
    flags = int(release.truncated) | int(release.timed) << 1 | int(release.loose) << 2 | int(release.reset_open) << 3 \
        | int(not release.sent) << 4
    gap = 0
    cycles = release.beat_cycles
    if release.timed and len(cycles) > 1:
        steps = {later - earlier for earlier, later in zip(cycles, cycles[1:])}
        gap = steps.pop() if len(steps) == 1 else 0
    header = release.header()
    return [(release.port << 30) | (release.burst.slice << 28) | (release.slot.epoch << 24) | (flags << 16)
            | (gap << 8) | release.payload_beats_sent(),
            header >> 32, header & 0xFFFFFFFF, release.burst.seed, release.share,
            release.decision or 0, release.order, west_index]


def pack_apb(action, previous_slot):
    flags = int(action.error) | int(action.either) << 1
    aux = action.aux
    if action.kind == "read" and action.address & 0xFFC == rld.ADDR_SLOT and action.mask:
        flags |= 1 << 4
        if previous_slot is not None:
            flags |= 1 << 5
            aux = ((action.expect >> 16) - previous_slot) & 0xFF
        action.mask = 0x1FF
    if action.kind == "read" and action.alternate:
        flags |= 1 << 3
    if action.consistent:
        flags |= 1 << 2
    control = (APB_KINDS[action.kind] << 24) | (flags << 16) | (action.address & 0xFFF)
    return [action.window[0], action.window[1], control, action.data, action.expect, action.mask,
            action.alternate if action.alternate else aux]


def write_case(case, path):
    model = case.model
    west = {id(burst): index for index, burst in enumerate(case.bursts)}
    releases = [release for release in model.releases if not release.lost]
    words = []
    for burst in case.bursts:
        words += pack_burst(burst)
    core = []
    for action in sorted(case.core, key=lambda action: action.cycle):
        value = action.value
        if action.kind in ("credit_delay", "credit_hold", "credit_count"):
            value = (action.port << 16) | action.value
        core += [action.cycle, CORE_KINDS[action.kind], value]
    apb = []
    previous_slot = None
    epoch = None
    for action in case.apb:
        if action.kind == "read" and action.address & 0xFFC == rld.ADDR_SLOT and action.mask:
            this_epoch = model.epoch_at(action.window[0])
            if this_epoch != epoch:
                previous_slot, epoch = None, this_epoch
            slot_seq = action.expect >> 16
            apb += pack_apb(action, previous_slot)
            previous_slot = slot_seq
        else:
            apb += pack_apb(action, None)
    expect = []
    for release in releases:
        expect += pack_release(release, west[id(release.burst)])
    flags = int(case.workload) | int(case.test_mode_reset) << 1
    head = [MAGIC, VERSION, case.end_cycle, flags, len(case.bursts), len(core) // 3, len(apb) // 7, len(expect) // 8]
    lines = [f"// Generated by model/generate_cases.py ({case.name}); edit the generator, not this file.",
             f"// {len(case.bursts)} bursts, {len(core) // 3} timeline actions, {len(apb) // 7} APB accesses,"
             f" {len(expect) // 8} expected releases, {case.end_cycle} cycles"]
    for section, values in (("HEADER", head), ("BURSTS", words), ("TIMELINE", core), ("APB", apb),
                            ("EXPECTED", expect)):
        lines.append(f"// {section}")
        lines += [f"{value & 0xFFFFFFFF:08x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


# RUNS

def standard_plan(slots, pattern):
    """Plan records from a function of slot index and slice giving (port, beam, active)."""
    plan = {}
    for index in range(slots):
        plan[index] = record(*[dwell(*pattern(index, slice_index)) for slice_index in range(rld.SLICES)])
    return plan


def one_per_port(index, slice_index):
    return (slice_index + index) % rld.PORTS, (8 * slice_index + index) % 32, 1


def pairs(index, slice_index):
    port = (index + 2 * (slice_index // 2)) % rld.PORTS
    return port, (5 * slice_index + 3 * index) % 32, 1


def closing_reads(case, at, slices=range(rld.SLICES), beams=range(32), events=range(6)):
    for slice_index in slices:
        for event in events:
            case.read(at, rld.events_address(slice_index, event))
    for beam in beams:
        case.read(at, rld.beam_address(beam))
    case.read(at, rld.ADDR_IRQ_STATUS)


def case_basic():
    case = Case("basic", 1)
    slots = 8
    plan = standard_plan(slots, one_per_port)
    first = case.configure(CONFIG_START, slot_cycles=528, slots_per_sf=slots, plan=plan, irq_enable=0) + 40
    begin = lambda index: first + 528 * index

    # slot 0: every carrier, lengths 1 to 64, carriers out of order
    lengths = [64, 1, 2, 33, 17, 63, 8, 31]
    for slice_index in range(rld.SLICES):
        order = case.random.sample(range(8), 8)
        case.sequential(slice_index, begin(0) + 3 * slice_index, lengths, order=order)

    # slot 1: every carrier straddles into slot 2
    for slice_index in range(rld.SLICES):
        case.full_slot(slice_index, begin(1), offset=300 + slice_index)

    # slot 2: trailers in the last cycles of slot 3
    for slice_index in (0, 2):
        for carrier in range(8):
            case.burst(slice_index, carrier, begin(2) + 517 + carrier, 58, stride=9)

    # slot 3: two carriers interleaved beat by beat, odd lengths
    for slice_index in (1, 3):
        case.burst(slice_index, 5, begin(3) + 10, 41, stride=2)
        case.burst(slice_index, 2, begin(3) + 11, 23, stride=2)
        case.burst(slice_index, 7, begin(3) + 200, 1)
        case.burst(slice_index, 0, begin(3) + 204, 64, stride=3)

    # slot 4 and 5: full load on every slice
    for index in (4, 5):
        for slice_index in range(rld.SLICES):
            case.full_slot(slice_index, begin(index))
    done = begin(10)
    closing_reads(case, done)
    case.read(done, rld.ADDR_STATUS)
    case.frames(first, slots, 7)
    case.end(case.finish() + 20)
    return case


def case_errors():
    case = Case("errors", 2)
    slots = 4
    plan = standard_plan(slots, one_per_port)
    plan[1] = record(dwell(1, 3), dwell(2, 4), dwell(3, 5), dwell(0, 6, active=0))
    first = case.configure(CONFIG_START, slot_cycles=528, slots_per_sf=slots, plan=plan, irq_enable=0x04) + 400
    begin = lambda index: first + 528 * index

    # no slot in progress yet
    case.burst(2, 4, first - 200, 4)

    # slot 0, slice 0: one of each burst error
    case.burst(0, 0, begin(0) + 2, 5, bad_check=True)
    case.burst(0, 1, begin(0) + 20, 5, reserved=0x21)
    case.burst(0, 2, begin(0) + 40, 9, bad_crc=True, junk=0xBEEF)
    case.burst(0, 3, begin(0) + 60, 6, count=5)
    case.burst(0, 4, begin(0) + 80, 6, count=7)
    case.burst(0, 5, begin(0) + 100, 12, junk=0x1234)
    case.burst(0, 6, begin(0) + 130, 3, count=0, trailer=False, start_and_end=True)
    case.burst(0, 9, begin(0) + 132, 3, count=0, trailer=False)
    case.burst(0, 7, begin(0) + 134, 3, header=False, count=1, trailer=False)
    case.burst(0, 7, begin(0) + 136, 3, header=False, count=0)
    case.burst(0, 15, begin(0) + 138, 3, header=False, count=2)

    # slot 0, slice 1: second header, header on an open burst, missing trailer
    case.burst(1, 0, begin(0) + 5, 4)
    case.burst(1, 0, begin(0) + 30, 4)
    case.burst(1, 1, begin(0) + 50, 10, trailer=False, count=6)
    case.burst(1, 1, begin(1) + 50, 10)
    case.burst(1, 2, begin(0) + 90, 8, trailer=False)
    case.burst(1, 3, begin(0) + 120, 8)

    # slot 1: slice 3 inactive, slices 0 to 2 good
    for slice_index in range(4):
        case.burst(slice_index, 6, begin(1) + 200 + slice_index, 20, stride=4)

    # slot 2: errors on slices 2 and 3, and good bursts around them
    case.burst(2, 0, begin(2) + 10, 16, bad_crc=True)
    case.burst(2, 1, begin(2) + 40, 16)
    case.burst(2, 2, begin(2) + 80, 16, count=15)
    case.burst(3, 0, begin(2) + 10, 16, bad_check=True, count=3)
    case.burst(3, 1, begin(2) + 40, 2, count=64)
    case.burst(3, 8, begin(2) + 120, 2)
    case.burst(3, 2, begin(2) + 200, 64)

    # slot 2, slice 0: second header, header on an open burst, missing trailer
    case.burst(0, 0, begin(2) + 5, 4)
    case.burst(0, 0, begin(2) + 30, 4)
    case.burst(0, 1, begin(2) + 50, 10, trailer=False, count=6)
    case.burst(0, 1, begin(3) + 50, 10)
    case.burst(0, 2, begin(2) + 90, 8, trailer=False)

    # every carrier context of every slice meets every kind of error, one slot in two, and once more
    # in a slot where slice 3 is inactive
    kinds = [{}, {"bad_check": True}, {"reserved": 1}, {"bad_crc": True}, {"count": 9}, {"count": 11},
             {"count": 70}, {"trailer": False}, {"again": True}]
    for number, index in enumerate((4, 6, 8, 10, 12, 14, 16, 18, 20, 25)):
        for slice_index in range(rld.SLICES):
            for carrier in range(rld.CARRIERS):
                options = dict(kinds[(carrier + 3 * slice_index + number) % len(kinds)])
                length = 4 if options.get("count") == 70 else 10
                if "reserved" in options:
                    options["reserved"] = 1 << ((carrier + 2 * slice_index + 2 * (number // 9)) % 10)
                if options.pop("again", False):
                    case.burst(slice_index, carrier, begin(index) + 100 + carrier, length, stride=8)
                case.burst(slice_index, carrier, begin(index) + carrier, length, stride=8, **options)

    # each reserved header bit on every slice
    for bit in range(10):
        for slice_index in range(rld.SLICES):
            case.burst(slice_index, bit % 8, begin(27 + 2 * (bit // 8)) + 10 * (bit % 8) + slice_index, 2,
                       reserved=1 << bit)

    # no slot in progress yet on the other slices, so that every INACTIVE counter has a count to clear
    for slice_index in (0, 1, 3):
        case.burst(slice_index, 4 + slice_index, first - 190 + 20 * slice_index, 3)

    # Three bursts of one carrier before the first strobe, the last with a bad CRC, count as inactive and
    # not as second headers. Slices 2 and 3 then send a good burst on that carrier in slot 0.
    for slice_index, carrier in enumerate((0, 3, 6, 1)):
        cycle = first - 390 + 10 * slice_index
        case.burst(slice_index, carrier, cycle, 3)
        case.burst(slice_index, carrier, cycle + 7, 2)
        case.burst(slice_index, carrier, cycle + 14, 4, bad_crc=True)
        if slice_index >= 2:
            case.burst(slice_index, carrier, begin(0) + 20, 6)

    # counters and interrupts
    quiet = begin(32)
    case.apb.append(ApbAction(quiet, "irq"))
    case.write(quiet, rld.ADDR_IRQ_ENABLE, 0x3F)
    case.apb.append(ApbAction(quiet, "irq"))
    closing_reads(case, quiet)
    case.read(quiet, rld.ADDR_IRQ_ENABLE)
    case.write(quiet, rld.ADDR_IRQ_STATUS, 0x09)
    case.read(quiet, rld.ADDR_IRQ_STATUS)
    case.write(quiet, rld.ADDR_IRQ_ENABLE, 0x09)
    case.apb.append(ApbAction(quiet, "irq"))
    for slice_index in range(rld.SLICES):
        case.write(quiet, rld.events_address(slice_index, rld.HDR_ERR), 0)
        case.read(quiet, rld.events_address(slice_index, rld.HDR_ERR))
    case.write(quiet, rld.events_address(0, rld.CRC_ERR), 0xFFFF)
    case.read(quiet, rld.events_address(0, rld.CRC_ERR))
    case.read(quiet, rld.events_address(2, rld.CRC_ERR))
    for slice_index in range(rld.SLICES):
        for event in (rld.LEN_ERR, rld.CRC_ERR, rld.INACTIVE):
            if (slice_index, event) != (0, rld.CRC_ERR):
                case.write(quiet, rld.events_address(slice_index, event), 0x100 * slice_index + event)
                case.read(quiet, rld.events_address(slice_index, event))
    case.frames(first, slots, 0x1000)
    case.end(case.finish() + 20)
    return case


def case_idle():
    """Carriers idle past a full turn of the slot sequence number, then bad CRCs on the same rows and tags."""
    case = Case("idle", 3)
    slots = 16
    short = 48
    plan = standard_plan(slots, one_per_port)
    first = case.configure(CONFIG_START, slot_cycles=528, slots_per_sf=slots, plan=plan) + 40
    case.strobe(first, 40)
    begin = lambda index: first + 528 * index

    def every_carrier(cycle, **options):
        for slice_index in range(rld.SLICES):
            for carrier in range(rld.CARRIERS):
                if (slice_index, carrier) != (0, 3):
                    case.burst(slice_index, carrier, cycle + 2 + carrier, 1, stride=8, **options)

    # sequence 1: the burst on carrier 3 of slice 0 whose descriptor must never come back
    case.burst(0, 3, begin(1) + 40, 40)
    case.burst(0, 5, begin(1) + 200, 7)
    case.burst(1, 3, begin(1) + 60, 12)

    # sequences 6 to 255 in short slots, each begun by an early strobe; sequences 8 to 39 fill all 32 rows
    storm = begin(6)
    for number in range(250):
        case.strobe(storm + short * number, 0x200 + number)
        if 8 <= number + 6 <= 39:
            every_carrier(storm + short * number)
    restart = storm + short * 250
    case.strobe(restart, 0x300)
    after = lambda index: restart + 528 * index

    # sequence 257: the row and tag of sequence 1, a CRC error on carrier 3, a good burst on carrier 5
    case.burst(0, 3, after(1) + 40, 20, bad_crc=True)
    case.burst(0, 5, after(1) + 200, 9)
    case.burst(1, 4, after(1) + 60, 12)

    # sequences 264 to 299 short again; 264 to 295 carry bad CRCs on the rows and tags of 8 to 39
    again = after(8)
    for number in range(36):
        case.strobe(again + short * number, 0x400 + number)
        if number < 32:
            every_carrier(again + short * number, bad_crc=True)
    late = again + short * 36
    case.strobe(late, 0x500)
    final = lambda index: late + 528 * index

    # carrier 3 good again
    for index in range(2, 6):
        case.burst(2, index, final(index) + 30, 30)
    case.burst(0, 3, final(5) + 40, 33)

    # sequences 308 to 325 in slots of two cycles, then one cycle from 326 but three for 346 (row 26),
    # which takes a one-word burst on every slice. The release falls behind by half a slot a cycle and
    # fetches row 26 of 346 about 24 slots late, before the start of 378 clears it, so every slice
    # must count the burst as LATE_DROP once.
    cycle = final(8)
    for number in range(80):
        case.strobe(cycle, 0x600 + number)
        if number == 38:
            for slice_index in range(rld.SLICES):
                case.burst(slice_index, 6, cycle, 1)
        cycle += 2 if number < 18 else 3 if number == 38 else 1
    case.strobe(cycle + 200, 0x700)
    done = cycle + 200 + 528 * 3
    closing_reads(case, done, events=(rld.CRC_ERR, rld.LATE_DROP), beams=range(0, 32, 3))
    case.end(case.finish() + 20)
    return case

def case_superframe():
    case = Case("superframe", 4)
    short, long = 6, 34
    plan_b = standard_plan(long, one_per_port)
    plan_a = standard_plan(long, pairs)
    plan_a[0] = record(dwell(3, 30), dwell(2, 29), dwell(1, 28), dwell(0, 27))
    first = case.configure(CONFIG_START, slot_cycles=528, slots_per_sf=short, plan=plan_b, irq_enable=0xC0) + 40
    case.strobe(first, 100)
    case.configure(first + 60, plan=plan_a, arm=False)
    length = 528
    superframe = lambda number: first + number * short * length
    begin = lambda number, index: superframe(number) + index * length

    def traffic(number, index, slices=range(4), lengths=(9, 20, 31, 64, 1, 2, 40, 11)):
        for slice_index in slices:
            case.sequential(slice_index, begin(number, index) + 5 + slice_index, list(lengths))

    # superframe 100: B active, slot 5 then the on-time strobe
    traffic(0, 0)
    traffic(0, 5)
    case.strobe(superframe(1), 101)
    traffic(1, 0)

    # arm a swap to A, whose dwell 0 differs, for the strobe of 102
    case.write(begin(1, 1) + 60, rld.ADDR_CONTROL, 1)
    case.read(begin(1, 1) + 60, rld.ADDR_STATUS)
    traffic(1, 5)
    case.strobe(superframe(2), 102)
    traffic(2, 0)
    traffic(2, 1)
    case.read(begin(2, 1) + 30, rld.ADDR_STATUS)

    # superframe 103 missing: slot 0 with 103, no swap although one is armed
    case.write(begin(2, 2) + 60, rld.ADDR_CONTROL, 1)
    traffic(3, 0)
    case.read(begin(3, 1) + 30, rld.ADDR_SUPERFRAME)
    case.read(begin(3, 1) + 30, rld.ADDR_STATUS)

    # early strobe in slot 3 of superframe 103, after full slots 1 and 2
    for index in (1, 2):
        for slice_index in range(4):
            case.full_slot(slice_index, begin(3, index))
    early = begin(3, 3) + 100
    case.strobe(early, 0x5000)
    case.read(early + 40, rld.ADDR_SUPERFRAME)
    case.read(early + 40, rld.ADDR_SLOT)
    case.read(early + 40, rld.ADDR_STATUS)
    restart = lambda index: early + index * length
    for slice_index in range(4):
        case.sequential(slice_index, restart(0) + 10 + slice_index, [7, 8, 9, 10, 11, 12, 13, 14])

    # late strobe: the wrap after slot 5 is missing, the strobe comes 60 cycles later
    late = restart(6) + 60
    for slice_index in range(4):
        case.burst(slice_index, 2, restart(6) + 4 + slice_index, 9, stride=4)
        case.burst(slice_index, 2, late + 4 + slice_index, 9, stride=4)
    case.strobe(late, 0x6000)
    case.read(late + 100, rld.ADDR_SLOT)

    # long superframes: 34 slots, so slot 32 and the next slot 0 share region and row
    case.write(late + length + 60, rld.ADDR_SLOTS_PER_SF, long)
    sequence = lambda index: late + index * length
    for index in (30, 31, 32, 33):
        for slice_index in range(4):
            case.full_slot(slice_index, sequence(index))
    case.strobe(sequence(34), 0x6001)
    for index in (34, 35):
        for slice_index in range(4):
            case.full_slot(slice_index, sequence(index))
    done = sequence(40)
    case.read(done, rld.ADDR_IRQ_STATUS)
    closing_reads(case, done, events=(rld.LEN_ERR, rld.LATE_DROP, rld.INACTIVE))
    case.read(done, rld.plan_address(0))
    case.read(done, rld.plan_address(33))
    case.end(case.finish() + 20)
    return case


def case_reset():
    case = Case("reset", 5)
    slots = 4
    plan = standard_plan(slots, one_per_port)
    first = case.configure(CONFIG_START, slot_cycles=528, slots_per_sf=slots, plan=plan) + 40
    case.strobe(first, 500)
    begin = lambda index: first + 528 * index
    for index in range(5):
        for slice_index in range(4):
            case.full_slot(slice_index, begin(index), lengths=[64, 40, 0, 64, 12, 64, 64, 3])
    case.strobe(begin(4), 501)

    # credits come back late from slot 2 on, then the core reset hits the release of slot 3
    for port in range(4):
        case.credits(begin(2), port, 45)
    case.credit_periods.append((begin(2), begin(5) + 800, None))
    reset_at = begin(5) + 60
    width = 400
    case.reset(reset_at, width)
    up = reset_at + width
    for port in range(4):
        case.credits(up + 100, port, PROMPT_CREDITS)

    # beats and a strobe while the reset holds are ignored, so no burst is left open by them
    for slice_index in range(4):
        for offset, carrier in enumerate((0, 2, 4, 7)):
            case.burst(slice_index, carrier, reset_at + 100 + offset, 12, count=9, trailer=False, stride=4)
        case.burst(slice_index, 5, reset_at + 250 + slice_index, 20)
    case.strobe(reset_at + 200, 0xDEAD)

    # APB as the reset falls, during the reset and in the first cycle after it
    case.apb.append(ApbAction(reset_at - 9, "read", rld.ADDR_SLOT_CYCLES, expect=528, either=True))
    case.read(reset_at + 30, rld.ADDR_STATUS)
    case.read(reset_at + 30, rld.ADDR_ID)
    case.read(reset_at + 30, rld.ADDR_SLOT_CYCLES)
    case.write(reset_at + 30, rld.ADDR_IRQ_ENABLE, 0x55)
    case.apb.append(ApbAction(reset_at + 360, "after_reset", rld.ADDR_IRQ_ENABLE, 0x0F, either=True))
    case.apb.append(ApbAction(reset_at + 360, "poll"))
    case.read(reset_at + 360, rld.ADDR_SLOT_CYCLES)
    case.apb.append(ApbAction(reset_at + 360, "read", rld.ADDR_IRQ_ENABLE, expect=0x0F, alternate=0,
                              consistent=True))
    case.read(reset_at + 360, rld.ADDR_SLOTS_PER_SF)
    case.read(reset_at + 360, rld.ADDR_STATUS)
    for slice_index in range(4):
        case.read(reset_at + 360, rld.events_address(slice_index, rld.LEN_ERR))

    # half of the shadow plan, no swap: the plan stays invalid
    half = standard_plan(slots, pairs)
    after = case.configure(up + 150, slots_per_sf=slots, plan={0: half[0], 1: half[1]}, arm=False) + 40
    case.write(after - 30, rld.ADDR_IRQ_ENABLE, 0x48)
    case.strobe(after, 600)
    again = lambda index: after + 528 * index
    for index in range(3):
        for slice_index in range(4):
            case.full_slot(slice_index, again(index), lengths=[5, 0, 9, 0, 17, 0, 0, 4])
    case.read(again(1) + 300, rld.ADDR_STATUS)
    case.read(again(1) + 300, rld.ADDR_IRQ_STATUS)

    # the rest of the plan but record 3, kept from before the reset; a swap at the next on-time strobe
    case.configure(again(2) + 40, plan={2: half[2]})
    case.read(again(4) + 40, rld.ADDR_STATUS)
    for index in range(4, 9):
        for slice_index in range(4):
            case.full_slot(slice_index, again(index), lengths=[64, 0, 64, 20, 0, 64, 64, 64])
    # credits held after the reset: exactly 32 beats leave before the first credit returns
    case.hold(again(6) + 100, 1)
    case.count(again(7) + 600, 1, 32)
    case.credits(again(7) + 600, 1, PROMPT_CREDITS)
    case.credit_periods.append((again(6) + 100, again(9), 1))
    done = again(12)
    closing_reads(case, done, events=(rld.HDR_ERR, rld.LEN_ERR, rld.INACTIVE, rld.LATE_DROP, rld.CRC_ERR))
    case.frames(again(4), slots, 601)
    case.end(case.finish() + 20)
    case.test_mode_reset = True
    return case


# (lead, late_ns) of each plan read that presetn cuts in run apb: the access's earliest cycle is lead
# cycles before a slot boundary, and presetn falls 1 + late_ns ns after the pclk edge that raises the
# access's request, inside that edge's period.
PLAN_PRESET_STEPS = [(13 + (step // 2) % 3, 8 + step % 8) for step in range(24)]


def case_apb():
    case = Case("apb", 6)
    slots = 5
    plan = standard_plan(slots, one_per_port)
    other = standard_plan(slots, pairs)

    # reset values, ranges, the map and read-only registers
    for address in (rld.ADDR_ID, 0x003, rld.ADDR_STATUS, rld.ADDR_SLOT_CYCLES, rld.ADDR_SLOTS_PER_SF,
                    rld.ADDR_SLOT, rld.ADDR_SUPERFRAME, rld.ADDR_IRQ_ENABLE, rld.ADDR_IRQ_STATUS, rld.ADDR_CONTROL):
        case.read(CONFIG_START, address)
    for value in (527, 0, 0x10):
        case.write(CONFIG_START, rld.ADDR_SLOT_CYCLES, value)
    case.read(CONFIG_START, rld.ADDR_SLOT_CYCLES)
    for value in (0, 513, 1023):
        case.write(CONFIG_START, rld.ADDR_SLOTS_PER_SF, value)
    case.read(CONFIG_START, rld.ADDR_SLOTS_PER_SF)
    for address in (0x024, 0x0FC, 0x118, 0x138, 0x17C, 0x180, 0x280, 0x400, 0x7FC):
        case.read(CONFIG_START, address)
        case.write(CONFIG_START, address, 0xFFFFFFFF)
    for address in (rld.ADDR_ID, rld.ADDR_STATUS, rld.ADDR_SLOT, rld.ADDR_SUPERFRAME):
        case.write(CONFIG_START, address, 0xFFFFFFFF)
        case.read(CONFIG_START, address)
    case.write(CONFIG_START, rld.ADDR_IRQ_ENABLE, 0xFFFFFFFF)
    case.read(CONFIG_START, rld.ADDR_IRQ_ENABLE)

    # plan B, armed; a plan write while armed fails
    first = case.configure(CONFIG_START, slot_cycles=600, slots_per_sf=slots, plan=plan, irq_enable=0x01)
    case.read(first, rld.ADDR_STATUS)
    case.write(first, rld.plan_address(3), 0x12345678)
    case.read(first, rld.plan_address(3))
    case.write(first, rld.ADDR_SLOTS_PER_SF, 0)
    case.write(first, rld.ADDR_CONTROL, 0)
    case.write(first, rld.ADDR_SLOT_CYCLES, 1)
    case.read(first, rld.plan_address(4))
    first = case.finish() + 40
    lengths = [600] * 7 + [720, 720] + [600] * 40
    boundary = [first]
    for length in lengths:
        boundary.append(boundary[-1] + length)
    case.read(boundary[0] + 80, rld.ADDR_STATUS)
    case.read(boundary[0] + 80, rld.ADDR_SLOT)
    case.read(boundary[0] + 80, rld.ADDR_SUPERFRAME)

    # plan A through the window while B runs, the first write right after a refused one
    case.write(boundary[0] + 300, rld.ADDR_SLOTS_PER_SF, 513)
    case.configure(boundary[0] + 300, plan=other, arm=False)
    case.read(boundary[0] + 300, rld.plan_address(4))

    # traffic on every slice, slot after slot
    for index in range(20):
        for slice_index in range(4):
            case.sequential(slice_index, boundary[index] + 20 + 7 * slice_index, [30, 0, 12, 5, 0, 40, 0, 9])

    # a discarded beat, its interrupt, and its clear
    case.burst(2, 12, boundary[1] + 500, 2, header=False, count=1, trailer=False)
    case.apb.append(ApbAction(boundary[2] + 50, "irq"))
    case.read(boundary[2] + 50, rld.ADDR_IRQ_STATUS)
    case.read(boundary[2] + 50, rld.ADDR_SLOT)

    # presetn alone mid-traffic, an access in its first cycle, and irq coming back
    case.apb.append(ApbAction(boundary[2] + 300, "preset", data=3))
    case.read(boundary[2] + 300, rld.ADDR_SLOT_CYCLES)
    case.apb.append(ApbAction(boundary[2] + 300, "irq"))
    case.read(boundary[2] + 300, rld.ADDR_IRQ_STATUS)
    case.write(boundary[3] + 100, rld.ADDR_IRQ_STATUS, 0x01)
    case.apb.append(ApbAction(boundary[3] + 100, "irq"))
    case.apb.append(ApbAction(boundary[3] + 100, "preset", data=1))
    case.read(boundary[3] + 100, rld.ADDR_ID)
    case.read(boundary[3] + 100, rld.ADDR_SLOT)

    # presetn during a SLOT_CYCLES write: either value, then restored before the next boundary
    case.apb.append(ApbAction(boundary[4] + 60, "write_preset", rld.ADDR_SLOT_CYCLES, 1200, aux=(2 << 8) | 2))
    case.read(boundary[4] + 60, rld.ADDR_SLOT_CYCLES, alternate=1200)
    case.write(boundary[4] + 60, rld.ADDR_SLOT_CYCLES, 600)
    case.read(boundary[4] + 60, rld.ADDR_SLOT_CYCLES)

    # an armed swap for the strobe that starts slot 10, and a plan write meanwhile
    case.write(boundary[5] + 60, rld.ADDR_CONTROL, 1)
    case.write(boundary[5] + 60, rld.plan_address(2), 0xCAFEF00D)
    case.read(boundary[5] + 60, rld.plan_address(2))
    case.read(boundary[5] + 60, rld.ADDR_STATUS)

    # slots 7 and 8 longer, written during slots 6 and 8
    case.write(boundary[6] + 100, rld.ADDR_SLOT_CYCLES, 720)
    case.read(boundary[6] + 100, rld.ADDR_SLOT_CYCLES)
    case.write(boundary[8] + 100, rld.ADDR_SLOT_CYCLES, 600)
    case.read(boundary[10] + 100, rld.ADDR_STATUS)
    case.read(boundary[10] + 100, rld.plan_address(2))

    # presetn during plan and SLOT_CYCLES writes, each followed at once by a read
    # Each slot's first write starts one cycle earlier than the last, which moves its request by
    # 0.68 ns against clk_core. SLOT_CYCLES gets the value that it holds, so slots keep their length.
    for step in range(18):
        at = boundary[11 + step] + 80 - step
        case.apb.append(ApbAction(at, "write_preset", rld.plan_address(1), other[1], aux=2 << 8))
        case.read(at, rld.plan_address(1), alternate=other[1])
        into = step % 9
        if step < 9:
            case.apb.append(ApbAction(at + 240, "write_preset", rld.plan_address(1), other[1], aux=(into << 8) | 1))
            case.read(at + 240, rld.plan_address(1), alternate=other[1])
        else:
            case.apb.append(ApbAction(at + 240, "write_preset", rld.ADDR_SLOT_CYCLES, 600, aux=(into << 8) | 1))
            case.read(at + 240, rld.ADDR_SLOTS_PER_SF)
    case.write(boundary[29] + 60, rld.plan_address(1), plan[1])
    case.read(boundary[29] + 60, rld.plan_address(1))
    for number in range(0, 31, slots):
        case.strobe(boundary[number], 0xFFFFFFFE + number // slots)

    # presetn inside the pclk period after a plan read's request, while a strobe one cycle after a
    # slot boundary holds the plan grant back, each followed at once by a read, or by a write that is
    # read back. Every slot from boundary 31 ends in such a strobe, so each starts 601 cycles after
    # the last, and the pclk edges move by 3.32 ns against clk_core from step to step. The request
    # rises 9 to 12 cycles after the access's earliest cycle, so about 1 to 6 cycles before the
    # boundary: the register block takes it as the boundary's and the strobe's plan reads come to the
    # plan store, and the next access's request rises before that plan read has its data.
    plain = boundary[31]
    for step, (lead, late_ns) in enumerate(PLAN_PRESET_STEPS):
        at = plain - lead
        case.apb.append(ApbAction(at, "read_preset", rld.plan_address(step % slots),
                                  aux=(late_ns << 24) | (2 << 8)))
        if step % 2 == 0:
            case.read(at, rld.ADDR_IRQ_ENABLE)
        else:
            case.write(at, rld.ADDR_IRQ_ENABLE, 0x40 | step)
            case.read(at, rld.ADDR_IRQ_ENABLE)
        case.strobe(plain + 1, 0x100 + step)
        plain += 601
    restart = plain - 600
    case.write(restart + 100, rld.ADDR_IRQ_ENABLE, 0x01)

    done = restart + 3000 + 100
    case.read(done, rld.ADDR_SLOT)
    closing_reads(case, done, events=(rld.HDR_ERR, rld.LATE_DROP, rld.INACTIVE), beams=range(0, 32, 3))
    for beam in range(0, 32, 3):
        case.write(done, rld.beam_address(beam), 1)
        case.read(done, rld.beam_address(beam))
    finish = case.finish()
    number = 1
    while restart + 3000 * number <= finish + 3000:
        case.strobe(restart + 3000 * number, 0x200 + number)
        number += 1
    case.end(finish + 20)
    return case

def case_shared():
    case = Case("shared", 7)
    slots = 16
    plan = standard_plan(slots, pairs)
    first = case.configure(CONFIG_START, slot_cycles=528, slots_per_sf=slots, plan=plan) + 40
    begin = lambda index: first + 528 * index
    total = 66
    for index in range(total):
        for slice_index in range(4):
            case.full_slot(slice_index, begin(index))
    for port in range(4):
        case.credits(CONFIG_START, port, 20)
    done = begin(total + 4)
    closing_reads(case, done, events=(rld.LATE_DROP, rld.OVERRUN, rld.LEN_ERR, rld.CRC_ERR))
    case.frames(first, slots, 0x700)
    case.end(case.finish() + 20)
    return case


def case_contention():
    case = Case("contention", 8)
    slots = 12
    plan = standard_plan(slots, one_per_port)
    plan[1] = record(dwell(0, 1), dwell(0, 2), dwell(0, 3), dwell(0, 4))
    for index in (6, 7, 8):
        plan[index] = record(dwell(1, 5), dwell(2, 6), dwell(1, 7), dwell(1, 8))
    plan[10] = record(dwell(3, 9), dwell(3, 10), dwell(3, 11), dwell(0, 12))
    plan[11] = record(dwell(2, 13), dwell(2, 14), dwell(2, 15), dwell(2, 16))
    first = case.configure(CONFIG_START, slot_cycles=528, slots_per_sf=slots, plan=plan) + 40
    case.strobe(first, 9)
    begin = lambda index: first + 528 * index

    # slot 1: four slices on port 0, cut early by a strobe so that slice 0 has just sent a header
    for slice_index in range(4):
        case.full_slot(slice_index, begin(1))
    header = begin(3) + rld.FIRST_DECISION + 7 * rld.east_beats(64) * 4
    early = header + 1 - rld.SLICE_DELAY
    case.strobe(early, 20)
    restart = lambda index: early + 528 * index

    # slots 6 to 8: slices 0, 2 and 3 on port 1, a backlog that grows until cuts
    for index in (6, 7, 8):
        for slice_index in (0, 2, 3):
            case.full_slot(slice_index, restart(index))
        case.full_slot(1, restart(index), lengths=[20] * 8)

    # slots 10 and 11: three and then four slices on one port, within their windows, so timed
    for slice_index in range(4):
        case.full_slot(slice_index, restart(10), lengths=[64, 0, 64, 64, 0, 64, 0, 63])
        case.full_slot(slice_index, restart(11), lengths=[64, 0, 0, 64, 0, 64, 0, 30])
    done = restart(16)
    closing_reads(case, done, beams=range(1, 9))
    case.write(done, rld.events_address(1, rld.LATE_DROP), 0)
    case.read(done, rld.events_address(1, rld.LATE_DROP))
    case.frames(restart(12), slots, 21)
    case.end(case.finish() + 20)
    return case

def case_credits():
    case = Case("credits", 9)
    slots = 8
    plan = standard_plan(slots, lambda index, slice_index: ((0, 0, 1, 2)[slice_index], 10 + slice_index, 1))
    first = case.configure(CONFIG_START, slot_cycles=528, slots_per_sf=slots, plan=plan, irq_enable=0x10) + 40
    begin = lambda index: first + 528 * index
    for port in range(4):
        case.credits(CONFIG_START, port, 20)
    for index in range(12):
        for slice_index in range(4):
            case.full_slot(slice_index, begin(index))

    # port 1 starved for most of two slots, so slot 2 of slice 2 is cut while it waits
    case.hold(begin(4) + 100, 1)
    case.count(begin(4) + 900, 1, 32)
    case.credits(begin(6) + 200, 1, 20)
    case.credit_periods.append((begin(4) + 100, begin(9), 1))

    # port 2 returns credits after 40 cycles, so slice 3 waits but keeps up
    case.credits(begin(8), 2, 40)
    case.credits(begin(11), 2, 20)
    case.credit_periods.append((begin(8), begin(12), 2))
    done = begin(16)
    closing_reads(case, done, slices=(0, 1), beams=(10, 11))
    for slice_index in (2, 3):
        case.apb.append(ApbAction(done, "observed", rld.events_address(slice_index, rld.LATE_DROP),
                                  aux=(1 << 16) | slice_index))
    for beam in (12, 13):
        case.apb.append(ApbAction(done, "observed", rld.beam_address(beam), aux=beam))
    case.frames(first, slots, 77)
    case.end(case.finish() + 20)
    return case


def case_beams():
    """Every beam counter takes four increments in one cycle, then three and two."""
    case = Case("beams", 10)
    slots = 36
    plan = {}
    for index in range(32):
        plan[index] = record(*[dwell((slice_index + index) % 4, index) for slice_index in range(4)])
    plan[32] = record(dwell(1, 0), dwell(0, 0), dwell(3, 9), dwell(2, 0))
    plan[33] = record(dwell(0, 5), dwell(1, 5), dwell(2, 7), dwell(3, 8))
    plan[34] = record(dwell(3, 31), dwell(2, 30), dwell(1, 31), dwell(0, 31))
    plan[35] = record(dwell(0, 12), dwell(1, 13), dwell(2, 12), dwell(3, 13))
    first = case.configure(CONFIG_START, slot_cycles=528, slots_per_sf=slots, plan=plan) + 40
    begin = lambda index: first + 528 * index
    for index in range(slots):
        lengths = [(64, 7, 0, 33, 2, 0, 0, 19), (3, 0, 0, 0, 0, 0, 0, 64), (0, 12, 0, 0, 12, 0, 1, 0)][index % 3]
        for slice_index in range(4):
            case.sequential(slice_index, begin(index) + 2 * slice_index, list(lengths))
    done = begin(slots + 4)
    closing_reads(case, done, slices=(), beams=range(32))
    for beam in (0, 17, 31):
        case.write(done, rld.beam_address(beam), 0)
        case.read(done, rld.beam_address(beam))
    case.read(done, rld.beam_address(5))

    # a core reset while all four ports are in the middle of a burst
    last = (case.finish() - first) // 528 + 2
    for slice_index in range(4):
        case.sequential(slice_index, begin(last) + 2 * slice_index, [64, 64])
    case.reset(begin(last + 2) + rld.FIRST_DECISION + 40, 100)
    case.frames(first, slots, 1, until=begin(last + 3))
    case.end(begin(last + 3))
    return case

def case_workload():
    case = Case("workload", 11)
    case.workload = True
    slots = 6

    def mixed(index, slice_index):
        if index % 3 == 2:
            return one_per_port(index, slice_index)
        return pairs(index, slice_index)

    plan = standard_plan(slots, mixed)
    first = case.configure(CONFIG_START, slot_cycles=528, slots_per_sf=slots, plan=plan) + 40
    begin = lambda index: first + 528 * index
    superframes = 4
    for index in range(superframes * slots):
        for slice_index in range(4):
            case.full_slot(slice_index, begin(index))
    for port in range(4):
        case.credits(CONFIG_START, port, 10)
    done = begin(superframes * slots + 4)
    closing_reads(case, done, events=(rld.LATE_DROP, rld.OVERRUN), beams=range(0, 32, 4))
    case.frames(first, slots, 0x8000)
    case.end(case.finish() + 20)
    return case


def first_beat_after(length, share, rank):
    """Index of a slice's first beat slot at or after the end of a release window of this length."""
    return -(-(length - (rld.FIRST_DECISION - rld.SLICE_DELAY) - rank) // share)


def lengths_for(chooser, beats, parts):
    """Burst lengths of so many bursts with this many east beats in all."""
    counts = [2] * parts
    for _ in range(beats - 2 * parts):
        counts[chooser.choice([index for index in range(parts) if counts[index] < rld.east_beats(64)])] += 1
    return [2 * count - 2 - chooser.randrange(2) for count in counts]


def short_slot_units(case, cycle):
    """Slot s + 2 of 1 to 16 cycles between two full slots. Each length gets a unit whose slot s + 3 is long
    enough for the whole release of slot s, with one burst on every slice that ends in the last cycle of
    slot s + 1, and up to 12 cycles a unit in which slot s + 4 cuts the release a few cycles after its first
    decision."""
    groups = [
        record(dwell(0, 20), dwell(1, 21), dwell(1, 22), dwell(1, 23)),
        record(dwell(0, 24), dwell(0, 25), dwell(2, 26), dwell(2, 27)),
        record(dwell(3, 28), dwell(3, 29), dwell(3, 30), dwell(3, 31)),
    ]
    case.strobe(cycle, 0xD00)
    case.write(cycle + 60, rld.ADDR_SLOT_CYCLES, 528)
    number = 1

    # Every unit's slot s is slot 0, and a plan swap at a strobe changes the slices' sharing. Records 0 to 2
    # are written in the one slot without a strobe, and the first swap fills the rest of the plan.
    def swap(at, value, records=3):
        case.configure(at, plan={index: value for index in range(records)})

    swap(cycle + 60, groups[0], 16)
    cycle = case.finish() + 40
    for group, value in enumerate(groups):
        units = [(short, short + 150, False) for short in range(1, 17)]
        units += [(short, max(short + 1, 12 + (short + group) % 5), True) for short in range(1, 13)]
        for position, (short, until_cut, cut) in enumerate(units):
            case.strobe(cycle, 0xD00 + number)
            for slice_index in range(rld.SLICES):
                lengths = [0] * rld.CARRIERS
                if cut:
                    lengths[0] = 1 + (short - 1 + slice_index) % 6
                    if short % 2 == 0:
                        lengths[5] = case.random.randrange(1, 65)
                else:
                    for carrier in case.random.sample(range(rld.CARRIERS - 1), 3):
                        lengths[carrier] = case.random.randrange(1, 25)
                    length = case.random.randrange(1, 9)
                    stride = -(-560 // (length + 1))
                    case.burst(slice_index, 7, cycle + 2 * 528 - 1 - (length + 1) * stride, length, stride=stride)
                case.sequential(slice_index, cycle + 2 + slice_index, lengths)
            if position == len(units) - 1 and group + 1 < len(groups):
                swap(cycle + 560, groups[group + 1])
            window = cycle + 2 * 528
            case.strobe(window + short, 0xD00 + number + 1)
            cycle = window + until_cut
            number += 2
    case.strobe(cycle, 0xD00 + number)
    done = cycle + 3 * 528
    closing_reads(case, done, events=(rld.LATE_DROP,), beams=range(20, 32))


def case_slots():
    """Beat slots across boundaries of slots that are no multiple of n long, a release fetched far behind,
    and cuts by a slot of one cycle."""
    case = Case("slots", 12)
    slots = 16
    slot_lengths = (529, 530, 531, 532)
    storm_ones = 40

    # even slots 0 to 6: four slices on one port; 8 to 14: three slices on one port, one alone;
    # slot 1: two pairs of slices, each pair on its own port
    plan = standard_plan(slots, one_per_port)
    for unit in range(4):
        plan[2 * unit] = record(*[dwell(unit, 4 * unit + slice_index) for slice_index in range(4)])
        plan[2 * unit + 8] = record(*[dwell((unit + 2) % 4 if slice_index == unit else (unit + 1) % 4,
                                            16 + 4 * unit + slice_index) for slice_index in range(4)])
    plan[1] = record(*[dwell(2 + slice_index // 2, (8 * slice_index + 1) % 32) for slice_index in range(4)])
    first = case.configure(CONFIG_START, slot_cycles=slot_lengths[0], slots_per_sf=slots, plan=plan) + 40

    # Each length runs from slot 2 of a superframe to slot 1 of the next, so that it is the window of
    # all eight units of the superframe.
    boundary = [first]
    for number in range(4 * slots + 4):
        boundary.append(boundary[-1] + slot_lengths[min(max(number - 2, 0) // slots, 3)])
    for number in range(5):
        case.strobe(boundary[slots * number], 0x900 + number)
    for number in range(1, 4):
        case.write(boundary[slots * number + 1] + 100, rld.ADDR_SLOT_CYCLES, slot_lengths[number])

    # Every slice that shares a port gets a header a few beat slots around the boundary that its
    # release runs over, from one beat slot before it to two after, each rank at each offset once.
    def around_boundary(begin, index, window, unit):
        dwells = [(plan[index] >> (8 * slice_index)) & 0xFF for slice_index in range(4)]
        for slice_index in range(4):
            peers = [other for other in range(4) if dwells[other] >> 5 == dwells[slice_index] >> 5]
            share, rank = len(peers), peers.index(slice_index)
            if share == 1:
                lengths = [case.random.randrange(1, 65) for _ in range(5)]
            else:
                offset = (rank + unit) % 4 - 1
                header = first_beat_after(window, share, rank) + offset
                parts = -(-header // rld.east_beats(64)) + 1
                lengths = lengths_for(case.random, header, parts) + [case.random.randrange(1, 65)]
                if len(lengths) < rld.CARRIERS:
                    lengths.append(case.random.randrange(1, 65))
            case.sequential(slice_index, begin + 2 + slice_index, lengths)

    for number in range(4 * slots):
        index = number % slots
        if index % 2 == 0:
            around_boundary(boundary[number], index, boundary[number + 3] - boundary[number + 2], index % 8 // 2)

    # A storm of early strobes as in test=idle, with four one-word bursts on every slice in a slot of
    # twelve cycles. A release that fetches a row every two cycles falls behind by half a slot a cycle
    # in slots of one cycle, so the row can be fetched after the start of its own next turn, 32 slots
    # later. Every burst must still count one LATE_DROP and send nothing.
    cycle = boundary[4 * slots + 2] + 100
    for number in range(8 + storm_ones + 1 + 50):
        case.strobe(cycle, 0xA00 + number)
        if number == 8 + storm_ones:
            for slice_index in range(rld.SLICES):
                for position, carrier in enumerate((7, 4, 2, 0)):
                    case.burst(slice_index, carrier, cycle + 3 * position, 1)
            cycle += 12
        else:
            cycle += 2 if number < 8 else 1

    # Two slices on a port after a window of odd length, so that the next slot begins with two beat
    # slots of rank 1 in a row. Each unit is four slots from a strobe, the pairs of slot 1 have their
    # headers around the end of the window in slot 3, and the next strobe ends slot 3 after an odd
    # number of cycles.
    length = slot_lengths[-1]
    cycle += 200
    for unit, window in enumerate((301, 303, 305, 307)):
        case.strobe(cycle, 0xB00 + unit)
        around_boundary(cycle + length, 1, window, unit)
        cycle += 3 * length + window

    # Cuts by a slot s + 4 of one cycle. Four slices share port 0 in slot s, each with a full prefetch
    # FIFO and a burst open when s + 4 begins, and slot s + 5 begins in the next cycle. Slot s + 3 lasts
    # 112 to 115 cycles, so that every rank meets the cut once in its own beat slot, and otherwise
    # rank 1 in the cycle before one and the other ranks in neither.
    for unit in range(4):
        case.strobe(cycle, 0xC00 + unit)
        for slice_index in range(rld.SLICES):
            lengths = [64, 64] + [case.random.randrange(1, 65) for _ in range(rld.CARRIERS - 2)]
            case.sequential(slice_index, cycle + 2 + slice_index, lengths)
        window = cycle + 2 * length
        case.strobe(window + 100, 0xC10 + unit)
        cycle = window + 100 + 112 + unit
        case.strobe(cycle, 0xC20 + unit)
        cycle += 1

    # Cuts while descriptor reads are in flight. Slots s + 3 to s + 5 last one cycle each and begin a few
    # cycles into the window of slot s, so that a read issued before the cut returns after slot s + 5
    # has begun and its entry never sees slot s + 4.
    for unit, delay in enumerate(range(4, 10)):
        case.strobe(cycle, 0xC30 + unit)
        for slice_index in range(rld.SLICES):
            case.sequential(slice_index, cycle + 2 + slice_index, [1] * rld.CARRIERS)
        cycle += 2 * length + delay
        for number in range(3):
            case.strobe(cycle + number, 0xC40 + 4 * unit + number)
        cycle += 3
    case.strobe(cycle, 0xC60)
    done = cycle + length * 3
    closing_reads(case, done, events=(rld.HDR_ERR, rld.LEN_ERR, rld.INACTIVE, rld.LATE_DROP),
                  beams=range(0, 32, 3))

    # The first release of a slot after a short slot s + 2, and its cut
    short_slot_units(case, case.finish() + 100)
    case.end(case.finish() + 20)
    return case


RUNS = {
    "basic": case_basic,
    "errors": case_errors,
    "idle": case_idle,
    "superframe": case_superframe,
    "reset": case_reset,
    "apb": case_apb,
    "shared": case_shared,
    "contention": case_contention,
    "credits": case_credits,
    "beams": case_beams,
    "workload": case_workload,
    "slots": case_slots,
}


def build(name):
    case = RUNS[name]()
    case.run()
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default=str(CASES))
    parser.add_argument("--runs", nargs="+", default=list(RUNS), choices=list(RUNS))
    parser.add_argument("--check", action="store_true", help="fail if a case file in the folder differs")
    parser.add_argument("--summary", action="store_true")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    stale = []
    for name in arguments.runs:
        case = build(name)
        path = folder / f"{name}.hex"
        if arguments.check:
            scratch = path.with_suffix(".new")
            write_case(case, scratch)
            if not path.exists() or path.read_text() != scratch.read_text():
                stale.append(name)
            scratch.unlink()
        else:
            write_case(case, path)
        if arguments.summary:
            summarize(case)
    if stale:
        print("stale case files: " + " ".join(stale))
        return 1
    return 0


def summarize(case):
    model = case.model
    releases = [release for release in model.releases if not release.lost]
    whole = sum(1 for release in releases if release.sent and not release.truncated and not release.loose)
    truncated = sum(1 for release in releases if release.truncated and not release.loose)
    unsent = sum(1 for release in releases if not release.sent and not release.loose)
    loose = sum(1 for release in releases if release.loose)
    counts = [0] * 8
    for event in model.events + model.timer_events:
        counts[event.kind] += 1
    print(f"{case.name}: {case.end_cycle} cycles, {len(case.bursts)} bursts, {len(model.slots)} slots,"
          f" releases {whole} whole {truncated} truncated {unsent} unsent {loose} loose,"
          f" events {dict(zip(rld.EVENT_NAMES + ['MISALIGNED', 'MISSING'], counts))}")
    for note in model.notes:
        print("  note: " + note)


if __name__ == "__main__":
    sys.exit(main())

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import rld_model as rld  # noqa: E402
from rld_model import ApbAction, Burst, CoreAction  # noqa: E402


def one_slot_model(bursts, record, slots=8, strobe=1000, later=()):
    """Plan B written and armed before the strobe, slots of 528 cycles."""
    apb = [ApbAction(120, "write", rld.ADDR_SLOTS_PER_SF, slots)]
    apb += [ApbAction(120, "write", rld.plan_address(index), record) for index in range(slots)]
    apb.append(ApbAction(120, "write", rld.ADDR_CONTROL, 1))
    end = strobe + 528 * (slots - 1)
    core = [CoreAction(strobe, "strobe", 5), CoreAction(end, "end")]
    core += [CoreAction(cycle, "strobe", 6 + number) for number, cycle in enumerate(later)]
    return rld.Model(bursts, core, apb, end=end).run()


def dwell(port, beam):
    return 0x80 | port << 5 | beam


# CHECK CODES

def test_crc16_is_ccitt_false():
    assert rld.crc16([0x31323334, 0x35363738]) == 0xA12B
    assert rld.crc16([]) == 0xFFFF


def test_crc8_polynomial_07():
    assert rld.crc8(b"123456789") == 0xF4


def test_header_check():
    word = rld.header_word(0xA5, 64)
    assert rld.header_ok(word)
    assert (word >> 18) & 0x3F == 63
    assert not rld.header_ok(rld.header_word(0xA5, 64, bad_check=True))
    assert not rld.header_ok(rld.header_word(0xA5, 64, reserved=1))


def test_east_header_fields():
    header = rld.east_header(0x12345678, 511, 31, 7, 64, 0xFF)
    assert header >> 32 == 0x12345678
    assert (header >> 23) & 0x1FF == 511
    assert (header >> 18) & 0x1F == 31
    assert (header >> 15) & 7 == 7
    assert (header >> 9) & 0x3F == 63
    assert (header >> 1) & 0xFF == 0xFF
    assert header & 1 == 0
    assert rld.east_beats(1) == 2
    assert rld.east_beats(64) == 33


# RELEASE TIMING

def test_first_decision_two_slots_later():
    burst = Burst(0, 3, 1010, 16, 0x11, 1)
    model = one_slot_model([burst], dwell(2, 9) | dwell(1, 4) << 8)
    release = model.releases[0]
    assert release.port == 2 and release.share == 1
    assert release.decision == 1000 + 2 * 528 + rld.FIRST_DECISION
    assert release.beat_cycles == list(range(release.decision, release.decision + 9))
    assert release.beat_cycles[0] + rld.PIN_LATENCY == 1000 + 2 * 528 + 26


def test_shared_port_alternates():
    bursts = [Burst(slice_index, 0, 1010 + slice_index, 8, 1, 7) for slice_index in (0, 1)]
    model = one_slot_model(bursts, dwell(0, 1) | dwell(0, 2) << 8)
    first, second = sorted(model.releases, key=lambda release: release.burst.slice)
    assert (first.share, first.rank, second.rank) == (2, 0, 1)
    assert second.decision == first.decision + 1
    assert first.beat_cycles[1] - first.beat_cycles[0] == 2
    assert not set(first.beat_cycles) & set(second.beat_cycles)


def test_four_slices_cut_closes_open_burst():
    bursts = [Burst(slice_index, carrier, 1000 + 8 * (carrier // 8) + carrier % 8, 64, 1, 3 + carrier, stride=8)
              for slice_index in range(4) for carrier in range(8)]
    record = dwell(0, 1) | dwell(0, 2) << 8 | dwell(0, 3) << 16 | dwell(0, 4) << 24
    model = one_slot_model(bursts, record)
    for slice_index in range(4):
        releases = [release for release in model.releases if release.burst.slice == slice_index]
        cut = [release for release in releases if release.truncated or not release.sent]
        assert len(cut) >= 1
        assert cut[0].truncated
    drops = [event for event in model.events if event.kind == rld.LATE_DROP]
    assert len(drops) == sum(1 for release in model.releases if release.truncated or not release.sent)


def test_first_decision_after_one_cycle_slot():
    window = 1000 + 2 * 528
    burst = Burst(0, 0, 1010, 1, 0x21, 9)
    model = one_slot_model([burst], dwell(0, 1), later=(window + 1, window + 13))
    release = model.releases[0]
    assert release.decision == window + rld.FIRST_DECISION
    assert release.truncated and release.beat_cycles == [window + 19, window + 20]
    assert [event.kind for event in model.events] == [rld.LATE_DROP]


def test_short_slot_moves_beat_slots():
    window = 1000 + 2 * 528
    bursts = [Burst(slice_index, 0, 1010 + slice_index, 5, 1, 7) for slice_index in (0, 1)]
    model = one_slot_model(bursts, dwell(0, 1) | dwell(0, 2) << 8, later=(window + 1, window + 200))
    first, second = sorted(model.releases, key=lambda release: release.burst.slice)
    assert (first.rank, second.rank) == (0, 1)
    assert second.beat_cycles == [window + 19, window + 21, window + 23, window + 25]
    assert first.beat_cycles == [window + 20, window + 22, window + 24, window + 26]


# PARSER

def test_errors_count_once():
    bursts = [Burst(0, 0, 1010, 5, 1, 3, bad_check=True, count=2),
              Burst(0, 1, 1030, 5, 1, 4, bad_crc=True),
              Burst(0, 2, 1050, 5, 1, 5, count=6),
              Burst(0, 12, 1070, 2, 1, 6)]
    model = one_slot_model(bursts, dwell(0, 1))
    kinds = sorted(event.kind for event in model.events)
    assert kinds.count(rld.HDR_ERR) == 1 + 4
    assert kinds.count(rld.CRC_ERR) == 1
    assert kinds.count(rld.LEN_ERR) == 1
    assert not model.releases


def test_headers_before_first_strobe():
    bursts = [Burst(0, 0, 500, 3, 1, 3), Burst(0, 0, 507, 2, 1, 4), Burst(0, 0, 514, 4, 1, 5, bad_crc=True),
              Burst(0, 0, 1020, 6, 1, 6)]
    model = one_slot_model(bursts, dwell(0, 1))
    assert sorted(event.kind for event in model.events) == [rld.INACTIVE] * 3
    assert [release.burst.cycle for release in model.releases] == [1020]


def test_case_files_are_current():
    done = subprocess.run([sys.executable, str(ROOT / "model" / "generate_cases.py"), "--check"],
                          capture_output=True, text=True)
    assert done.returncode == 0, done.stdout

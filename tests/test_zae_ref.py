"""Reference model checks on the directed review cases."""

import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import zae_ref as ref  # noqa: E402


def finals(engine):
    return {(c[1], c[2]) for c in engine.finals()}


def records_before_finals(engine):
    """Every successful final follows the record of the unit that holds its first LBA."""
    seen = set()
    for kind, tag, status, address, die in engine.completions:
        if kind == ref.CPL_RETIRED:
            seen.add(address)
        elif kind == ref.CPL_FINAL and status == ref.STS_OK:
            unit_lba = address & ~(ref.UNIT_SECTORS - 1)
            if unit_lba not in seen:
                return False
    return True


# sector format

def test_crc32c_check_value():
    assert ref.crc32c(b"123456789") == 0xE3069283


def test_pad_crc():
    assert ref.crc32c(bytes(508)) == ref.PAD_CRC
    pad = ref.pad_sector()
    assert pad[508:] == bytes([0xC3, 0xA9, 0x57, 0xEC])
    assert ref.sector_beats(pad)[31] >> 96 == ref.PAD_CRC


def test_beats_round_trip():
    sector = ref.pattern_sector(5, 17, 300)
    beats = ref.sector_beats(sector)
    assert len(beats) == 32
    assert beats[0] & 0xFF == sector[0]
    assert ref.beats_sector(beats) == sector
    assert ref.sector_ok(sector)
    assert not ref.sector_ok(sector[:100] + bytes([sector[100] ^ 1]) + sector[101:])


# review cases

def test_rollback_cancels_passed_unit():
    engine = ref.case_rollback_passed_unit()
    assert (1, ref.STS_OK) in finals(engine)
    assert (2, ref.STS_WRITE_FAIL) in finals(engine)
    assigned = [c for c in engine.assignments() if c[1] == 4]
    assert assigned[0][3] == ref.lba(3, 64)
    assert (4, ref.STS_OK) in finals(engine)
    assert engine.pointers(3) == (96, 96)
    assert [c[3] for c in engine.retired()] == [ref.lba(3, 0), ref.lba(3, 32), ref.lba(3, 64)]
    assert records_before_finals(engine)


def test_pass_and_fail_together_retire_nothing():
    engine = ref.case_pass_and_fail_same_cycle()
    assert engine.retired() == []
    assert finals(engine) == {(5, ref.STS_WRITE_FAIL)}
    assert engine.pointers(9) == (0, 0)


def test_seventeen_zones_evicts_oldest():
    engine = ref.case_seventeen_zones()
    assert engine.pointers(0) == (32, 32)
    assert (0, ref.STS_OK) in finals(engine)
    assert any(c[1] == 16 and c[2] == ref.STS_OK for c in engine.assignments())
    retired = [i for i, c in enumerate(engine.completions) if c[0] == ref.CPL_RETIRED]
    final = [i for i, c in enumerate(engine.completions) if c[0] == ref.CPL_FINAL and c[1] == 0]
    assert retired and final and retired[0] < final[0]


def test_lone_sector_completes_through_idle_pad():
    engine = ref.case_lone_sector()
    assert finals(engine) == {(0, ref.STS_OK)}
    assert engine.pointers(0) == (32, 32)
    assert engine.counters["pads"] == 31


def test_small_appends_over_sixteen_zones():
    engine = ref.case_small_appends()
    assert len([f for f in finals(engine) if f[1] == ref.STS_OK]) == 64
    for zone in range(16):
        assert engine.pointers(zone) == (32, 32)
    assert records_before_finals(engine)


def test_data_before_assignment_is_discarded():
    engine = ref.case_data_before_assignment()
    assert engine.counters["proto_err"] == 32
    assert (7, ref.STS_OK) in finals(engine)


def test_reverse_sector_order():
    engine = ref.case_reverse_order()
    assert finals(engine) == {(3, ref.STS_OK)}
    assert engine.pointers(4) == (32, 32)


def test_lane_reset_fails_unpassed_unit():
    engine = ref.case_lane_reset_with_status()
    assert (9, ref.STS_WRITE_FAIL) in finals(engine)
    assert (10, ref.STS_OK) in finals(engine)
    assert [c[4] for c in engine.retired()] == [6]


def test_crc_failure_rolls_back():
    engine = ref.case_crc_failure()
    assert finals(engine) == {(1, ref.STS_WRITE_FAIL)}
    assert engine.pointers(6) == (0, 0)
    assert engine.counters["unit_fail"] == 1


def test_boundary_state_and_busy_tag():
    engine = ref.case_boundary_and_state()
    statuses = [(c[1], c[2]) for c in engine.assignments()]
    assert statuses == [(0, ref.STS_OK), (1, ref.STS_BOUNDARY), (2, ref.STS_OK),
                        (3, ref.STS_ZONE_STATE), (2, ref.STS_TAG_BUSY), (4, ref.STS_ZONE_STATE)]
    assert engine.zone_state(1) == ref.ZS_FULL


def test_abort_crosses_fail():
    engine = ref.case_abort_crosses_fail()
    assert (0, ref.STS_WRITE_FAIL) in finals(engine)
    assert (1, ref.STS_OK) in finals(engine)
    assert engine.pointers(0) == (32, 32)


def test_broken_sector_rolls_zone_back():
    engine = ref.Engine()
    engine.append(2, 5, 32)
    engine.append(3, 5, 8)
    for index in range(31):
        engine.sector(2, index)
    engine.broken_sector(2, 31)
    assert (2, ref.STS_WRITE_FAIL) in finals(engine)
    for index in range(8):
        engine.sector(3, index)
    assert (3, ref.STS_WRITE_FAIL) in finals(engine)
    assert engine.pointers(5) == (0, 0)


def test_replayed_unit_record_names_new_die():
    engine = ref.Engine()
    engine.append(0, 5, 64)
    assert [u.die for u in engine.units.values()] == [0, 1]
    for index in range(64):
        engine.sector(0, index)
    engine.program(5, 1)
    engine.program(5, 0, passed=False)
    assert (0, ref.STS_WRITE_FAIL) in finals(engine)
    assert engine.retired() == []
    engine.append(1, 5, 64)
    assert [u.die for u in engine.units.values()] == [2, 3]
    for index in range(64):
        engine.sector(1, index)
    engine.program(5, 0)
    engine.program(5, 1)
    assert [(c[3], c[4]) for c in engine.retired()] == [(ref.lba(5, 0), 2), (ref.lba(5, 32), 3)]
    assert (1, ref.STS_OK) in finals(engine)
    assert records_before_finals(engine)


def test_five_sectors_of_one_unit_interleaved():
    engine = ref.Engine()
    for tag in range(5):
        engine.append(tag, 9, 1)
    for tag in range(4):
        engine.broken_sector(tag, 0)
    engine.sector(4, 0)
    assert finals(engine) == {(tag, ref.STS_WRITE_FAIL) for tag in range(5)}
    assert engine.counters["proto_err"] == 0
    assert engine.pointers(9) == (0, 0)
    engine.append(5, 9, 32)
    assert engine.assignments()[-1][3] == ref.lba(9, 0)


def test_entry_limit_holds_commands():
    engine = ref.Engine(entry_limit=24)
    for tag in range(3):
        engine.append(tag, 1 + tag, 256)
    engine.append(3, 4, 32)
    assert len(engine.assignments()) == 3
    for index in range(32):
        engine.sector(0, index)
    engine.program(1, 0)
    assert [c[1] for c in engine.assignments()] == [0, 1, 2, 3]


def test_entry_limit_floor():
    # 16 partial units and one append of eight new units
    engine = ref.Engine(entry_limit=4, idle_pad=False)
    assert engine.entry_limit == ref.ENTRY_LIMIT_FLOOR
    for zone in range(16):
        engine.append(zone, 160 + zone, 16)
    engine.append(16, 165, 256)
    assert len(engine.assignments()) == 17
    assert engine.assignments()[-1][3] == ref.lba(165, 16)


def test_set_state_refused_with_partial_unit():
    engine = ref.Engine(idle_pad=False)
    engine.append(0, 90, 10)
    for index in range(10):
        engine.sector(0, index)
    assert not engine.zone_set_state(90, ref.ZS_READONLY)
    assert engine.zone_state(90) == ref.ZS_OPEN
    engine.flush(1, 90)
    engine.settle()
    assert {(0, ref.STS_OK), (1, ref.STS_OK)} <= finals(engine)
    assert engine.zone_set_state(90, ref.ZS_READONLY)
    assert engine.zone_state(90) == ref.ZS_READONLY


def test_finish_then_rollback_reopens():
    engine = ref.Engine()
    engine.append(0, 8, 40)
    for index in range(40):
        engine.sector(0, index)
    engine.finish(1, 8)
    assert engine.zone_state(8) == ref.ZS_FULL
    assert engine.pointers(8) == (0, 64)
    engine.program(8, 0)
    engine.program(8, 1, passed=False)
    assert (0, ref.STS_WRITE_FAIL) in finals(engine)
    assert (1, ref.STS_WRITE_FAIL) in finals(engine)
    assert engine.pointers(8) == (32, 32)
    assert engine.zone_state(8) == ref.ZS_OPEN


# counterexample cases

CASES = sorted((ROOT / "tests" / "cases").glob("*.txt"))


@pytest.mark.parametrize("path", CASES, ids=[p.stem for p in CASES])
def test_case_file(path):
    engine, misses = ref.replay_case(path.read_text())
    assert misses == []

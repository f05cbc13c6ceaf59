"""Reference model of the Seaward-ZAE zone append engine at transaction level."""

from collections import OrderedDict
import re

# completion kinds
CPL_ASSIGNED = 0
CPL_FINAL = 1
CPL_RETIRED = 2

# completion status
STS_OK = 0
STS_ZONE_STATE = 1
STS_BOUNDARY = 2
STS_WRITE_FAIL = 3
STS_TAG_BUSY = 4

# zone states
ZS_EMPTY = 0
ZS_OPEN = 1
ZS_CLOSED = 2
ZS_FULL = 3
ZS_READONLY = 4
ZS_OFFLINE = 5

TAGS = 64
ZONES = 256
DIES = 32
LANES = 8
OPEN_SLOTS = 16
UNIT_SECTORS = 32
SECTOR_BYTES = 512
BEATS_PER_SECTOR = 32
DEFAULT_CAPACITY = 0x80000
SB_DEPTH = 64
ENTRY_LIMIT_FLOOR = 24

PAD_CRC = 0xEC57A9C3

KIND_NAMES = {CPL_ASSIGNED: "ASSIGNED", CPL_FINAL: "FINAL", CPL_RETIRED: "RETIRED"}
STATUS_NAMES = {STS_OK: "OK", STS_ZONE_STATE: "ZONE_STATE", STS_BOUNDARY: "BOUNDARY",
                STS_WRITE_FAIL: "WRITE_FAIL", STS_TAG_BUSY: "TAG_BUSY"}
STATUS_NAMES_REVERSE = {name: value for value, name in STATUS_NAMES.items()}


# sector format

def _crc32c_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ (0x82F63B78 if value & 1 else 0)
        table.append(value)
    return table


_CRC_TABLE = _crc32c_table()


def crc32c(data, value=0):
    value ^= 0xFFFFFFFF
    for byte in data:
        value = _CRC_TABLE[(value ^ byte) & 0xFF] ^ (value >> 8)
    return value ^ 0xFFFFFFFF


def make_sector(payload):
    """512-byte sector from 508 payload bytes, CRC least significant byte first."""
    payload = bytes(payload)
    if len(payload) != SECTOR_BYTES - 4:
        raise ValueError("sector payload must be 508 bytes")
    return payload + crc32c(payload).to_bytes(4, "little")


def pad_sector():
    return make_sector(bytes(SECTOR_BYTES - 4))


def sector_ok(sector):
    return crc32c(sector[:SECTOR_BYTES - 4]) == int.from_bytes(sector[SECTOR_BYTES - 4:], "little")


def sector_beats(sector):
    """The 32 beats of a sector; byte i of a beat sits in bits 8i+7:8i."""
    return [int.from_bytes(sector[16 * b:16 * b + 16], "little") for b in range(BEATS_PER_SECTOR)]


def beats_sector(beats):
    return b"".join(beat.to_bytes(16, "little") for beat in beats)


def pattern_sector(tag, zone, offset):
    """Deterministic test payload for one sector, with its CRC."""
    seed = (tag << 28) ^ (zone << 20) ^ offset
    payload = bytes(((seed >> (8 * (i % 4))) + i) & 0xFF for i in range(SECTOR_BYTES - 4))
    return make_sector(payload)


def lba(zone, offset):
    return (zone << 20) | offset


# engine

class Unit:
    def __init__(self, zone, index, die):
        self.zone = zone
        self.index = index
        self.die = die
        self.columns = set()
        self.pads = set()
        self.crc_bad = False
        self.state = "loading"

    def complete(self):
        return len(self.columns) + len(self.pads) == UNIT_SECTORS


class Append:
    def __init__(self, kind, zone, offset, length):
        self.kind = kind
        self.zone = zone
        self.offset = offset
        self.length = length
        self.received = set()
        self.failed = False
        self.target = offset + length


class Zone:
    def __init__(self):
        self.state = ZS_EMPTY
        self.write_pointer = 0
        self.allocation = 0
        self.capacity = DEFAULT_CAPACITY


class Engine:
    """Engine behaviour as seen at the ports.

    Every method applies one event and returns the completions that it
    produced, each as (kind, tag, status, lba, die). Completions of one event
    come in port priority order: retired records, then assignments, then
    finals.
    """

    def __init__(self, entry_limit=SB_DEPTH, idle_pad=True):
        self.zones = [Zone() for _ in range(ZONES)]
        self.units = {}
        self.appends = {}
        self.assigned = set()
        self.pending = []
        self.slots = OrderedDict()
        self.releasing = set()
        self.die_ready = [True] * DIES
        self.die_next = 0
        if 0 < entry_limit <= SB_DEPTH:
            self.entry_limit = max(entry_limit, ENTRY_LIMIT_FLOOR)
        else:
            self.entry_limit = SB_DEPTH
        self.idle_pad = idle_pad
        self.completions = []
        self.counters = {"appends": 0, "finals": 0, "proto_err": 0, "unit_fail": 0, "pads": 0}
        self._out = []

    # outputs

    def pointers(self, zone):
        return self.zones[zone].write_pointer, self.zones[zone].allocation

    def zone_state(self, zone):
        return self.zones[zone].state

    def retired(self):
        return [c for c in self.completions if c[0] == CPL_RETIRED]

    def finals(self):
        return [c for c in self.completions if c[0] == CPL_FINAL]

    def assignments(self):
        return [c for c in self.completions if c[0] == CPL_ASSIGNED]

    # ingest commands

    def append(self, tag, zone, length):
        if not 1 <= length <= 256:
            raise ValueError("append length is 1 to 256 sectors")
        return self._command(("append", tag, zone, length))

    def flush(self, tag, zone):
        return self._command(("flush", tag, zone, 0))

    def finish(self, tag, zone):
        return self._command(("finish", tag, zone, 0))

    # data

    def sector(self, tag, index, corrupt=False, data=None):
        """One whole sector of an append (32 contiguous beats)."""
        if data is not None and not sector_ok(data):
            corrupt = True
        append = self.appends.get(tag)
        if (append is None or tag not in self.assigned or append.kind != "append"
                or index >= append.length or index in append.received):
            self.counters["proto_err"] += BEATS_PER_SECTOR
            return self._flush_out()
        append.received.add(index)
        if append.failed:
            self._final_if_received(tag)
            return self._run()
        offset = append.offset + index
        unit = self.units[(append.zone, offset // UNIT_SECTORS)]
        unit.columns.add(offset % UNIT_SECTORS)
        unit.crc_bad |= corrupt
        return self._run()

    def broken_sector(self, tag, index):
        """A sector cut short by a beat of another sector.

        The append fails and its zone rolls back, because the unit that
        holds the sector can never be complete. The sector counts as
        received for the append's final. Neither the cut sector's beats nor
        the beat that cuts it count as protocol errors.
        """
        append = self.appends.get(tag)
        if (append is None or tag not in self.assigned or append.kind != "append"
                or index >= append.length or index in append.received):
            return self._flush_out()
        append.received.add(index)
        if not append.failed:
            self._rollback(append.zone)
        if tag in self.appends:
            self._final_if_received(tag)
        return self._run()

    # program results and resets

    def program(self, zone, unit_index, passed=True):
        """Program status of a complete unit (from the die through its lane)."""
        unit = self.units[(zone, unit_index)]
        if unit.state != "loading" or not unit.complete():
            raise ValueError("unit %d of zone %d is not ready to program" % (unit_index, zone))
        if unit.crc_bad or not passed:
            self.counters["unit_fail"] += 1
            self._rollback(zone)
        else:
            unit.state = "passed"
        return self._run()

    def programs_together(self, zone, passed=(), failed=()):
        """Statuses of one zone taken in the same cycle: a fail wins and nothing retires."""
        for index in list(passed) + list(failed):
            unit = self.units[(zone, index)]
            if unit.state != "loading" or not unit.complete():
                raise ValueError("unit %d of zone %d is not ready to program" % (index, zone))
        if failed or any(self.units[(zone, i)].crc_bad for i in passed):
            self.counters["unit_fail"] += 1
            self._rollback(zone)
        else:
            for index in passed:
                self.units[(zone, index)].state = "passed"
        return self._run()

    def lane_reset(self, lane):
        """Every unit of the lane that has not passed fails its zone."""
        zones = sorted({u.zone for u in self.units.values()
                        if u.die % LANES == lane and u.state != "passed"})
        for die in range(lane, DIES, LANES):
            self.die_ready[die] = False
        for zone in zones:
            self.counters["unit_fail"] += 1
            self._rollback(zone)
        return self._run()

    def die_ready_seen(self, lane):
        for die in range(lane, DIES, LANES):
            self.die_ready[die] = True
        return self._run()

    def idle(self, zone):
        """The idle timer of an open zone expired."""
        if self.idle_pad and self.zones[zone].state == ZS_OPEN:
            self._pad(zone)
        return self._run()

    def settle(self):
        """Pass every complete unit, lowest first, until nothing changes."""
        while True:
            ready = sorted(k for k, u in self.units.items() if u.state == "loading" and u.complete())
            if not ready:
                break
            self.program(*ready[0])
        return self._flush_out()

    # zone commands on the configuration port

    def zone_reset(self, zone):
        if any(u.zone == zone for u in self.units.values()):
            return False
        state = self.zones[zone]
        state.state = ZS_EMPTY
        state.write_pointer = 0
        state.allocation = 0
        return True

    def zone_set_capacity(self, zone, capacity):
        if capacity % UNIT_SECTORS or not 0 < capacity <= DEFAULT_CAPACITY:
            return False
        self.zones[zone].capacity = capacity
        return True

    def zone_set_state(self, zone, state):
        if state not in (ZS_READONLY, ZS_OFFLINE):
            return False
        if self.zones[zone].allocation % UNIT_SECTORS:
            return False
        self.zones[zone].state = state
        return True

    # internals

    def _flush_out(self):
        out, self._out = self._out, []
        order = {CPL_RETIRED: 0, CPL_ASSIGNED: 1, CPL_FINAL: 2}
        out.sort(key=lambda c: order[c[0]])
        self.completions.extend(out)
        return out

    def _emit(self, kind, tag, status, address, die=None):
        self._out.append((kind, tag, status, address, die))
        if kind == CPL_FINAL:
            self.counters["finals"] += 1

    def _command(self, command):
        self.pending.append(command)
        return self._run()

    def _run(self):
        while True:
            before = self._signature()
            self._auto_program()
            self._retire()
            self._release_slots()
            while self.pending and self._assign(self.pending[0]):
                self.pending.pop(0)
            if self._signature() == before:
                return self._flush_out()

    def _signature(self):
        return (len(self.pending), len(self._out), len(self.units), len(self.releasing),
                sum(u.state == "passed" for u in self.units.values()),
                sum(z.allocation for z in self.zones))

    def _auto_program(self):
        """Program results come one by one through program()."""

    def _die_loading(self, die):
        return any(u.die == die and u.state == "loading" and not u.complete()
                   for u in self.units.values())

    def _pick_die(self):
        for step in range(DIES):
            die = (self.die_next + step) % DIES
            if self.die_ready[die] and not self._die_loading(die):
                self.die_next = (die + 1) % DIES
                return die
        return None

    def _take_slot(self, zone):
        if zone in self.slots:
            self.slots.move_to_end(zone)
            return True
        if zone in self.releasing:
            return False
        if len(self.slots) + len(self.releasing) < OPEN_SLOTS:
            self.slots[zone] = True
            return True
        # least recently used slot is padded and released once written
        victim, _ = self.slots.popitem(last=False)
        self.releasing.add(victim)
        self._pad(victim)
        self._release_slots()
        return False

    def _release_slots(self):
        for zone in sorted(self.releasing):
            state = self.zones[zone]
            if state.write_pointer == state.allocation:
                self.releasing.discard(zone)

    def _assign(self, command):
        op, tag, zone, length = command
        state = self.zones[zone]
        if tag in self.appends:
            self._emit(CPL_ASSIGNED, tag, STS_TAG_BUSY, lba(zone, 0))
            return True
        if not self._take_slot(zone):
            return False

        if op != "append":
            if state.state in (ZS_READONLY, ZS_OFFLINE):
                self._emit(CPL_FINAL, tag, STS_ZONE_STATE, lba(zone, state.allocation))
                return True
            self._pad(zone)
            flush = Append(op, zone, state.allocation, 0)
            flush.target = state.allocation
            self.appends[tag] = flush
            self.assigned.add(tag)
            if op == "finish":
                state.state = ZS_FULL
            self._complete_zone(zone)
            return True

        if state.state not in (ZS_EMPTY, ZS_OPEN):
            self._emit(CPL_ASSIGNED, tag, STS_ZONE_STATE, lba(zone, 0))
            return True
        if state.allocation + length > state.capacity:
            self._emit(CPL_ASSIGNED, tag, STS_BOUNDARY, lba(zone, 0))
            return True

        first = -(-state.allocation // UNIT_SECTORS)
        last = (state.allocation + length - 1) // UNIT_SECTORS
        new_units = list(range(first, last + 1))
        in_use = sum(1 for u in self.units.values())
        if in_use + len(new_units) > self.entry_limit:
            return False
        dies = []
        saved_next = self.die_next
        for index in new_units:
            die = self._pick_die()
            if die is None:
                self.die_next = saved_next
                for opened in dies:
                    del self.units[(zone, opened[0])]
                return False
            dies.append((index, die))
            self.units[(zone, index)] = Unit(zone, index, die)

        append = Append("append", zone, state.allocation, length)
        self.appends[tag] = append
        self.assigned.add(tag)
        self.counters["appends"] += 1
        self._emit(CPL_ASSIGNED, tag, STS_OK, lba(zone, state.allocation))
        state.allocation += length
        state.state = ZS_FULL if state.allocation == state.capacity else ZS_OPEN
        return True

    def _pad(self, zone):
        state = self.zones[zone]
        column = state.allocation % UNIT_SECTORS
        if column == 0:
            return
        unit = self.units[(zone, state.allocation // UNIT_SECTORS)]
        unit.pads.update(range(column, UNIT_SECTORS))
        self.counters["pads"] += UNIT_SECTORS - column
        state.allocation += UNIT_SECTORS - column
        if state.allocation == state.capacity:
            state.state = ZS_FULL

    def _retire(self):
        for zone in sorted({u.zone for u in self.units.values()}):
            state = self.zones[zone]
            while True:
                unit = self.units.get((zone, state.write_pointer // UNIT_SECTORS))
                if unit is None or unit.state != "passed":
                    break
                self._emit(CPL_RETIRED, None, STS_OK, lba(zone, state.write_pointer), unit.die)
                del self.units[(zone, unit.index)]
                state.write_pointer += UNIT_SECTORS
            self._complete_zone(zone)

    def _complete_zone(self, zone):
        state = self.zones[zone]
        for tag in sorted(self.appends):
            append = self.appends[tag]
            if append.zone == zone and not append.failed and append.target <= state.write_pointer:
                self._emit(CPL_FINAL, tag, STS_OK, lba(zone, append.offset))
                self._free_tag(tag)

    def _rollback(self, zone):
        state = self.zones[zone]
        for key in [k for k, u in self.units.items() if u.zone == zone]:
            del self.units[key]
        state.allocation = state.write_pointer
        if state.state == ZS_FULL:
            state.state = ZS_OPEN
        for tag in sorted(self.appends):
            append = self.appends[tag]
            if append.zone != zone or append.failed:
                continue
            append.failed = True
            if append.kind != "append":
                self._emit(CPL_FINAL, tag, STS_WRITE_FAIL, lba(zone, append.offset))
                self._free_tag(tag)
            else:
                self._final_if_received(tag)

    def _final_if_received(self, tag):
        append = self.appends[tag]
        if append.failed and len(append.received) == append.length:
            self._emit(CPL_FINAL, tag, STS_WRITE_FAIL, lba(append.zone, append.offset))
            self._free_tag(tag)

    def _free_tag(self, tag):
        del self.appends[tag]
        self.assigned.discard(tag)


class AutoEngine(Engine):
    """Engine whose units pass as soon as they are complete."""

    def __init__(self, **options):
        super().__init__(**options)
        self.fail_next = set()

    def fail_unit(self, zone, unit_index):
        """Make the program of this unit fail when it becomes complete."""
        self.fail_next.add((zone, unit_index))

    def _auto_program(self):
        while True:
            ready = sorted(k for k, u in self.units.items() if u.state == "loading" and u.complete())
            if not ready:
                return
            key = ready[0]
            unit = self.units[key]
            if unit.crc_bad or key in self.fail_next:
                self.fail_next.discard(key)
                self.counters["unit_fail"] += 1
                self._rollback(key[0])
            else:
                unit.state = "passed"


# directed case files (tests/cases/*.txt)

def parse_case(text):
    """Events of a case file: one per line, 'name key=value ...'; '#' starts a comment."""
    events = []
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        fields = {}
        for word in words[1:]:
            key, value = word.split("=", 1)
            fields[key] = value if not re.fullmatch(r"-?(0x[0-9a-fA-F]+|\d+)", value) else int(value, 0)
        events.append((words[0], fields))
    return events


def replay_case(text):
    """Apply a case file's engine-level events; return the engine and any expectation misses."""
    engine = Engine()
    misses = []
    for name, fields in parse_case(text):
        if name == "append":
            engine.append(fields["tag"], fields["zone"], fields["nsect"])
        elif name == "flush":
            engine.flush(fields["tag"], fields["zone"])
        elif name == "finish":
            engine.finish(fields["tag"], fields["zone"])
        elif name == "sectors":
            for index in range(fields["first"], fields["first"] + fields.get("count", 1)):
                engine.sector(fields["tag"], index, corrupt=bool(fields.get("corrupt", 0)))
        elif name == "broken_sector":
            engine.broken_sector(fields["tag"], fields["index"])
        elif name == "program":
            engine.program(fields["zone"], fields["unit"], fields.get("result", "pass") == "pass")
        elif name == "program_together":
            engine.programs_together(fields["zone"], [fields["pass_unit"]], [fields["fail_unit"]])
        elif name == "lane_reset":
            engine.lane_reset(fields["lane"])
        elif name == "die_ready":
            engine.die_ready_seen(fields["lane"])
        elif name == "idle":
            engine.idle(fields["zone"])
        elif name == "expect_final":
            wanted = (fields["tag"], STATUS_NAMES_REVERSE[fields["status"]])
            seen = [(c[1], c[2]) for c in engine.finals()]
            if wanted not in seen:
                misses.append("final %s not seen" % (wanted,))
        elif name == "expect_pointers":
            got = engine.pointers(fields["zone"])
            if got != (fields["wp"], fields["alloc"]):
                misses.append("zone %d pointers %s, expected %s" % (fields["zone"], got, (fields["wp"], fields["alloc"])))
        elif name == "expect_retired":
            seen = [(c[3], c[4]) for c in engine.retired()]
            if (lba(fields["zone"], fields["unit"] * UNIT_SECTORS), fields["die"]) not in seen:
                misses.append("record of zone %d unit %d on die %d not seen" % (fields["zone"], fields["unit"], fields["die"]))
        # channel-level events (die reset timing, status crossings) are for the testbench only
    return engine, misses


# main testbench cases

def case_rollback_passed_unit():
    """Rollback with a passed but unretired unit (the case behind the cancel-all rule).

    Units 0 and 1 retire, unit 2 is programming at the head, unit 3 has
    passed and unit 4 fails. Units 2 and 3 must be cancelled too, the
    allocation pointer returns to 64, and the append assigned after the
    rollback lands at offset 64 and completes only with its own data.
    """
    engine = Engine()
    engine.append(1, 3, 64)
    engine.append(2, 3, 96)
    for index in range(64):
        engine.sector(1, index)
    for index in range(96):
        engine.sector(2, index)
    engine.program(3, 0)
    engine.program(3, 1)
    engine.program(3, 3)
    engine.program(3, 4, passed=False)
    engine.append(4, 3, 32)
    for index in range(32):
        engine.sector(4, index)
    engine.program(3, 2)
    return engine


def case_pass_and_fail_same_cycle():
    """A pass at the head and a fail behind it, taken together: nothing retires."""
    engine = Engine()
    engine.append(5, 9, 64)
    for index in range(64):
        engine.sector(5, index)
    engine.programs_together(9, passed=[0], failed=[1])
    return engine


def case_seventeen_zones():
    """Sixteen partial units hold every slot; a seventeenth zone evicts the oldest."""
    engine = AutoEngine()
    for zone in range(17):
        engine.append(zone, zone, 8)
        for index in range(8):
            engine.sector(zone, index)
    return engine


def case_lone_sector():
    """A lone one-sector append completes through the idle pad."""
    engine = AutoEngine()
    engine.append(0, 0, 1)
    engine.sector(0, 0)
    engine.idle(0)
    return engine


def case_small_appends():
    """64 one-sector appends over 16 zones hold every tag; the idle pads close the units."""
    engine = AutoEngine()
    for tag in range(64):
        engine.append(tag, tag % 16, 1)
        engine.sector(tag, 0)
    for zone in range(16):
        engine.idle(zone)
    return engine


def case_data_before_assignment():
    """Beats of an append not yet assigned are discarded and counted."""
    engine = AutoEngine()
    engine.sector(7, 0)
    engine.append(7, 2, 1)
    engine.sector(7, 0)
    engine.flush(8, 2)
    return engine


def case_reverse_order():
    """Sectors of a unit in reverse order."""
    engine = AutoEngine()
    engine.append(3, 4, 32)
    for index in reversed(range(32)):
        engine.sector(3, index)
    return engine


def case_lane_reset_with_status():
    """Lane 5 resets while its unit's pass is in flight: the pass is lost and the zone rolls back."""
    engine = Engine()
    engine.die_next = 5
    engine.append(9, 17, 32)
    for index in range(32):
        engine.sector(9, index)
    engine.lane_reset(5)
    engine.die_ready_seen(5)
    engine.append(10, 17, 32)
    for index in range(32):
        engine.sector(10, index)
    engine.program(17, 0)
    return engine


def case_crc_failure():
    """A sector with a bad CRC fails its unit and rolls the zone back."""
    engine = Engine()
    engine.append(1, 6, 32)
    for index in range(32):
        engine.sector(1, index, corrupt=(index == 11))
    engine.program(6, 0)
    return engine


def case_boundary_and_state():
    """Capacity and zone state checks."""
    engine = AutoEngine()
    engine.zone_set_capacity(1, 64)
    engine.append(0, 1, 40)
    engine.append(1, 1, 32)
    engine.append(2, 1, 24)
    engine.append(3, 1, 1)
    engine.append(2, 1, 1)
    engine.zone_set_state(12, ZS_READONLY)
    engine.append(4, 12, 1)
    return engine


def case_abort_crosses_fail():
    """A CRC failure cancels a programming unit whose own fail is on the way.

    Zone 0 holds unit 0 (tag 1) and unit 1 (tag 0), each half data and half
    pad. Unit 0 fails its CRC, so unit 1 is cancelled while it programs, and
    its fail status crosses the abort. Both appends fail, the pointers return
    to 0, and a new append at offset 0 completes normally.
    """
    engine = Engine()
    engine.append(1, 0, 16)
    engine.sector(1, 0)
    engine.idle(0)
    engine.append(0, 0, 16)
    engine.sector(0, 0)
    engine.idle(0)
    for index in range(1, 16):
        engine.sector(1, index, corrupt=(index == 1))
        engine.sector(0, index)
    engine.program(0, 0)
    engine.append(1, 0, 32)
    for index in range(32):
        engine.sector(1, index)
    engine.program(0, 0)
    return engine


MAIN_CASES = [
    case_rollback_passed_unit,
    case_pass_and_fail_same_cycle,
    case_seventeen_zones,
    case_lone_sector,
    case_small_appends,
    case_data_before_assignment,
    case_reverse_order,
    case_lane_reset_with_status,
    case_crc_failure,
    case_boundary_and_state,
    case_abort_crosses_fail,
]


def describe(completion):
    kind, tag, status, address, die = completion
    text = "%s %s lba=0x%07x" % (KIND_NAMES[kind], STATUS_NAMES[status], address)
    if tag is not None:
        text += " tag=%d" % tag
    if die is not None:
        text += " die=%d" % die
    return text


if __name__ == "__main__":
    for case in MAIN_CASES:
        engine = case()
        print(case.__name__)
        for completion in engine.completions:
            print("  " + describe(completion))

from dataclasses import dataclass, field

from .casefile import COUNTER_RECORDS, CaseError
from .fields import (
    COMMIT_ERR_BUSY, COMMIT_OK, PORT_HOST, PROFILE_BITS, TUPLE_LAYOUT, VERDICT_FORWARD, VERDICT_QUEUE, VERDICT_HOST,
    pack,
)
from .parse import parse
from .tables import TableState

# RECORD KINDS
KIND_PACKET, KIND_COMMIT, KIND_CONFIG, KIND_PACKET_OUT, KIND_PACKET_IN, KIND_LINK, KIND_GAP = 1, 2, 3, 4, 5, 6, 15
KIND_NAMES = {1: "packet", 2: "commit", 3: "configuration", 4: "packet-out", 5: "packet-in", 6: "link", 15: "gap"}

# REGISTERS THE TESTBENCH WRITES
REG_CONTROL = 0x0004
REG_TABLE_BASE = 0x0100
REG_STAGE_KEY0 = 0x0200
REG_STAGE_MASK0 = 0x0214
REG_STAGE_INSTR_LO = 0x0228
REG_STAGE_INSTR_HI = 0x022C
REG_STAGE_PROFILE0 = 0x0230
REG_STAGE_PROFILE5 = 0x024C
REG_COUNT_SELECT = 0x0300
REG_QUEUE_BASE = 0x0600

OP_EXACT_WRITE, OP_EXACT_DELETE, OP_RULE_WRITE, OP_RULE_DELETE, OP_PROFILE = range(5)

LINK_MERGE_NS = 64 * 20 + 2 * 2000     # record spacing plus the link timing slack on both changes
RESET_SPAN = 4000                      # the soft reset has ended this long after its case time, like a commit
RESTORED = ("profile", "exact", "delete", "action")


def tuple_digest(tup):
    """Ten 32-bit slices of the zero-padded tuple, slice k rotated left by k, XORed."""
    bits = pack([(getattr(tup, name), width) for name, width in TUPLE_LAYOUT])
    total = 0
    for k in range(10):
        part = (bits >> (32 * k)) & 0xFFFF_FFFF
        total ^= ((part << k) | (part >> (32 - k))) & 0xFFFF_FFFF if k else part
    return total


def edit_bits(actions):
    return pack([(actions.pop_vlan, 1), (actions.push_vlan, 1), (actions.pop_mpls, 1), (actions.push_mpls, 1),
                 (actions.dec_mpls_ttl, 1), (actions.dec_nw_ttl, 1)])


# SET-FIELD VALID BITS IN THE PACKET RECORD, (record bit, field type) runs with the lowest type first
FIELD_BITS = ((48, 0, 5), (39, 5, 1), (141, 6, 3), (23, 9, 1))


def record_field_bits(field_valid):
    value = 0
    for bit, first, count in FIELD_BITS:
        value |= ((field_valid >> first) & ((1 << count) - 1)) << bit
    return value


@dataclass(frozen=True)
class PacketFields:
    """The fields of a packet record that the case decides."""
    verdict: int
    queue: int
    in_port: int
    last_table: int
    miss_entry: int
    length: int
    digest: int
    output_valid: int
    out_port: int
    drop: int
    edits: int
    field_valid: int
    path: int
    set_dscp: int
    ip_dscp: int
    set_ecn: int
    ip_ecn: int

    def text(self):
        return (f"verdict {self.verdict} queue {self.queue} in_port {self.in_port} table {self.last_table} "
                f"miss_entry {self.miss_entry} length {self.length} digest {self.digest:08x} "
                f"output {self.output_valid}:{self.out_port} drop {self.drop} edits {self.edits:02x} "
                f"fields {self.field_valid:03x} "
                f"dscp {self.set_dscp}:{self.ip_dscp} ecn {self.set_ecn}:{self.ip_ecn} path {self.path:02x}")


@dataclass
class ExpectedPacket:
    line: int                   # case line of the frame
    choices: list               # PacketFields, one of which must be seen
    optional: bool              # the frame may never reach the core
    frame: object = None
    before: bool = False        # its record has surely left before the core reset
    after: bool = False         # its first word is surely taken after the core reset


@dataclass
class ExpectedPacketIn:
    line: int
    headers: list
    optional: bool


@dataclass
class ExpectedReset:
    time: int                   # case time of the soft reset
    writes: list                # as ExpectedTrace.writes, each with the index of its case record appended
    states: list                # table states from the reset on, the reset state first
    last_state: list            # per case record: index of the last state it has made
    model: object = None


@dataclass
class ExpectedTrace:
    packets: dict = field(default_factory=dict)     # input port -> [ExpectedPacket] in decision order
    writes: list = field(default_factory=list)      # ("config", address, data, line) or ("commit", word, line)
    packet_outs: list = field(default_factory=list)  # (header word, length, line)
    packet_ins: dict = field(default_factory=dict)  # input port -> [ExpectedPacketIn]
    links: list = field(default_factory=list)       # (link state after the change, may merge into the next)
    control_optional: bool = False                  # the last write, the soft reset, may be lost with the reset
    reset: object = None                            # ExpectedReset, for a case with a core reset


def packet_fields(frame, decision, verdict):
    actions = decision.actions
    if verdict in (VERDICT_QUEUE, VERDICT_HOST) or (verdict == 0 and decision.queue is not None):
        queue = decision.queue
    else:
        queue = 7
    parsed = parse(frame.data, frame.in_port)
    return PacketFields(verdict=verdict, queue=queue, in_port=frame.in_port, last_table=decision.last_table,
                        miss_entry=int(decision.miss_entry), length=len(frame.data),
                        digest=tuple_digest(parsed.tuple), output_valid=actions.output_valid,
                        out_port=actions.out_port, drop=actions.drop, edits=edit_bits(actions),
                        field_valid=actions.field_valid, path=decision.path,
                        set_dscp=actions.set_dscp, ip_dscp=actions.ip_dscp, set_ecn=actions.set_ecn,
                        ip_ecn=actions.ip_ecn)


def wide_words(value, count=5):
    return [(value >> (32 * word)) & 0xFFFF_FFFF for word in range(count)]


def record_writes(record, status):
    """Register writes of one case record, in the order the testbench issues them, and its commit word."""
    kind, args = record.kind, record.args
    writes = []
    commit = None
    if kind == "profile":
        table, profile, mask = args
        base = REG_TABLE_BASE + 0x20 * table
        writes.append((base, profile))
        writes += [(base + 4 + 4 * word, value) for word, value in enumerate(wide_words(mask))]
    elif kind == "exact":
        table, slot, key, instr = args
        writes += [(REG_STAGE_KEY0 + 4 * word, value) for word, value in enumerate(wide_words(key))]
        writes += [(REG_STAGE_INSTR_LO, instr & 0xFFFF_FFFF), (REG_STAGE_INSTR_HI, instr >> 32)]
        commit = (OP_EXACT_WRITE, table, slot)
    elif kind == "delete":
        commit = (OP_EXACT_DELETE, args[0], args[1])
    elif kind == "rule":
        index, table, value, care, instr = args
        masks = wide_words(care)
        masks[4] |= table << 16
        writes += [(REG_STAGE_KEY0 + 4 * word, part) for word, part in enumerate(wide_words(value))]
        writes += [(REG_STAGE_MASK0 + 4 * word, part) for word, part in enumerate(masks)]
        writes += [(REG_STAGE_INSTR_LO, instr & 0xFFFF_FFFF), (REG_STAGE_INSTR_HI, instr >> 32)]
        commit = (OP_RULE_WRITE, table, index)
    elif kind == "unrule":
        commit = (OP_RULE_DELETE, 0, args[0])
    elif kind == "action":
        words = wide_words(args[1], PROFILE_BITS // 32)
        writes += [(REG_STAGE_PROFILE0 + 4 * word, part) for word, part in enumerate(words[:5])]
        writes += [(REG_STAGE_PROFILE5 + 4 * word, part) for word, part in enumerate(words[5:])]
        commit = (OP_PROFILE, 0, args[0])
    elif kind == "quota":
        writes.append((REG_QUEUE_BASE + 0x10 * args[0], args[1]))
    elif kind in ("flowread", "flowclear"):
        writes.append((REG_COUNT_SELECT, count_select(args[0], args[1], False, kind.endswith("clear"))))
    elif kind in ("ruleread", "ruleclear"):
        writes.append((REG_COUNT_SELECT, count_select(0, args[0], True, kind.endswith("clear"))))
    result = [("config", address & 0xFFFF, value & 0xFFFF_FFFF, record.line) for address, value in writes]
    if commit is not None and status == COMMIT_OK:
        op, table, index = commit
        result.append(("commit", (index & 0x3FF) << 8 | (table & 3) << 4 | op, record.line))
    return result


def count_select(table, index, rule, clear):
    return (index & 0x3FF) | (table & 3) << 12 | int(rule) << 16 | int(clear) << 20


def expected_trace(model, result_lines, reset_at=None):
    """Records of a case that has been run, grouped the way check_trace compares them."""
    expected = ExpectedTrace()

    # PACKET RECORDS AND PACKET-IN
    for frame in sorted(model.frames, key=lambda frame: (frame.in_port, frame.seq)):
        if frame.received == "no":
            continue
        choices = []
        headers = []
        optional = False
        taken_by_host = False
        for alternative in frame.alternatives:
            if alternative.decision is None:
                optional = True
                continue
            fields = packet_fields(frame, alternative.decision, alternative.verdict)
            if fields not in choices:
                choices.append(fields)
            visible = alternative.visible
            if visible is not None and visible[0] == "packetin":
                taken_by_host = True
                if visible[3] not in headers:
                    headers.append(visible[3])
        packet = ExpectedPacket(frame.line, choices, optional, frame)
        if reset_at is not None:
            packet.before = record_leaves_by(model, frame) < reset_at
            packet.after = frame.time >= reset_at + RESET_SPAN
        expected.packets.setdefault(frame.in_port, []).append(packet)
        if taken_by_host:
            headers_optional = any(alternative.visible is None or alternative.visible[0] != "packetin"
                                   for alternative in frame.alternatives)
            expected.packet_ins.setdefault(frame.in_port, []).append(
                ExpectedPacketIn(frame.line, headers, headers_optional))

    # REGISTER WRITES, in case order
    status_of = {id(record): status for record, status in model.commits}
    for record in model.records:
        if record.kind in ("frame", "bad", "packetout", "link", "hostrate"):
            continue
        if reset_at is not None and record.time > reset_at:
            continue
        expected.writes += record_writes(record, status_of.get(id(record), COMMIT_OK))

    if reset_at is not None:
        expected.writes.append(("config", REG_CONTROL, 1, 0))
        expected.control_optional = True
        expected.reset = expected_reset(model, reset_at, status_of)

    # The testbench then takes one snapshot per flow and rule counter line of the results, unless it reset the core.
    for line in result_lines if reset_at is None else []:
        words = line.split()
        if words and words[0] == "flow":
            expected.writes.append(("config", REG_COUNT_SELECT,
                                    count_select(int(words[1]), int(words[2]), False, False), 0))
        elif words and words[0] == "rulecount":
            expected.writes.append(("config", REG_COUNT_SELECT, count_select(0, int(words[1]), True, False), 0))

    # PACKET-OUT
    for frame in model.frames:
        if frame.in_port == PORT_HOST:
            expected.packet_outs.append((frame.out_port & 0xFF, len(frame.data), frame.line))

    # LINK STATES, every port up at case time zero
    state = 0xF
    expected.links.append([state, False])
    changes = sorted(model.links)
    for number, (time, port, up) in enumerate(changes):
        new = (state | 1 << port) if up else (state & ~(1 << port))
        if new == state:
            continue
        state = new
        if number > 0 and time - changes[number - 1][0] <= LINK_MERGE_NS:
            expected.links[-1][1] = True
        expected.links.append([state, False])
    return expected


# CORE RESET
def record_leaves_by(model, frame):
    """Latest time the packet record of a frame can be offered: the latest decision for a drop, the latest
    release from its queue for a frame that is sent."""
    latest = frame.latest
    for decision in frame.decisions:
        entry = model.queue_entries.get((id(frame), decision.queue))
        if entry is not None:
            latest = max(latest, entry.late_release)
    return latest


def expected_reset(model, reset_at, status_of):
    """Write records and table states after a core reset. The testbench writes every table record applied before
    the reset again, in case order and without counter records, and then goes on with the case."""
    for record in model.records:
        if record.kind in ("rule", "unrule", "quota", "link", "packetout", "hostrate"):
            raise CaseError(f"line {record.line}: {record.kind} records are not followed across a core reset")
    for frame in model.frames:
        if any(decision.queue == PORT_HOST for decision in frame.decisions):
            raise CaseError(f"line {frame.line}: packet-in frames are not followed across a core reset")

    # Action profiles sit in RAM that the reset leaves alone. Everything else starts empty.
    applied = sum(1 for transition in model.transitions if transition.start <= reset_at)
    state = TableState()
    state.actions = model.states[applied].actions
    result = ExpectedReset(reset_at, [], [state], [], model)

    registers = [record for record in model.records if record.kind in RESTORED + COUNTER_RECORDS]
    again = [record for record in registers if record.time <= reset_at and record.kind in RESTORED]
    later = [record for record in registers if record.time > reset_at]
    for group, record in enumerate(again + later):
        status = COMMIT_OK
        if record.kind in RESTORED:
            status, steps = model.write(record, result.states[-1])
            if status_of.get(id(record), COMMIT_OK) == COMMIT_ERR_BUSY:
                status, steps = COMMIT_ERR_BUSY, []
            if status == COMMIT_OK:
                result.states += steps
        result.last_state.append(len(result.states) - 1)
        result.writes += [entry + (group,) for entry in record_writes(record, status)]
    return result


def after_reset_choices(reset, frame, first, last):
    """Packet record fields of a frame that meets the table states first to last after a core reset. The queues
    hold fewer frames then, so a frame that the model sends surely is still sent."""
    from .sim import decide
    found = []
    for decision in decide(frame, reset.states, first, last):
        verdicts = [decision.verdict]
        if decision.queue is not None:
            entry = reset.model.queue_entries.get((id(frame), decision.queue))
            if entry is None:
                raise CaseError(f"line {frame.line}: the frame may go to queue {decision.queue} after the core "
                                f"reset, which the queue bounds of the case do not cover")
            verdicts = [VERDICT_FORWARD] if entry.status == "accept" else [VERDICT_FORWARD, VERDICT_QUEUE]
        for verdict in verdicts:
            fields = packet_fields(frame, decision, verdict)
            if fields not in found:
                found.append(fields)
    return found


# RECORD FILES
@dataclass
class Record:
    line: int
    value: int

    def bits(self, high, low):
        return (self.value >> low) & ((1 << (high - low + 1)) - 1)

    @property
    def kind(self):
        return self.bits(255, 252)

    @property
    def info(self):
        return self.bits(251, 240)

    @property
    def stamp(self):
        return self.bits(239, 192)

    @property
    def serial(self):
        return self.bits(191, 160)

    def word(self, number):
        return self.bits(32 * number + 31, 32 * number)

    def packet_fields(self):
        info = self.info
        return PacketFields(verdict=info >> 9, queue=(info >> 6) & 7, in_port=(info >> 3) & 7,
                            last_table=(info >> 1) & 3, miss_entry=info & 1, length=self.bits(138, 128),
                            digest=self.word(2), output_valid=self.bits(63, 63), out_port=self.bits(62, 60),
                            drop=self.bits(59, 59), edits=self.bits(58, 53),
                            field_valid=sum(self.bits(bit + count - 1, bit) << first
                                            for bit, first, count in FIELD_BITS),
                            path=self.bits(31, 24),
                            set_dscp=self.bits(47, 47), ip_dscp=self.bits(46, 41), set_ecn=self.bits(40, 40),
                            ip_ecn=self.bits(140, 139))


def read_records(text):
    """Records of a record file, and the lines that are not records."""
    records = []
    problems = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if len(line) != 64 or any(char not in "0123456789abcdefABCDEF" for char in line):
            problems.append(f"line {number}: not a record of 64 hex digits: {line[:70]!r}")
            continue
        records.append(Record(number, int(line, 16)))
    return records, problems


def encode(kind, info=0, stamp=0, serial=0, words=(0, 0, 0, 0, 0)):
    """A record as an integer, payload word 0 first in words."""
    value = kind << 252 | info << 240 | stamp << 192 | serial << 160
    for number, word in enumerate(words):
        value |= (word & 0xFFFF_FFFF) << (32 * number)
    return value


def packet_value(fields, port_seq, serial, stamp):
    info = fields.verdict << 9 | fields.queue << 6 | fields.in_port << 3 | fields.last_table << 1 | fields.miss_entry
    words = [fields.path << 24,
             fields.output_valid << 31 | fields.out_port << 28 | fields.drop << 27 | fields.edits << 21
             | fields.set_dscp << 15 | fields.ip_dscp << 9 | fields.set_ecn << 8,
             fields.digest, 100, port_seq << 16 | fields.ip_ecn << 11 | fields.length]
    return encode(KIND_PACKET, info, stamp, serial, words) | record_field_bits(fields.field_valid)


def render(expected):
    """A record file that the checker must accept, with made-up stamps and one order the core could give."""
    values = []
    serial = 0
    stamp = 1000

    def emit(value):
        nonlocal serial, stamp
        values.append(value | serial << 160 | stamp << 192)
        serial += 1
        stamp += 37

    emit(encode(KIND_LINK, words=(0, 0, 0, 0, 0xF)))
    for number, (state, _) in enumerate(expected.links[1:]):
        emit(encode(KIND_LINK, words=(0, 0, 0, expected.links[number][0], state)))
    for entry in expected.writes:
        if entry[0] == "config":
            emit(encode(KIND_CONFIG, words=(0, 0, 0, entry[2], entry[1])))
        else:
            emit(encode(KIND_COMMIT, words=(0, 0, 0, 0, entry[1])))
    for header, length, _ in expected.packet_outs:
        emit(encode(KIND_PACKET_OUT, words=(0, 0, 5, length, header)))
    for port in sorted(expected.packets):
        for port_seq, packet in enumerate(expected.packets[port]):
            emit(packet_value(packet.choices[0], port_seq, 0, 0))
    for port in sorted(expected.packet_ins):
        for packet_in in expected.packet_ins[port]:
            emit(encode(KIND_PACKET_IN, words=(0, 0, 9, 0, packet_in.headers[0])))
    return "".join(f"{value:064x}\n" for value in values)


def render_reset(expected, missed=0):
    """A record file of a case with a core reset that the checker must accept. Every frame not surely taken after
    the reset is recorded before it, and after it the first missed frames of each port meet the empty tables."""
    reset = expected.reset
    parts = [[], []]
    stamp = 1000

    def timed(value):
        """Decision 5 cycles ahead of the stamp, first lane word 20 cycles ahead of the decision."""
        return value & ~(0xFFFF_FFFF << 96) | 5 << 96 | 20

    def emit(part, value, at=None):
        nonlocal stamp
        values = parts[part]
        values.append(value | len(values) << 160 | (stamp if at is None else at) << 192)
        stamp += 37

    emit(0, encode(KIND_LINK, words=(0, 0, 0, 0, 0xF)))
    for entry in expected.writes:
        if entry[0] == "config":
            emit(0, encode(KIND_CONFIG, words=(0, 0, 0, entry[2], entry[1])))
        else:
            emit(0, encode(KIND_COMMIT, words=(0, 0, 0, 0, entry[1])))
    waiting = {}
    for port in sorted(expected.packets):
        entries = expected.packets[port]
        split = next((number for number, entry in enumerate(entries) if entry.after), len(entries))
        for port_seq, packet in enumerate(entries[:split]):
            emit(0, packet_value(packet.choices[0], port_seq, 0, 0))
        waiting[port] = entries[split:]

    # After the reset: the missed frames first, each ahead of every write, then the writes, then the rest.
    emit(1, encode(KIND_LINK, words=(0, 0, 0, 0, 0xF)), at=0)
    cycle = 40
    for port in sorted(waiting):
        for port_seq, packet in enumerate(waiting[port][:missed]):
            fields = after_reset_choices(reset, packet.frame, 0, 0)[0]
            emit(1, timed(packet_value(fields, port_seq, 0, 0)), at=cycle + 25)
            cycle += 40
    stamp = cycle
    for entry in reset.writes:
        if entry[0] == "config":
            emit(1, encode(KIND_CONFIG, words=(0, 0, 0, entry[2], entry[1])))
        else:
            emit(1, encode(KIND_COMMIT, words=(0, 0, 0, 0, entry[1])))
    last = len(reset.states) - 1
    for port in sorted(waiting):
        for port_seq, packet in enumerate(waiting[port][missed:], missed):
            fields = after_reset_choices(reset, packet.frame, last, last)[0]
            emit(1, timed(packet_value(fields, port_seq, 0, 0)), at=stamp + 25)
    return "".join(f"{value:064x}\n" for part in parts for value in part)


def reset_time(case_text):
    """Case time of the soft reset that the testbench makes, as tb/run.sh reads it, or None."""
    for line in case_text.splitlines():
        words = line.split()
        if words[:3] == ["#", "testbench:", "reset_at"]:
            if len(words) < 4 or not words[3].isdigit():
                raise CaseError(f"reset_at without a time: {line!r}")
            return int(words[3])
    return None


def expected_for_case(case_text):
    from .casefile import read_case
    from .sim import Model
    model = Model(read_case(case_text))
    model.run()
    return expected_trace(model, model.results(), reset_time(case_text))

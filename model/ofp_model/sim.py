import bisect
import math
from collections import Counter
from dataclasses import dataclass, field

from . import tables
from .actions import execute
from .casefile import CaseError, format_count, read_case, COUNTER_RECORDS
from .fields import (
    ActionSet, Instr, key_select, CELL_BYTES, COMMIT_OK, COMMIT_ERR_BUSY, MAX_RX_FRAME, MIN_FRAME,
    NUM_QUEUES, NUM_RULES, NUM_TABLES, NUM_VERDICTS, PORT_HOST, PORT_TABLE, PROFILE_BITS, VERDICT_FORWARD,
    VERDICT_PARSE, VERDICT_MISS, VERDICT_GOTO, VERDICT_QUEUE, VERDICT_HOST,
)
from .parse import parse

# TIMING ASSUMPTIONS, ns from the end of reset
COMMIT_SPAN = 4000          # a write record commits within this time after its TIME
RETIRE_SPAN = 2000          # a replaced exact slot stays empty at most this long after the commit
RULE_WRITE_NS = 1088 * 20   # RULE_WRITE_INTERVAL at 50 MHz
LINK_SPAN = 2000
DRAIN_SLACK = 3000          # from the start of a busy period to the first byte taken by the consumer
WIRE_OVERHEAD = 24          # preamble 8, FCS 4, gap 12
HOST_MBPS = 40              # host take rate unless a hostrate record sets another
MESSAGE_OVERHEAD = 12       # packet-in message: sync, type, length, CRC and the header word
COUNT_SPAN = 4000           # a counter read or clear is handed off within this time after its TIME
HIT_SLACK = 400             # last counter update after the latest decision time
CYCLE_NS = 20
DRIFT = 1e-4                # core clock from the oscillator, 100 ppm either way
STATUS_NAMES = {0: "ok", 1: "busy", 2: "goto", 3: "index", 4: "op"}
INDEX_LIMIT = 1024          # the 10-bit index of COMMIT and COUNT_SELECT
COMMIT_INDEX = {"exact": 1, "delete": 1, "rule": 0, "unrule": 0, "action": 0}


def phy_window(time, length):
    """Earliest and latest decision time of a frame that starts on a PHY at time."""
    received = time + 8 * (length + 12)
    return received + 4 * length, received + 7 * length + 3000


def host_window(time, length):
    return time + 16 * length, time + 25 * length + 6000


@dataclass
class CounterOp:
    record: object
    key: tuple                  # ("flow", table, index) or ("rule", index)
    clear: bool
    start: int                  # handed off between start and end, ns
    end: int


@dataclass
class Transition:
    start: int
    end: int


@dataclass
class Frame:
    in_port: int
    seq: int
    time: int
    data: bytes
    line: int
    out_port: int = PORT_TABLE
    received: str = "yes"       # yes, no or maybe
    earliest: int = 0
    latest: int = 0
    quotas: tuple = ()
    hit_low: int = 0            # counter updates of the frame fall between these times
    hit_high: int = 0
    decisions: list = field(default_factory=list)
    alternatives: list = field(default_factory=list)


@dataclass(frozen=True)
class Decision:
    verdict: int
    queue: object               # 0-4, or None when dropped before the queues
    frame: bytes
    header: int                 # packet-in header word
    counters: tuple
    state: int                  # state index of the first lookup, for ordering old before new
    actions: ActionSet = ActionSet()
    last_table: int = 0
    miss_entry: bool = False
    path: int = 0               # two bits per table, table 0 lowest: 1 exact, 2 wildcard, 3 miss


@dataclass
class Alternative:
    visible: object             # None, ("egress", port, bytes) or ("packetin", reason, table, header, bytes)
    counters: Counter
    order: tuple
    decision: object = None     # None when the frame never reaches the core
    verdict: int = 0            # final verdict, after the queues


# TABLE CHAIN
def chain(frame, parsed, states, first, last):
    """Decisions of one frame over every sequence of table states it can meet, one state per table."""
    length = len(frame.data)
    found = set()

    def finish(counters, verdict, state_index, actions, table, path, miss_entry=False, run=False):
        queue, edited, header = None, frame.data, 0
        if run:
            result = execute(frame.data, parsed, actions)
            verdict, queue, edited = result.verdict, result.port, result.frame
            if queue == PORT_HOST:
                reason = 0 if miss_entry else 1
                header = reason | (frame.in_port << 4) | (table << 8) | (len(edited) << 16)
        found.add(Decision(verdict, queue, edited, header, tuple(sorted(counters.items())), state_index,
                           actions, table, miss_entry, path))

    def walk(table, low, actions, counters, first_state, path=0):
        for index in range(low, last + 1):
            state = states[index]
            start = first_state if first_state is not None else index
            profile, mask = state.profiles[table]
            key = key_select(profile, parsed.tuple) & mask
            counts = Counter(counters)
            counts[("lookup", table)] += 1
            miss_entry = False
            instr_word = state.exact_lookup(table, key)
            if instr_word is not None:
                flow = ("flow", table, Instr.decode(instr_word).counter)
            else:
                hit = state.tcam_lookup(table, key)
                if hit is None:
                    finish(counts, VERDICT_MISS, start, actions, table, path | (3 << 2 * table))
                    continue
                rule_index, instr_word, miss_entry = hit
                flow = ("rule", rule_index)
            step_path = path | ((1 if flow[0] == "flow" else 2) << 2 * table)
            counts[("match", table)] += 1
            counts[flow + ("packets",)] += 1
            counts[flow + ("bytes",)] += length
            instr = Instr.decode(instr_word)
            merged = ActionSet() if instr.clear_actions else actions
            if instr.write_actions:
                merged = merged.merge(ActionSet.decode(state.actions.get(instr.profile, 0)))
            if instr.goto_valid:
                if instr.goto_table <= table:
                    finish(counts, VERDICT_GOTO, start, merged, table, step_path, miss_entry)
                else:
                    walk(instr.goto_table, index, merged, counts, start, step_path)
            else:
                finish(counts, VERDICT_FORWARD, start, merged, table, step_path, miss_entry, run=True)

    walk(0, first, ActionSet(), Counter(), None)
    return sorted(found, key=lambda decision: (decision.state, decision.verdict, decision.queue or 0))


def decide(frame, states, first, last):
    if frame.in_port == PORT_HOST and frame.out_port < PORT_HOST:
        actions = ActionSet(output_valid=1, out_port=frame.out_port)
        result = execute(frame.data, parse(frame.data, PORT_HOST), actions)
        return [Decision(result.verdict, result.port, result.frame, 0, (), first, actions)]
    parsed = parse(frame.data, frame.in_port)
    if parsed.bad:
        return [Decision(VERDICT_PARSE, None, frame.data, 0, (), first)]
    return chain(frame, parsed, states, first, last)


# OUTPUT QUEUES
@dataclass
class Entry:
    frame: Frame
    certain: bool               # every outcome of the frame enqueues here
    cells: int
    fast: int                   # least time for the queue to pass the frame on
    slow: int                   # most time, with the consumer taking at its stated rate
    status: str = "maybe"       # accept, drop or maybe
    late_release: int = 0
    early_start: int = 0


def drain_times(queue, received_length, edited_length, host_ns_per_byte):
    fast = 5 * max(0, min(received_length, edited_length) - CELL_BYTES)
    if queue == PORT_HOST:
        slow = host_ns_per_byte * (edited_length + MESSAGE_OVERHEAD)
    else:
        slow = 8 * (edited_length + WIRE_OVERHEAD)
    return fast, slow


def classify_queue(entries, quota):
    """Mark each enqueue as certainly accepted, certainly dropped or either, from bounds on
    when the frames ahead of it can have left the queue."""
    entries.sort(key=lambda entry: (entry.frame.earliest, entry.frame.in_port, entry.frame.seq))
    for _ in range(50):
        changed = False

        # latest release: frames arrive as late as they can and leave at the slowest stated rate
        live = sorted((e for e in entries if e.status != "drop"), key=lambda e: e.frame.latest)
        clock = 0
        finish = []
        for entry in live:
            clock = max(clock, entry.frame.latest) + entry.slow
            finish.append((entry.frame.earliest, clock + DRAIN_SLACK))
        finish.sort()
        keys = [item[0] for item in finish]
        prefix = []
        best = 0
        for _, value in finish:
            best = max(best, value)
            prefix.append(best)
        for entry in entries:
            position = bisect.bisect_right(keys, entry.frame.latest)
            entry.late_release = max(prefix[position - 1] if position else 0,
                                     entry.frame.latest + entry.slow + DRAIN_SLACK)

        # earliest start: only frames certainly ahead delay it, each at the fastest rate
        sure = [e for e in entries if e.certain and e.status == "accept"]
        for entry in entries:
            clock = 0
            for other in sure:
                if other is entry or other.frame.latest >= entry.frame.earliest:
                    continue
                clock = max(clock, other.frame.earliest) + other.fast
            entry.early_start = max(entry.frame.earliest, clock)

        for entry in entries:
            most = least = entry.cells
            for other in entries:
                if other is entry or other.status == "drop":
                    continue
                if other.frame.earliest <= entry.frame.latest and other.late_release > entry.frame.earliest:
                    most += other.cells
                if (other.certain and other.status == "accept" and other.frame.latest < entry.frame.earliest
                        and other.early_start > entry.frame.latest):
                    least += other.cells
            status = "accept" if most <= quota else "drop" if least > quota else "maybe"
            if status != entry.status:
                entry.status = status
                changed = True
        if not changed:
            return
    raise CaseError("queue bounds did not settle")


# LINKS
def link_state(changes, port, time):
    up = 1
    for change_time, change_port, value in changes:
        if change_port == port and change_time <= time:
            up = value
    return up


def link_moves(changes, port, start, end):
    return any(change_port == port and start <= change_time <= end for change_time, change_port, _ in changes)


# CASE
class Model:
    def __init__(self, records):
        self.records = records
        self.states = [tables.TableState()]
        self.transitions = []
        self.frames = []
        self.links = []
        self.commits = []
        self.host_rates = [(0, HOST_MBPS)]
        self.counter_ops = []
        self.refused_counts = []    # counter records answered with reg_error
        self.queue_entries = {}     # (frame id, queue) -> Entry

    def write(self, record, state=None):
        state = self.states[-1] if state is None else state
        kind, args = record.kind, record.args
        if kind in COMMIT_INDEX and not 0 <= args[COMMIT_INDEX[kind]] < INDEX_LIMIT:
            raise CaseError(f"line {record.line}: index {args[COMMIT_INDEX[kind]]} does not fit the COMMIT word")
        if kind == "profile":
            table, profile, mask = args
            self.check_table(record, table)
            return tables.key_config(state, table, profile, mask)
        if kind == "exact":
            table, slot, key, instr = args
            self.check_table(record, table)
            return tables.exact_write(state, table, slot, key, instr)
        if kind == "delete":
            table, slot = args
            self.check_table(record, table)
            return tables.exact_delete(state, table, slot)
        if kind == "rule":
            index, table, value, care, instr = args
            self.check_table(record, table)
            return tables.rule_write(state, index, table, value, care, instr)
        if kind == "unrule":
            return tables.rule_delete(state, args[0])
        if kind == "action":
            if args[1] >> PROFILE_BITS:
                raise CaseError(f"line {record.line}: the profile does not fit the {PROFILE_BITS} staged bits")
            return tables.profile_write(state, args[0], args[1])
        queue, cells = args
        if not 0 <= queue < NUM_QUEUES:
            raise CaseError(f"line {record.line}: no queue {queue}")
        return tables.quota_write(state, queue, cells)

    @staticmethod
    def check_table(record, table):
        if not 0 <= table < NUM_TABLES:
            raise CaseError(f"line {record.line}: no table {table}")

    def load(self):
        sequence = [0] * 5
        wire_free = [0] * 4
        busy_until = -1
        last_rule = None
        for record in self.records:
            if record.kind in ("frame", "bad", "packetout"):
                self.add_frame(record, sequence, wire_free)
                continue
            if record.kind == "link":
                port, up = record.args
                if not 0 <= port < 4:
                    raise CaseError(f"line {record.line}: no port {port}")
                self.links.append((record.time, port, 1 if up else 0))
                continue
            if record.kind == "hostrate":
                if record.args[0] <= 0:
                    raise CaseError(f"line {record.line}: host rate must be above zero")
                self.host_rates.append((record.time, record.args[0]))
                continue
            if record.kind in COUNTER_RECORDS:
                op = self.counter_op(record)
                if op is None:
                    self.refused_counts.append(record)
                else:
                    self.counter_ops.append(op)
                continue

            if record.time <= busy_until:
                raise CaseError(f"line {record.line}: commit may meet the writer still busy with a replacement")
            if record.kind in ("rule", "unrule") and last_rule is not None:
                if record.time + COMMIT_SPAN - last_rule < RULE_WRITE_NS:
                    self.commits.append((record, COMMIT_ERR_BUSY))
                    continue
                if record.time - (last_rule + COMMIT_SPAN) < RULE_WRITE_NS:
                    raise CaseError(f"line {record.line}: rule write may or may not meet the rule-write interval")
            status, steps = self.write(record)
            self.commits.append((record, status))
            if status != COMMIT_OK:
                continue
            if record.kind in ("rule", "unrule"):
                last_rule = record.time
            for number, state in enumerate(steps):
                self.states.append(state)
                end = record.time + COMMIT_SPAN + (RETIRE_SPAN if number > 0 else 0)
                self.transitions.append(Transition(record.time, end))
            if len(steps) > 1:
                busy_until = record.time + COMMIT_SPAN + RETIRE_SPAN

    @staticmethod
    def counter_op(record):
        """The operation of a counter record, or None for a rule number that the core refuses."""
        if record.kind.startswith("flow"):
            table, index = record.args
            if not 0 <= table < NUM_TABLES or not 0 <= index < INDEX_LIMIT:
                raise CaseError(f"line {record.line}: no flow counter {table} {index}")
            key = ("flow", table, index)
        else:
            index = record.args[0]
            if not 0 <= index < INDEX_LIMIT:
                raise CaseError(f"line {record.line}: rule counter {index} does not fit COUNT_SELECT")
            if index >= NUM_RULES:
                return None
            key = ("rule", index)
        return CounterOp(record, key, record.kind.endswith("clear"), record.time, record.time + COUNT_SPAN)

    def host_ns_per_byte(self, start, end):
        """Slowest host take rate in force at some time from start to end, in ns a byte."""
        rates = sorted(self.host_rates)
        in_force = [mbps for time, mbps in rates if time <= start][-1:]
        later = [mbps for time, mbps in rates if start < time <= end]
        return 1000.0 / min(in_force + later)

    def add_frame(self, record, sequence, wire_free):
        port_or_out, data = record.args
        if record.kind == "packetout":
            if not 0 <= port_or_out <= PORT_TABLE:
                raise CaseError(f"line {record.line}: no packet-out port {port_or_out}")
            if not MIN_FRAME <= len(data) <= MAX_RX_FRAME:
                raise CaseError(f"line {record.line}: packet-out of {len(data)} bytes")
            frame = Frame(PORT_HOST, sequence[PORT_HOST], record.time, data, record.line, out_port=port_or_out)
            frame.earliest, frame.latest = host_window(record.time, len(data))
            frame.hit_low = record.time
            sequence[PORT_HOST] += 1
        else:
            port = port_or_out
            if not 0 <= port < 4:
                raise CaseError(f"line {record.line}: no port {port}")
            if record.time < wire_free[port]:
                raise CaseError(f"line {record.line}: frame overlaps the previous one on port {port}")
            wire_free[port] = record.time + 8 * (len(data) + WIRE_OVERHEAD)
            frame = Frame(port, sequence[port], record.time, data, record.line)
            frame.earliest, frame.latest = phy_window(record.time, len(data))
            frame.hit_low = record.time + 8 * (len(data) + 12)
            sequence[port] += 1
            if record.kind == "bad" or not MIN_FRAME <= len(data) <= MAX_RX_FRAME:
                frame.received = "no"
        self.frames.append(frame)

    def state_range(self, frame):
        first = 0
        while first < len(self.transitions) and self.transitions[first].end < frame.earliest:
            first += 1
        last = first
        while last < len(self.transitions) and self.transitions[last].start <= frame.latest:
            last += 1
        return first, last

    def run(self):
        self.load()

        # ingress and lookups
        for frame in self.frames:
            if frame.received == "no":
                continue
            if frame.in_port < 4:
                end = frame.time + 8 * (len(frame.data) + 12)
                if link_moves(self.links, frame.in_port, frame.time - LINK_SPAN, end + LINK_SPAN):
                    frame.received = "maybe"
                elif not link_state(self.links, frame.in_port, frame.time):
                    frame.received = "no"
                    continue
            frame.hit_high = frame.latest + HIT_SLACK
            first, last = self.state_range(frame)
            quotas = {tuple(self.states[index].quotas) for index in range(first, last + 1)}
            if len(quotas) > 1:
                raise CaseError(f"line {frame.line}: frame races a quota change")
            frame.decisions = decide(frame, self.states, first, last)
            frame.quotas = quotas.pop()

        # queues
        verdicts = {}
        for queue in range(NUM_QUEUES):
            entries = []
            for frame in self.frames:
                targets = [d for d in frame.decisions if d.queue == queue]
                if not targets:
                    continue
                certain = frame.received == "yes" and len(targets) == len(frame.decisions)
                edited = max(len(d.frame) for d in targets)
                rate = self.host_ns_per_byte(frame.earliest, frame.latest + 1_000_000)
                fast, slow = drain_times(queue, len(frame.data), edited, rate)
                cells = -(-len(frame.data) // CELL_BYTES)
                entries.append(Entry(frame, certain, cells, fast, slow))
            quota_sets = {entry.frame.quotas[queue] for entry in entries}
            if len(quota_sets) > 1:
                raise CaseError(f"the quota of queue {queue} changes while frames use it")
            if entries:
                classify_queue(entries, quota_sets.pop())
            for entry in entries:
                verdicts[(id(entry.frame), queue)] = entry
        self.queue_entries = verdicts

        # outcomes
        for frame in self.frames:
            alternatives = []
            if frame.received == "maybe":
                alternatives.append(Alternative(None, Counter(), (len(self.states), 2)))
            for decision in frame.decisions:
                counts = Counter(dict(decision.counters))
                if decision.queue is None:
                    counts[("drop", decision.verdict)] += 1
                    alternatives.append(Alternative(None, counts, (decision.state, 0), decision, decision.verdict))
                    continue
                entry = verdicts[(id(frame), decision.queue)]
                if entry.status != "drop":
                    accepted = Counter(counts)
                    accepted[("drop", VERDICT_FORWARD)] += 1
                    alternatives += self.delivered(frame, decision, accepted, entry)
                if entry.status != "accept":
                    dropped = Counter(counts)
                    verdict = VERDICT_HOST if decision.queue == PORT_HOST else VERDICT_QUEUE
                    dropped[("drop", verdict)] += 1
                    alternatives.append(Alternative(None, dropped, (decision.state, 1), decision, verdict))
            frame.alternatives = alternatives
            visible = {alternative.visible for alternative in alternatives}
            if len(visible) > 2:
                raise CaseError(f"line {frame.line}: frame has more than two outcomes")

    def delivered(self, frame, decision, counts, entry):
        if decision.queue == PORT_HOST:
            visible = ("packetin", decision.header & 3, (decision.header >> 8) & 3, decision.header, decision.frame)
            return [Alternative(visible, counts, (decision.state, 0), decision, VERDICT_FORWARD)]
        visible = ("egress", decision.queue, decision.frame)
        result = [Alternative(visible, counts, (decision.state, 0), decision, VERDICT_FORWARD)]
        port = decision.queue

        # The core sends the frame either way, and the TX bridge discards it without link.
        end = entry.late_release + 20000
        if link_moves(self.links, port, frame.earliest - LINK_SPAN, end):
            result.append(Alternative(None, counts, (decision.state, 1), decision, VERDICT_FORWARD))
        elif not link_state(self.links, port, frame.earliest):
            result = [Alternative(None, counts, (decision.state, 1), decision, VERDICT_FORWARD)]
        return result

    # RESULTS
    def results(self):
        lines = []
        for record, status in self.commits:
            if status != COMMIT_OK:
                lines.append(f"# line {record.line} {record.kind} refused: {STATUS_NAMES[status]}")
        for record in self.refused_counts:
            lines.append(f"# line {record.line} {record.kind} refused: reg_error")

        order = sorted(self.frames, key=lambda frame: (frame.earliest, frame.in_port, frame.seq))
        for frame in order:
            outcomes = []
            for alternative in sorted(frame.alternatives, key=lambda a: a.order):
                if alternative.visible not in outcomes:
                    outcomes.append(alternative.visible)
            if len(outcomes) == 1:
                if outcomes[0] is not None:
                    lines.append(self.plain(frame, outcomes[0]))
            elif len(outcomes) == 2:
                lines.append(self.either(frame, outcomes))

        spans = self.counter_spans()
        for op in sorted(self.counter_ops, key=lambda op: op.start):
            previous = self.previous_clear(op)
            packets = self.count(op.key + ("packets",), spans, previous, op)
            byte_count = self.count(op.key + ("bytes",), spans, previous, op)
            last = self.last_hit(op.key + ("packets",), spans, previous, op)
            where = f"{op.key[1]} {op.key[2]}" if op.key[0] == "flow" else f"{op.key[1]}"
            lines.append(f"{op.record.kind} {op.start} {where} {packets} {byte_count} {last}")

        def count(key):
            clear = self.previous_clear(None, key[:-1]) if key[0] in ("flow", "rule") else None
            return self.count(key, spans, clear, None)

        flows = set()
        rules = set()
        for state in self.states:
            for table in range(NUM_TABLES):
                for _, instr in state.exact[table].values():
                    flows.add((table, Instr.decode(instr).counter))
            rules.update(state.rules)
        for frame_spans in spans:
            for key in frame_spans[2]:
                if key[0] == "flow":
                    flows.add((key[1], key[2]))
                elif key[0] == "rule":
                    rules.add(key[1])
        for table, index in sorted(flows):
            key = ("flow", table, index)
            lines.append(f"flow {table} {index} {count(key + ('packets',))} {count(key + ('bytes',))}")
            last = self.last_hit(key + ("packets",), spans, self.previous_clear(None, key), None)
            lines.append(f"lasthit {table} {index} {last}")
        for index in sorted(rules):
            key = ("rule", index)
            lines.append(f"rulecount {index} {count(key + ('packets',))} {count(key + ('bytes',))}")
            lines.append(f"rulelast {index} {self.last_hit(key + ('packets',), spans, self.previous_clear(None, key), None)}")
        for table in range(NUM_TABLES):
            lines.append(f"tablecount {table} {count(('lookup', table))} {count(('match', table))}")
        for verdict in range(NUM_VERDICTS):
            lines.append(f"dropcount {verdict} {count(('drop', verdict))}")
        return lines

    # COUNTERS OVER TIME
    def counter_spans(self):
        """Per frame: its update window and, per counter, the least and most it adds."""
        spans = []
        for frame in self.frames:
            if not frame.alternatives:
                continue
            keys = set()
            for alternative in frame.alternatives:
                keys.update(alternative.counters)
            bounds = {}
            for key in keys:
                values = [alternative.counters.get(key, 0) for alternative in frame.alternatives]
                bounds[key] = (min(values), max(values))
            spans.append((frame.hit_low, frame.hit_high, bounds))
        return spans

    def previous_clear(self, op, key=None):
        """Last clear of the counter handed off before op, or before the end of the case."""
        key = op.key if op is not None else key
        found = None
        for other in sorted(self.counter_ops, key=lambda other: other.start):
            if other is op:
                break
            if other.key == key and other.clear:
                found = other
        return found

    @staticmethod
    def inside(low, high, after, before):
        """Whether an update handed off between low and high surely and possibly falls between two operations."""
        sure = (after is None or low > after.end) and (before is None or high < before.start)
        possible = (after is None or high >= after.start) and (before is None or low <= before.end)
        return sure, possible

    def count(self, key, spans, after, before):
        low = high = 0
        for hit_low, hit_high, bounds in spans:
            if key not in bounds:
                continue
            sure, possible = self.inside(hit_low, hit_high, after, before)
            least, most = bounds[key]
            low += least if sure else 0
            high += most if possible else 0
        return format_count(low, high)

    def last_hit(self, key, spans, after, before):
        """Window of the last-hit cycle, counted from case time zero, or - when no frame hits."""
        sure_times = []
        possible_times = []
        for hit_low, hit_high, bounds in spans:
            if key not in bounds:
                continue
            sure, possible = self.inside(hit_low, hit_high, after, before)
            least, most = bounds[key]
            if sure and least > 0:
                sure_times.append(hit_low)
            if possible and most > 0:
                possible_times.append(hit_high)
        if not possible_times:
            return "-"
        high = math.ceil(max(possible_times) * (1 + DRIFT) / CYCLE_NS) + 2
        if not sure_times:
            return f"-..{high}"
        low = max(0, math.floor(max(sure_times) * (1 - DRIFT) / CYCLE_NS) - 2)
        return f"{low}..{high}"

    @staticmethod
    def plain(frame, outcome):
        if outcome[0] == "egress":
            return f"egress {outcome[1]} {frame.in_port} {frame.seq} {outcome[2].hex()}"
        _, reason, table, _, data = outcome
        return f"packetin {reason} {frame.in_port} {table} {frame.seq} {data.hex()}"

    @staticmethod
    def alternative_text(outcome):
        if outcome is None:
            return "-"
        if outcome[0] == "egress":
            return f"{outcome[1]} {outcome[2].hex()}"
        return f"{PORT_HOST} {outcome[3]:08x}{outcome[4].hex()}"

    def either(self, frame, outcomes):
        first, second = (self.alternative_text(outcome) for outcome in outcomes)
        port, _, data = first.partition(" ")
        head = f"either {port} {frame.in_port} {frame.seq}" + (f" {data}" if data else "")
        return f"{head} | {second}"


def expected_lines(case_text):
    model = Model(read_case(case_text))
    model.run()
    return model.results()

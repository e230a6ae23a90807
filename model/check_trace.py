#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from ofp_model.casefile import CaseError  # noqa: E402
from ofp_model.trace import (  # noqa: E402
    KIND_COMMIT, KIND_CONFIG, KIND_GAP, KIND_LINK, KIND_NAMES, KIND_PACKET, KIND_PACKET_IN, KIND_PACKET_OUT,
    after_reset_choices, expected_for_case, read_records,
)

IGNORED = [
    "the stamp [239:192] of every record, beyond the order of stamps within one kind and of decisions within one "
    "port, stamp 0 of the first record after a core reset and, after it, the table state that a packet record's "
    "cycles place its frame in",
    "the order of records of different kinds, and of packet and packet-in records of different input ports",
    "packet records: cycles from the decision to the stamp (word 3), the head cell [38:32] and the cycles from the "
    "first lane word to the decision [22:0]",
    "commit records: the cycles from the COMMIT write to the stamp (word 3)",
    "packet-out records: the cycles without po_valid (word 3 [31:16]) and the cycles to the last word (word 2)",
    "packet-in records: the host's stall and wait counts (word 3) and the cycles to the last word (word 2)",
    "link and PAUSE records: the PAUSE bits [11:4] and how many records the start and close changes take",
]


def decided(record):
    """Cycle in which a packet record's decision left the chain."""
    return record.stamp - record.word(3)


def stream(fields):
    """Records of one stream leave in order: dropped frames at their verdicts, sent frames per queue."""
    return ("sent", fields.queue) if fields.verdict == 0 else ("dropped",)


class Checker:
    def __init__(self, expected, records):
        self.expected = expected
        self.records = records
        self.problems = []

    def fail(self, text):
        self.problems.append(text)

    def zero(self, record, high, low, what):
        if record.bits(high, low):
            self.fail(f"line {record.line}: {KIND_NAMES[record.kind]} record has {what} [{high}:{low}] set")

    # SEQUENCE NUMBERS
    def serials(self, records):
        for number, record in enumerate(records):
            if record.serial != number:
                self.fail(f"line {record.line}: sequence number {record.serial}, expected {number}")
                return

    def segments(self):
        """The records split where the sequence numbers start again at zero, as after a core reset."""
        parts = [[]]
        for record in self.records:
            if record.serial == 0 and parts[-1]:
                parts.append([])
            parts[-1].append(record)
        return parts

    # STAMP ORDER
    # Records of one kind leave in the order of their stamps: events through one FIFO, drops in verdict order,
    # sent frames in the start order of their lane.
    def stamp_order(self, records):
        last = {}
        for record in records:
            if record.kind == KIND_PACKET:
                group = stream(record.packet_fields())
            else:
                group = (record.kind,)
            before = last.get(group)
            if before is not None and record.stamp <= before.stamp:
                self.fail(f"line {record.line}: {KIND_NAMES[record.kind]} record stamp {record.stamp} is not "
                          f"above the stamp {before.stamp} of the one before it on line {before.line}")
            last[group] = record

        # The decisions of one input port leave the chain in the order of its frames, one a cycle at most.
        by_port = {}
        for record in records:
            if record.kind == KIND_PACKET:
                by_port.setdefault(record.packet_fields().in_port, []).append(record)
        for port, seen in by_port.items():
            seen.sort(key=lambda record: record.bits(159, 144))
            for earlier, later in zip(seen, seen[1:]):
                if decided(later) <= decided(earlier):
                    self.fail(f"line {later.line}: port {port} packet {later.bits(159, 144)} left the chain in cycle "
                              f"{decided(later)}, not after packet {earlier.bits(159, 144)} on line {earlier.line} "
                              f"in cycle {decided(earlier)}")
                    break

    # PACKET RECORDS
    def packets(self, records):
        by_port = {}
        for record in records:
            by_port.setdefault(record.packet_fields().in_port, []).append(record)
        for port in sorted(set(by_port) | set(self.expected.packets)):
            seen = sorted(by_port.get(port, []), key=lambda record: record.bits(159, 144))
            for number, record in enumerate(seen):
                if record.bits(159, 144) != number & 0xFFFF:
                    self.fail(f"line {record.line}: port {port} packet sequence {record.bits(159, 144)}, "
                              f"expected {number}")
                    break
            self.align(f"port {port} packet", seen, self.expected.packets.get(port, []),
                       lambda record, entry: record.packet_fields() in entry.choices,
                       lambda entry: " or ".join(choice.text() for choice in entry.choices),
                       lambda record: record.packet_fields().text())

    def align(self, what, seen, wanted, matches, expected_text, got_text):
        """Match records to expected entries in order, where an optional entry may have no record. Records of one
        flow look alike, so every position still possible is followed, not only the first."""
        reach = {0}
        for entry in wanted:
            step = {position + 1 for position in reach if position < len(seen) and matches(seen[position], entry)}
            if entry.optional:
                step |= reach
            if not step:
                position = min(reach)
                got = got_text(seen[position]) if position < len(seen) else "no record"
                where = f"line {seen[position].line}" if position < len(seen) else "end of file"
                self.fail(f"{where}: {what} of case line {entry.line} differs\n"
                          f"  expected {expected_text(entry)}\n"
                          f"  got      {got}")
                return
            reach = step
        if len(seen) not in reach:
            for record in seen[max(reach):]:
                self.fail(f"line {record.line}: extra {what} record: {got_text(record)}")

    # REGISTER WRITES AND COMMITS
    def writes(self, records, wanted, last_optional=False):
        """Compare in case order, and give each matched record with its expected entry."""
        for record in records:
            self.zero(record, 251, 240, "information")
            self.zero(record, 63, 0, "words 1 and 0")
        configs = [entry for entry in wanted if entry[0] == "config"]
        commits = [entry for entry in wanted if entry[0] == "commit"]
        seen_configs = [record for record in records if record.kind == KIND_CONFIG]
        seen_commits = [record for record in records if record.kind == KIND_COMMIT]
        if last_optional and configs and len(seen_configs) == len(configs) - 1:
            configs.pop()
        for record in seen_configs:
            self.zero(record, 159, 144, "address bits")
        for record in seen_commits:
            self.zero(record, 95, 64, "word 2")
        matched = []
        whole = True
        for number, entry in enumerate(configs):
            if number >= len(seen_configs):
                self.fail(f"end of file: {len(configs) - number} configuration records missing, the first for "
                          f"address {entry[1]:04x} data {entry[2]:08x} (case line {entry[3]})")
                whole = False
                break
            record = seen_configs[number]
            if (record.word(4), record.word(3)) != (entry[1], entry[2]):
                self.fail(f"line {record.line}: register write {record.word(4):04x} {record.word(3):08x}, "
                          f"expected {entry[1]:04x} {entry[2]:08x} (case line {entry[3]})")
                whole = False
                break
            matched.append((entry, record))
        for record in seen_configs[len(configs):]:
            self.fail(f"line {record.line}: extra configuration record {record.word(4):04x} {record.word(3):08x}")
            whole = False
        for number, entry in enumerate(commits):
            if number >= len(seen_commits):
                self.fail(f"end of file: {len(commits) - number} commit records missing, the first of case line "
                          f"{entry[2]}")
                whole = False
                break
            record = seen_commits[number]
            if record.word(4) != entry[1]:
                self.fail(f"line {record.line}: commit word {record.word(4):08x}, expected {entry[1]:08x} "
                          f"(case line {entry[2]})")
                whole = False
                break
            matched.append((entry, record))
        for record in seen_commits[len(commits):]:
            self.fail(f"line {record.line}: extra commit record {record.word(4):08x}")
            whole = False
        return matched if whole else None

    # PACKET-OUT
    def packet_outs(self, records):
        for record in records:
            self.zero(record, 251, 240, "information")
            self.zero(record, 63, 0, "words 1 and 0")
            self.zero(record, 111, 107, "bits")
        wanted = self.expected.packet_outs
        for number, (header, length, line) in enumerate(wanted):
            if number >= len(records):
                self.fail(f"end of file: packet-out of case line {line} has no record")
                return
            record = records[number]
            if (record.word(4), record.bits(106, 96)) != (header, length):
                self.fail(f"line {record.line}: packet-out header {record.word(4):08x} length "
                          f"{record.bits(106, 96)}, expected {header:08x} {length} (case line {line})")
                return
        for record in records[len(wanted):]:
            self.fail(f"line {record.line}: extra packet-out record")

    # PACKET-IN
    def packet_ins(self, records):
        by_port = {}
        for record in records:
            self.zero(record, 251, 240, "information")
            self.zero(record, 63, 0, "words 1 and 0")
            by_port.setdefault((record.word(4) >> 4) & 7, []).append(record)
        for port in sorted(set(by_port) | set(self.expected.packet_ins)):
            self.align(f"port {port} packet-in", by_port.get(port, []), self.expected.packet_ins.get(port, []),
                       lambda record, entry: record.word(4) in entry.headers,
                       lambda entry: "header " + " or ".join(f"{header:08x}" for header in entry.headers),
                       lambda record: f"header {record.word(4):08x}")

    # LINK AND PAUSE
    def links(self, records, wanted):
        previous = 0
        for record in records:
            self.zero(record, 251, 240, "information")
            self.zero(record, 95, 0, "words 2 to 0")
            self.zero(record, 159, 140, "state bits")
            self.zero(record, 127, 108, "state bits")
            if record.bits(107, 96) != previous:
                self.fail(f"line {record.line}: link record starts from {record.bits(107, 96):03x}, but the "
                          f"record before it left {previous:03x}")
            previous = record.bits(139, 128)
        states = [record.bits(131, 128) for record in records]

        # Start: the ports come up one by one, so link bits are only added until all four are up.
        position = 0
        held = 0
        while position < len(states) and states[position] != 0xF:
            if states[position] & held != held:
                self.fail(f"line {records[position].line}: a port lost link before every port was up")
                return
            held = states[position]
            position += 1
        if position == len(states):
            self.fail("the link records never show all four ports up")
            return
        observed = [states[position]]
        for state in states[position + 1:]:
            if state != observed[-1]:
                observed.append(state)

        index = 0
        for state in observed:
            while index < len(wanted) and wanted[index][0] != state and wanted[index][1]:
                index += 1
            if index == len(wanted) or wanted[index][0] != state:
                self.fail(f"link states {' '.join(f'{s:x}' for s in observed)} do not follow the case's changes "
                          f"{' '.join(f'{s:x}' for s, _ in wanted)}")
                return
            index += 1
        if index != len(wanted):
            self.fail(f"link states {' '.join(f'{s:x}' for s in observed)} stop short of the case's changes "
                      f"{' '.join(f'{s:x}' for s, _ in wanted)}")

    # ACROSS A CORE RESET
    def packets_across(self, before, after, windows):
        """Packet records of every input port, with the frames taken before the reset in the first part and the
        rest in the second, where the per-port numbers start again. A frame whose record is not surely out before
        the reset may have lost it, and a frame not surely taken after the reset may be lost whole. After the
        reset a frame meets the table states that the write records around its own cycles allow."""
        first_part, second_part = {}, {}
        for part, records in ((first_part, before), (second_part, after)):
            for record in records:
                part.setdefault(record.packet_fields().in_port, []).append(record)
        for port in sorted(set(first_part) | set(second_part) | set(self.expected.packets)):
            self.port_across(port, sorted(first_part.get(port, []), key=lambda record: record.bits(159, 144)),
                             sorted(second_part.get(port, []), key=lambda record: record.bits(159, 144)),
                             self.expected.packets.get(port, []), windows)

    def state_range(self, record, windows):
        """Table states a frame may meet after the reset, from the cycles its record gives: every write record that
        ended before its first word was taken, and none that began after its decision."""
        left = decided(record)
        taken = left - record.bits(22, 0)
        if taken < 0:
            self.fail(f"line {record.line}: first lane word in cycle {taken}, before the core reset ended")
            return None
        first = last = 0
        for start, end, state in windows:
            if end < taken:
                first = state
            if start <= left:
                last = state
        return first, last

    def port_across(self, port, before, after, wanted, windows):
        reset = self.expected.reset
        choices = {}

        def allowed(record, entry):
            span = self.state_range(record, windows)
            if span is None:
                return None, []
            key = (entry.line, span)
            if key not in choices:
                choices[key] = after_reset_choices(reset, entry.frame, *span)
            return span, choices[key]

        def fits_after(record, entry):
            return record.packet_fields() in allowed(record, entry)[1]

        # A reach is (part, records used before the reset, decisions counted there, records used after it, record
        # streams cut by the reset, decisions stopped). Drop records leave in decision order and sent frames in the
        # order of their queue, so once the reset has cut a stream no later frame of the port can still use it.
        # A frame that was taken but not decided stops the decisions of its port.
        reach = {(0, 0, 0, 0, frozenset(), False)}
        for entry in wanted:
            streams = {stream(choice) for choice in entry.choices}
            step = set()
            for part, used, decided, later, cut, stopped in reach:
                if part == 0 and not entry.after:
                    if (not stopped and used < len(before) and before[used].bits(159, 144) == decided & 0xFFFF
                            and before[used].packet_fields() in entry.choices
                            and stream(before[used].packet_fields()) not in cut):
                        step.add((0, used + 1, decided + 1, 0, cut, False))
                    if not entry.before:
                        if not stopped:
                            step.add((0, used, decided + 1, 0, cut | streams if len(streams) == 1 else cut, False))
                        step.add((0, used, decided, 0, cut, True))
                    if entry.optional:
                        step.add((0, used, decided, 0, cut, stopped))
                if (part == 1 or used == len(before)) and not entry.before:
                    if (later < len(after) and after[later].bits(159, 144) == later
                            and fits_after(after[later], entry)):
                        step.add((1, used, decided, later + 1, cut, stopped))
                    if entry.optional:
                        step.add((1, used, decided, later, cut, stopped))
            if not step:
                self.report_across(port, before, after, reach, entry, allowed)
                return
            reach = step
        if not any(used == len(before) and later == len(after) for _, used, _, later, _, _ in reach):
            _, used, _, later, _, _ = max(reach, key=lambda position: position[1] + position[3])
            for record in before[used:] + after[later:]:
                self.fail(f"line {record.line}: extra port {port} packet record: {record.packet_fields().text()}")

    def report_across(self, port, before, after, reach, entry, allowed):
        part, used, _, later, _, _ = max(reach, key=lambda position: (position[0], position[1] + position[3]))
        side = "after" if part == 1 or used == len(before) else "before"
        if side == "after":
            seen = after[later] if later < len(after) else None
        else:
            seen = before[used]
        got = seen.packet_fields().text() if seen is not None else "no record"
        where = f"line {seen.line}" if seen is not None else "end of file"
        if side == "before" and entry.after:
            self.fail(f"{where}: port {port} packet record before the core reset fits no frame ahead of case line "
                      f"{entry.line}, which is surely taken after the reset\n"
                      f"  got      {got}")
            return
        when = ("surely taken after the core reset" if entry.after else
                "surely recorded before the core reset" if entry.before else "taken around the core reset")
        wanted = " or ".join(choice.text() for choice in entry.choices)
        if side == "after" and seen is not None:
            span, fields = allowed(seen, entry)
            if span is not None:
                wanted = (f"in table states {span[0]} to {span[1]} after the reset, "
                          + " or ".join(choice.text() for choice in fields))
        self.fail(f"{where}: port {port} packet of case line {entry.line} ({when}) differs {side} the reset\n"
                  f"  expected {wanted}\n"
                  f"  got      {got}")

    def across_reset(self, before, after):
        """A case with a core reset: the records before the reset, then those after it, which count from zero."""
        reset = self.expected.reset
        first = after[0]
        if first.kind != KIND_LINK or first.stamp != 0 or first.bits(107, 96) != 0:
            self.fail(f"line {first.line}: the first record after the core reset is not a link record of stamp 0 "
                      f"that starts from state 000")
        parts = []
        for records in (before, after):
            kinds = {}
            for record in records:
                kinds.setdefault(record.kind, []).append(record)
            parts.append(kinds)

        self.writes(parts[0].get(KIND_CONFIG, []) + parts[0].get(KIND_COMMIT, []), self.expected.writes,
                    self.expected.control_optional)
        matched = self.writes(parts[1].get(KIND_CONFIG, []) + parts[1].get(KIND_COMMIT, []), reset.writes)
        self.links(parts[0].get(KIND_LINK, []), self.expected.links)
        self.links(parts[1].get(KIND_LINK, []), [[0xF, False]])
        self.packet_outs(parts[0].get(KIND_PACKET_OUT, []) + parts[1].get(KIND_PACKET_OUT, []))
        self.packet_ins(parts[0].get(KIND_PACKET_IN, []) + parts[1].get(KIND_PACKET_IN, []))
        if matched is None:
            self.fail("packet records not compared, because the write records after the core reset differ")
            return

        # Each case record's write records span the cycles in which the tables pass to its last state.
        spans = {}
        for entry, record in matched:
            start, end = spans.get(entry[-1], (record.stamp, record.stamp))
            spans[entry[-1]] = (min(start, record.stamp), max(end, record.stamp))
        windows = [spans[group] + (reset.last_state[group],) for group in sorted(spans)]
        self.packets_across(parts[0].get(KIND_PACKET, []), parts[1].get(KIND_PACKET, []), windows)

    def run(self):
        for record in self.records:
            if record.kind == KIND_GAP:
                self.fail(f"line {record.line}: gap record, {record.word(4)} records lost, so the trace cannot "
                          f"be checked whole")
            elif record.kind not in KIND_NAMES:
                self.fail(f"line {record.line}: unknown record kind {record.kind}")
        if self.problems:
            return
        segments = self.segments()
        if self.expected.reset is None:
            self.serials(self.records)
        elif len(segments) != 2:
            self.fail(f"the sequence numbers start again {len(segments) - 1} times, but the case resets the core "
                      f"once")
            return
        for segment in segments:
            self.serials(segment)
            self.stamp_order(segment)
        if self.expected.reset is not None:
            self.across_reset(*segments)
            return

        kinds = {}
        for record in self.records:
            kinds.setdefault(record.kind, []).append(record)
        self.packets(kinds.get(KIND_PACKET, []))
        self.writes(kinds.get(KIND_CONFIG, []) + kinds.get(KIND_COMMIT, []), self.expected.writes)
        self.packet_outs(kinds.get(KIND_PACKET_OUT, []))
        self.packet_ins(kinds.get(KIND_PACKET_IN, []))
        self.links(kinds.get(KIND_LINK, []), self.expected.links)


def check(case_text, record_text):
    """Problems found, and the number of records read."""
    expected = expected_for_case(case_text)
    records, problems = read_records(record_text)
    if problems:
        return problems, len(records)
    if not records:
        return ["the record file holds no record"], 0
    checker = Checker(expected, records)
    checker.run()
    return checker.problems, len(records)


def main():
    parser = argparse.ArgumentParser(description="compare a trace record file with the model's records of a case")
    parser.add_argument("case", type=pathlib.Path)
    parser.add_argument("records", type=pathlib.Path)
    options = parser.parse_args()
    try:
        problems, count = check(options.case.read_text(), options.records.read_text())
    except (OSError, CaseError) as error:
        print(f"FAIL trace {options.case.stem}: {error}")
        return 1
    print("not compared, because only cycle-exact timing decides them:")
    for item in IGNORED:
        print(f"  {item}")
    for problem in problems[:40]:
        print(f"ERROR {problem}")
    if problems:
        print(f"FAIL trace {options.case.stem}: {len(problems)} differences in {count} records")
        return 1
    print(f"PASS trace {options.case.stem}: {count} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())

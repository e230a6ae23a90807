#!/usr/bin/env python3
"""Write the rate-run record from the logs of `tb/run.sh rates`.

usage: rates_record.py LOGS [COMMIT]        the whole record
       rates_record.py --table LOGS         the rate table of one run alone, for a second seed
"""
import re
import sys
from pathlib import Path

# Run, frame bytes, tables, what its frames carry and its chains do beside the TTL, DSCP and ECN edits
RUNS = [
    ("rate64", 64, 2, "UDP"),
    ("rate128", 128, 2, "UDP"),
    ("rate256", 256, 4, "UDP"),
    ("rate64_fields", 64, 2, "UDP, tag, label, all ten set-fields, MPLS TTL"),
    ("rate64_swap", 64, 2, "UDP, two labels, label swap"),
    ("rate64_tags", 64, 2, "UDP, two tags, pop and push VLAN"),
    ("rate256_fields", 256, 4, "TCP, tag, label, all ten set-fields, MPLS TTL"),
]

# Achieved Mpps per port and in total of release 2.0, from its record (commit bad84da, seed 1).
BEFORE = {"rate64": ("1.4881", "5.941"), "rate128": ("0.8446", "3.375"), "rate256": ("0.4529", "1.810")}

# The trace store's figures that every rate run prints at its end
TRACE_LINE = re.compile(r"^trace store: (\d+) records stored, (\d+) read out at ([0-9.]+) MB/s, TRACE_LOST (\d+), "
                        r"(\d+) gap records stored and (\d+) read out, SDRAM writes ([0-9.]+) MB/s over ([0-9.]+) us "
                        r"of traffic$", re.M)


def read(path):
    try:
        return path.read_text()
    except OSError:
        return ""


def rate_table(logs):
    """The table rows of the three runs in LOGS, their seed and whether any failed."""
    failed = False
    seeds = set()
    rows = [
        "| Run | Frames | Tables | Port | Offered (Mpps) | Release 2.0 (Mpps) | Achieved (Mpps) | Result | Wall time |",
        "|---|---|---|---|---|---|---|---|---|",
    ]
    notes = []
    for name, length, tables, _ in RUNS:
        text = read(logs / f"{name}.log")
        seed = re.search(r"^seed (\d+): oscillator", text, re.M)
        if seed:
            seeds.add(seed.group(1))
        result = "PASS" if re.search(rf"^PASS stress {name}", text, re.M) else "FAIL"
        wall = re.search(r"walltime ([0-9.]+) s", text)
        wall = f"{float(wall.group(1)):.0f} s" if wall else "-"
        ports = re.findall(rf"^rate {length} bytes {tables} tables port (\d): offered ([0-9.]+) Mpps, "
                           r"achieved (-?[0-9.]+) Mpps", text, re.M)
        if result != "PASS" or len(ports) != 4:
            failed = True
        before_port, before_total = BEFORE.get(name, ("-", "-"))
        if not ports:
            rows.append(f"| {name} | {length} B | {tables} | - | - | {before_port} | - | {result}, no rate lines | "
                        f"{wall} |")
        for port, offered, achieved in ports:
            rows.append(f"| {name} | {length} B | {tables} | {port} | {offered} | {before_port} | {achieved} | "
                        f"{result} | {wall} |")
        total = re.search(rf"^rate {length} bytes {tables} tables: .*", text, re.M)
        if total:
            rows.append(f"| {name} | {length} B | {tables} | all | | {before_total} | "
                        f"{total.group(0).split(', ')[-1].replace(' Mpps in total', '')} | | |")
        retire = re.search(r"^retire: worst (\d+) cycles per decision", text, re.M)
        if not retire:
            failed = True
        evidence = re.findall(r"^(table \d: .*|\d+ packet records checked.*|retire: .*|trace records stored: .*|"
                              r"trace readout: .*)$", text, re.M)
        errors = re.findall(r"^ERROR.*$", text, re.M)
        notes.append((name, evidence, errors[:3]))
    return rows, notes, failed, ", ".join(sorted(seeds)) or "unknown"


def trace_table(logs):
    """The trace store's row of each run in LOGS, and whether any run lacks its figures or lost a record."""
    failed = False
    rows = [
        "| Run | Records stored | Read out | Read out (MB/s) | TRACE_LOST | Gap records, stored and read out | "
        "SDRAM writes (MB/s) |",
        "|---|---|---|---|---|---|---|",
    ]
    for name, _, _, _ in RUNS:
        match = TRACE_LINE.search(read(logs / f"{name}.log"))
        if not match:
            failed = True
            rows.append(f"| {name} | no trace store line in the log | | | | | |")
            continue
        stored, read_out, read_mbps, lost, gaps_stored, gaps_read, write_mbps, _ = match.groups()
        if lost != "0" or gaps_stored != "0" or gaps_read != "0":
            failed = True
        rows.append(f"| {name} | {int(stored):,} | {int(read_out):,} | {read_mbps} | {lost} | {gaps_stored}, "
                    f"{gaps_read} | {write_mbps} |")
    return rows, failed


def main():
    if len(sys.argv) > 2 and sys.argv[1] == "--table":
        rows, _, failed, seed = rate_table(Path(sys.argv[2]))
        trace_rows, trace_failed = trace_table(Path(sys.argv[2]))
        print(f"Seed {seed}:\n")
        print("\n".join(rows + [""] + trace_rows))
        return 1 if failed or trace_failed else 0

    logs = Path(sys.argv[1])
    commit = sys.argv[2] if len(sys.argv) > 2 else "unknown"
    rows, notes, failed, seed = rate_table(logs)
    trace_rows, trace_failed = trace_table(logs)
    failed |= trace_failed
    lines = [
        "# Rate runs at line rate",
        "",
        f"Written by `make rates` (tb/stress/rates_record.py) from the logs of `tb/run.sh rates` on commit `{commit}`,",
        f"seed {seed}. Each run offers 100,000 frames at line rate on each of the four ports. The trace store writes",
        "every record into the SDRAM model, and its readout is on, carried through the bridge chip model to a host",
        "that takes 40 MB/s. Every frame is IPv4, and every chain decrements the IPv4 TTL and sets DSCP and",
        "ECN. The transmit side rebuilds each frame with the chain's edits and every checksum computed from scratch,",
        "and compares it byte for byte. The rate of a port is taken between its first and last frame. The release",
        "2.0 column is from commit `bad84da`, seed 1. The frames and the further actions of each run:",
        "",
    ] + [f"- `{name}`: {length}-byte frames, {tables} tables, {what}" for name, length, tables, what in RUNS] + [
        "",
    ] + rows + [""]
    lines += [
        "## Trace store during the runs",
        "",
        "Each run waits for the SDRAM to finish its power-up wait and switches the readout on before it writes the",
        "tables. The columns are:",
        "",
        "- Records stored: every record written into the SDRAM ring since the board reset, the setup's configuration",
        "  and commit records and the link records included.",
        "- Read out: the records that the host took from whole readout messages by the end of the run. The readout",
        "  is not waited for, so most records stay in the ring.",
        "- Read out (MB/s) and SDRAM writes (MB/s): record bytes read out and written during the traffic, from the",
        "  start of the generators to the PHYs' last frame, over that time.",
        "- TRACE_LOST: read after the traffic, and it must be zero.",
        "- Gap records: those found when the whole ring is read back from the SDRAM model, and those in the readout",
        "  stream. Both must be zero.",
        "",
        "A run also fails when a readout message holds a partial record, when a record read out differs from the",
        "one stored at its place, when the sequence numbers skip, when the records stored are not those that the",
        "core offered less TRACE_LOST plus the gap records, or when the host's bus takes more than its 40 MB/s or",
        "less than 95% of it over the traffic. The lines after the tables give each run's stored records by kind",
        "and the host's bus rate.",
        "",
    ] + trace_rows + [""]
    lines.append("Table counters, packet records, retire's worst cycles per decision and the trace records at the end of "
                 "each run:")
    lines.append("")
    lines.append("```")
    for name, evidence, errors in notes:
        lines.append(f"{name}:")
        lines += [f"  {line}" for line in evidence] or ["  no counter lines in the log"]
        lines += [f"  {line}" for line in errors]
    lines.append("```")

    text = read(logs / "trace.log")
    stored = re.search(r"^trace: .*records stored.*", text, re.M)
    rate = re.search(r"^trace: SDRAM writes.*", text, re.M)
    result = "PASS" if re.search(r"^PASS stress trace", text, re.M) else "FAIL"
    failed |= result != "PASS" or not stored
    lines += [
        "",
        "## Trace capture",
        "",
        "Four ports of 64-byte frames at line rate with the TTL, DSCP and ECN edits, each partner sending PAUSE so",
        "that the TX FIFOs stay full. The stored records and the offered frames are in build/tb/rates/trace.records",
        "and trace.frames.",
        "",
        "```",
        stored.group(0) if stored else "no trace line in the log",
        rate.group(0) if rate else "no SDRAM line in the log",
        result,
        "```",
        "",
        "The achieved total counts the time from the table setup to the end of the drain, so it lies a little below",
        "the per-port figures. No frame was lost in a passing run, and every frame was checked byte for byte.",
    ]
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

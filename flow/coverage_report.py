#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

UNITS = ("rtl/core", "rtl/asic", "rtl/ecp5", "rtl/board")

# Every Verilator bench replaces these with their models in rtl/board/sim, because they only place ECP5 primitives.
NOT_SIMULATED = ("rtl/board/ofp_bidir_pad.sv", "rtl/board/ofp_clocks.sv", "rtl/board/ofp_ddr_in.sv",
                 "rtl/board/ofp_ddr_out.sv")


def read_info(path, root):
    lines = {}
    current = None
    for text in pathlib.Path(path).read_text().splitlines():
        if text.startswith("SF:"):
            source = pathlib.Path(text[3:]).resolve()
            try:
                current = str(source.relative_to(root))
            except ValueError:
                current = None
        elif text.startswith("DA:") and current:
            number, count = text[3:].split(",")[:2]
            hits = lines.setdefault(current, {})
            hits[int(number)] = hits.get(int(number), 0) + int(count)
        elif text == "end_of_record":
            current = None
    return lines


# An exclusion line reads: FILE FIRST-LAST REASON
def read_exclusions(path):
    excluded = {}
    if not path or not pathlib.Path(path).exists():
        return excluded
    for number, text in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 2)
        if len(fields) < 3:
            sys.exit(f"{path}:{number}: an exclusion needs a file, a line range and a reason")
        first, _, last = fields[1].partition("-")
        excluded.setdefault(fields[0], []).append((int(first), int(last or first), fields[2]))
    return excluded


def ranges(numbers):
    spans = []
    for n in sorted(numbers):
        if spans and n == spans[-1][1] + 1:
            spans[-1][1] = n
        else:
            spans.append([n, n])
    return ", ".join(f"{a}" if a == b else f"{a}-{b}" for a, b in spans)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("--root", default=".")
    parser.add_argument("--exclusions")
    parser.add_argument("--target", type=float, default=90.0)
    args = parser.parse_args()

    root = pathlib.Path(args.root).resolve()
    data = read_info(args.info, root)
    excluded = read_exclusions(args.exclusions)

    sources = sorted(str(p.relative_to(root)) for unit in UNITS for p in (root / unit).glob("*.sv"))
    total_lines = total_hit = 0
    table, missed, absent, pointless = [], [], [], []
    for source in sources:
        if source not in data:
            if source in NOT_SIMULATED:
                pass
            elif re.search(r"\b(always\w*|initial)\b", (root / source).read_text()):
                absent.append(source)
            else:
                pointless.append(source)
            continue
        hits = data[source]
        ranges_out = excluded.get(source, [])
        counted = {n: c for n, c in hits.items() if not any(a <= n <= b for a, b, _ in ranges_out)}
        covered = sum(1 for c in counted.values() if c > 0)
        total_lines += len(counted)
        total_hit += covered
        share = 100.0 * covered / len(counted) if counted else 100.0
        table.append((source, covered, len(counted), share, len(hits) - len(counted)))
        uncovered = [n for n, c in counted.items() if c == 0]
        if uncovered:
            missed.append((source, uncovered))

    for source in excluded:
        if source not in sources:
            sys.exit(f"exclusion names {source}, which is not an RTL file")

    total = 100.0 * total_hit / total_lines if total_lines else 0.0
    print("| File | Lines hit | Lines | Coverage | Excluded |")
    print("|---|---|---|---|---|")
    for source, covered, count, share, skipped in table:
        mark = "" if share >= args.target else " (below)"
        print(f"| {source} | {covered} | {count} | {share:.1f}%{mark} | {skipped or ''} |")
    print(f"| total | {total_hit} | {total_lines} | {total:.1f}% | |")
    print()
    print("Not simulated in Verilator: " + ", ".join(NOT_SIMULATED))
    print()
    if pointless:
        print("No line coverage points, as they hold no always or initial block: " + ", ".join(pointless))
        print()
    for source in absent:
        print(f"ERROR {source} has no coverage data")
    for source, uncovered in missed:
        print(f"{source}: {ranges(uncovered)}")
    for source, spans in excluded.items():
        for first, last, reason in spans:
            print(f"excluded {source} {first}-{last}: {reason}")

    if absent or total_lines == 0:
        print("ERROR the coverage data does not reach every RTL file")
        return 1
    print(f"\nline coverage {total:.1f}% against a target of {args.target:.0f}%")
    return 0 if total >= args.target else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Worst routed clk_core path into named groups of registers, from the SDF that the routing call wrote."""

import argparse
import re
import sys

from cdc_delays import analyse, capture_clock, read_sdf

CLOCK = "clk_core"

# ENDPOINT GROUPS, instance names after the core's flattening
GROUPS = [
    ("priority encode, T+4 and T+5", r"core\.chain\.tcam\.(stage4_group_(hit|index)|match_(valid|hit|rule))[_\[.$].*"),
    ("action merge", r"core\.chain\.(action_store|ctx_(wait|done|verdict|table|miss_entry|path))[_\[.$].*"),
    ("retire", r"core\.egress\.retire\..*"),
    ("egress field overlay", r"core\.egress\.lane\[\d\]\.lane\.overlay_(mask|value)[_\[.$].*"),
    ("egress edit window", r"core\.egress\.lane\[\d\]\.lane\.window[_\[.$].*"),
    ("whole clock", r".*"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf", help="routed SDF")
    parser.add_argument("--group", nargs=2, action="append", metavar=("NAME", "PATTERN"),
                        help="report this group instead of the standard ones")
    args = parser.parse_args()
    groups = args.group or GROUPS

    try:
        cells, interconnect = read_sdf(args.sdf)
        _, clock_of, arrival = analyse(cells, interconnect)
    except (ValueError, OSError) as error:
        sys.exit(f"error: {error}")

    # Every pin, and the data pins alone, since the reset and enable fan-out often ends a group's worst path
    worst = {(name, view): None for name, _ in groups for view in ("any", "data")}
    for node, clocks in arrival.items():
        if CLOCK not in clocks or capture_clock(cells, clock_of, node)[0] != CLOCK:
            continue
        time, source = clocks[CLOCK]
        total = time + cells[node[0]]["setup_time"].get(node[1], 0)
        views = ("any", "data") if node[1] in ("DI", "M") or node[1].startswith("WD") else ("any",)
        for name, pattern in groups:
            if not re.fullmatch(pattern, node[0]):
                continue
            for view in views:
                if worst[(name, view)] is None or total > worst[(name, view)][0]:
                    worst[(name, view)] = (total, source, node)

    print("| Endpoints | Pins | Worst path (ns) | Fmax (MHz) | From | To |")
    print("|---|---|---|---|---|---|")
    missing = 0
    for name, _ in groups:
        for view in ("any", "data"):
            if worst[(name, view)] is None:
                print(f"| {name} | {view} | no {CLOCK} endpoint matched | | | |")
                missing += 1
                continue
            total, source, node = worst[(name, view)]
            print(f"| {name} | {view} | {total / 1000.0:.2f} | {1e6 / total:.2f} | `{source}` | "
                  f"`{node[0]}/{node[1]}` |")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()

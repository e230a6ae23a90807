#!/usr/bin/env python3
# usage: flow/unit_stats.py NETLIST_JSON STAT_JSON
import json
import re
import sys

# An instance belongs to the first unit whose pattern matches its whole path, or else to its parent's unit.
UNITS = [
    ("Wildcard search in a TCAM wrapper", r"core/chain/tcam"),
    ("Action-set accumulation and execution",
     r"core/chain/profile_ram|core/chain/g_table\[\d\]\.exact/instr_ram|core/egress/retire"
     r"|core/egress/lane\[\d\]\.lane"),
    ("Table writer and core registers", r"core/chain/writer"),
    ("Exact-match lookup, four tables", r"core/chain"),
    ("Header parser", r"core/ingress"),
    ("Flow and table counters", r"core/stats"),
    ("Packet buffer and output queues", r"core/egress"),
    ("Trace capture and SDR SDRAM controller", r"core/trace|trace_store|sdram_phy"),
    ("Core top level", r"core"),
    ("RGMII port, MAC and speed bridge, four", r"port\[\d\]\.bridge"),
    ("Host FIFO bridge, register bus, packet-in/out", r"host"),
    ("Board registers", r"board_regs"),
    ("MDIO master", r"mdio"),
    ("Clocks and resets", r"clocks|resets|sync_locks"),
]
TOP_UNIT = "Board top level"
COUNTED = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"]
# LUT positions that nextpnr fills per cell. A TRELLIS_DPR16X4 takes two RAM-mode slices and the write slice.
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}


def fail(text):
    print(f"unit_stats: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: unit_stats.py NETLIST_JSON STAT_JSON")
    try:
        modules = json.load(open(sys.argv[1]))["modules"]
        design = json.load(open(sys.argv[2]))["design"]["num_cells_by_type"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the netlist or the statistics: {error}")

    tops = [name for name, body in modules.items() if body.get("attributes", {}).get("top")]
    if len(tops) != 1 or tops[0] != "ofp_board_top":
        fail(f"expected the top ofp_board_top, found {tops}")

    # WALK THE HIERARCHY
    totals = {}
    members = {}
    others = {}
    matched = set()

    def walk(module, path, unit):
        for rule_unit, pattern in UNITS:
            if path and re.fullmatch(pattern, path):
                unit = rule_unit
                matched.add(rule_unit)
                members.setdefault(unit, []).append(path)
                break
        counts = totals.setdefault(unit, dict.fromkeys(COUNTED, 0))
        for name, cell in modules[module]["cells"].items():
            kind = cell["type"]
            if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
                walk(kind, f"{path}/{name}" if path else name, unit)
            elif kind in counts:
                counts[kind] += 1
            else:
                others[kind] = others.get(kind, 0) + 1

    walk("ofp_board_top", "", TOP_UNIT)

    # CHECKS
    missing = [unit for unit, _ in UNITS if unit not in matched]
    if missing:
        fail(f"no instance matches the units {missing}")
    for kind in COUNTED:
        walked = sum(counts[kind] for counts in totals.values())
        if walked != design.get(kind, 0):
            fail(f"{kind}: {walked} in the walked hierarchy, {design.get(kind, 0)} in Yosys's statistics")
    if sum(counts["LUT4"] for counts in totals.values()) == 0:
        fail("the netlist holds no LUT4")

    # TABLE
    order = [unit for unit, _ in UNITS if unit in totals] + [TOP_UNIT]
    print("| Unit | LUTs | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |")
    print("|---|---|---|---|---|---|---|")
    grand = dict.fromkeys(COUNTED, 0)
    for unit in order:
        counts = totals[unit]
        luts = sum(counts[kind] * weight for kind, weight in LUT_WEIGHT.items())
        print(f"| {unit} | {luts} | " + " | ".join(str(counts[kind]) for kind in COUNTED) + " |")
        for kind in COUNTED:
            grand[kind] += counts[kind]
    luts = sum(grand[kind] * weight for kind, weight in LUT_WEIGHT.items())
    print(f"| Total | {luts} | " + " | ".join(str(grand[kind]) for kind in COUNTED) + " |")
    print()
    print("Other cells: " + (", ".join(f"{kind} {count}" for kind, count in sorted(others.items())) or "none"))
    print()
    for unit in order:
        print(f"- {unit}: " + ", ".join(members.get(unit, ["the top's own cells"])))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import collections
import os
import re
import subprocess
import sys

DEVICE = ["--85k", "--package", "CABGA554", "--speed", "7"]

# CLOCK ROOTS, as the driver of each global buffer appears in the netlist
CLOCK_NAMES = {
    "clocks.pll0/CLKOP": "clk_core",
    "clocks.pll0/CLKOS": "clk_tx",
    "clocks.pll0/CLKOS2": "clk_tx90",
    "clocks.pll1/CLKOP": "clk_sdram",
    "clocks.pll1/CLKOS": "clk_sdram_capture",
    "clk_25m": "clk_25m",
    "phy0_rxc": "clk_rx0",
    "phy1_rxc": "clk_rx1",
    "phy2_rxc": "clk_rx2",
    "phy3_rxc": "clk_rx3",
    "usb_clkout": "clk_usb",
}

# CROSSINGS
# Each row: destination pattern (names with every index replaced by N), method, bound in ns and the reason for the
# bound. A Gray bus needs its bit skew below the shortest time between two steps of the source, and the worst delay
# bounds the skew. A single level or a handshake needs no bound for correctness; one receiving period keeps the
# latency that the interface states. A distributed RAM read needs its data settled before the crossed pointer can
# show the word, two receiving periods after the write.
CROSSINGS = [
    (r"unsynchronized:port\[N\]\.bridge\.rx_fifo\.wr_seen(\[N\])?", "bus held under a toggle handshake", 20.0,
     "taken two core edges after the toggle"),
    (r"port\[N\]\.bridge\.rx_fifo\.sync_shown", "two-phase handshake", 20.0, "receiving period"),
    (r"port\[N\]\.bridge\.rx_fifo\.sync_taken", "two-phase handshake", 8.0, "receiving period"),
    (r"port\[N\]\.bridge\.rx_fifo\.sync_rd", "Gray, one step per core clock", 20.0, "step interval"),
    (r"port\[N\]\.bridge\.tx_fifo\.sync_frames", "Gray frame count, frames 15 core clocks apart", 300.0,
     "step interval"),
    (r"port\[N\]\.bridge\.tx_fifo\.sync_rd", "Gray, one step per three clk_tx", 24.0, "step interval"),
    (r"port\[N\]\.bridge\.rx_fifo\.sync_clear_req", "handshake", 8.0, "receiving period"),
    (r"port\[N\]\.bridge\.rx_fifo\.sync_clear_ack", "handshake", 20.0, "receiving period"),
    (r"port\[N\]\.bridge\.rx_monitor\.sync", "two-flop, RXC/8 toggle", 8.0, "receiving period"),
    (r"port\[N\]\.bridge\.rx_clock_reset\.sync", "reset synchronizer", 8.0, "receiving period"),
    (r"port\[N\]\.bridge\.sync_(link|partner|xoff)", "two-flop level", 8.0, "receiving period"),
    (r"port\[N\]\.bridge\.sync_status", "two-flop levels", 20.0, "receiving period"),
    (r"port\[N\]\.bridge\.(rx|tx)_counts\.sync_request", "handshake", 8.0, "receiving period"),
    (r"port\[N\]\.bridge\.(rx|tx)_counts\.sync_acknowledge", "handshake", 20.0, "receiving period"),
    (r"board_regs\.port_sync\[N\]\.counter\[N\]\.sync_count", "Gray counter, one step per three clocks", 24.0,
     "step interval"),
    (r"board_regs\.sync_inband", "two-flop, two equal samples", 20.0, "receiving period"),
    (r"host\.inbound\.sync_write", "Gray, one step per clk_usb", 16.67, "step interval"),
    (r"host\.inbound\.sync_released", "Gray, one step per core clock", 20.0, "step interval"),
    (r"host\.outbound\.sync_write", "Gray, one step per core clock", 20.0, "step interval"),
    (r"host\.outbound\.sync_released", "Gray, one step per clk_usb", 16.67, "step interval"),
    (r"host\.sync_clear_req", "handshake", 16.67, "receiving period"),
    (r"host\.sync_clear_ack", "handshake", 20.0, "receiving period"),
    (r"host\.sync_usb_ok", "two-flop level", 20.0, "receiving period"),
    (r"host\.usb\.sync_hold", "two-flop level", 16.67, "receiving period"),
    (r"(host|resets)\.usb_monitor\.sync", "two-flop, CLKOUT/8 toggle", 20.0, "receiving period"),
    (r"resets\.core_sys\.sync", "reset synchronizer", 20.0, "receiving period"),
    (r"resets\.tx_sys\.sync", "reset synchronizer", 8.0, "receiving period"),
    (r"resets\.sdram_sys\.sync", "reset synchronizer", 10.0, "receiving period"),
    (r"resets\.usb_(sys|clock)\.sync", "reset synchronizer", 16.67, "receiving period"),
    (r"\w*trace\w*\.sync_cross_wr", "Gray, one step per core clock", 20.0, "step interval"),
    (r"\w*trace\w*\.sync_cross_rd", "Gray, pops four clocks apart", 40.0, "step interval"),
    (r"\w*trace\w*\.sync_out_commit", "Gray, one step per three clocks", 30.0, "step interval"),
    (r"\w*trace\w*\.sync_out_rd", "Gray, one step per core clock", 20.0, "step interval"),
    (r"\w*trace\w*\.sync_ring_wr", "Gray, one step per burst", 80.0, "step interval"),
    (r"\w*trace\w*\.sync_ring_rd", "Gray, one step per burst, per three clocks in a discard", 30.0, "step interval"),
    (r"\w*trace\w*\.sync_readout", "two-flop level", 10.0, "receiving period"),
    (r"\w*trace\w*\.sync_ready", "two-flop level", 20.0, "receiving period"),
    (r"RAM:host\.inbound\.mem", "distributed RAM behind the Gray pointer", 40.0, "two receiving periods"),
    (r"RAM:host\.outbound\.mem", "distributed RAM behind the Gray pointer", 33.3, "two receiving periods"),
    (r"RAM:\w*trace\w*\.cross_mem", "distributed RAM behind the Gray pointer", 20.0, "two receiving periods"),
    (r"RAM:\w*trace\w*\.out_mem", "distributed RAM behind the Gray pointer", 40.0, "two receiving periods"),
    (r"unsynchronized:.*\.sd_dq_in", "same PLL, capture clock 6 ns after clk_sdram", 3.5, "4 ns less skew"),
]

# Asynchronous inputs that enter a synchronizer directly (pins and PLL lock)
ASYNC_SOURCES = re.compile(r"^(pin:(btn_reset_n|phy\d_mdio)|lock:clocks\.pll\d)$")

CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "SCLK", "ECLK"}


# SDF READER
# An SDF pin path is the instance and the pin, split at the last unescaped divider
def split_name(token):
    cut = -1
    i = 0
    while i < len(token):
        if token[i] == "\\":
            i += 2
            continue
        if token[i] == "/":
            cut = i
        i += 1
    if cut < 0:
        raise ValueError(f"no pin in '{token}'")
    return unescape(token[:cut]), token[cut + 1:]


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
RE_INTERCONNECT = re.compile(r"^\(INTERCONNECT (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$")
RE_IOPATH = re.compile(r"^\(IOPATH (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$")
RE_SETUPHOLD = re.compile(r"^\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) " + TRIPLE +
                          " " + TRIPLE + r"\)$")
RE_CELLTYPE = re.compile(r'^\(CELLTYPE "([^"]+)"\)$')
RE_INSTANCE = re.compile(r"^\(INSTANCE ?(\S*)\)$")
RE_HEADER = re.compile(r'^\((SDFVERSION|DESIGN|VENDOR|PROGRAM) "[^"]*"\)$|^\(DIVIDER /\)$|^\(TIMESCALE 1ps\)$')
STRUCTURE = {"(DELAYFILE", "(CELL", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK", ")"}


def read_sdf(path):
    cells = {}
    interconnect = []
    current = None
    with open(path) as sdf:
        for number, raw in enumerate(sdf, 1):
            line = raw.strip()
            if not line or line in STRUCTURE or RE_HEADER.match(line):
                continue
            match = RE_CELLTYPE.match(line)
            if match:
                current = {"type": match.group(1), "iopath": [], "setup": {}, "setup_time": {}}
                continue
            match = RE_INSTANCE.match(line)
            if match:
                if current is None:
                    raise ValueError(f"{path}:{number}: INSTANCE without CELLTYPE")
                name = unescape(match.group(1))
                if name:
                    cells[name] = current
                continue
            match = RE_INTERCONNECT.match(line)
            if match:
                source = split_name(match.group(1))
                sink = split_name(match.group(2))
                interconnect.append((source, sink, int(match.group(3)), int(match.group(5))))
                continue
            match = RE_IOPATH.match(line)
            if match:
                current["iopath"].append((match.group(1), match.group(2), int(match.group(5))))
                continue
            match = RE_SETUPHOLD.match(line)
            if match:
                current["setup"][match.group(2)] = (match.group(4), match.group(3))
                current["setup_time"][match.group(2)] = max(current["setup_time"].get(match.group(2), 0),
                                                            int(match.group(7)))
                continue
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if not cells or not interconnect:
        raise ValueError(f"{path}: no cells or no interconnect")
    return cells, interconnect


# NETLIST GRAPH
def normalise(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"_TRELLIS_FF_Q.*$", "", name)
    name = re.sub(r"\[\d+\]", "[N]", name)
    return name


# The ofp_sync instance whose first stage this flop is
def synchronizer_of(name):
    match = re.match(r"^(.*)\.stage\[0\](\[\d+\])?(_TRELLIS_FF_Q.*)?$", name)
    return normalise(match.group(1)) if match else None


# A clock pin's root is the PLL output or the input pin behind its global buffer
def clock_root(cells, driver, node):
    seen = 0
    while node in driver and seen < 8:
        (instance, pin), _ = driver[node]
        cell = cells.get(instance)
        if cell is not None and cell["type"] == "DCCA":
            node = (instance, "CLKI")
            seen += 1
            continue
        if cell is not None and cell["type"] == "TRELLIS_IO":
            port = re.sub(r"\$tr_io$", "", instance)
            return CLOCK_NAMES.get(port, port)
        raw = f"{instance}/{pin}"
        return CLOCK_NAMES.get(raw, raw)
    raise ValueError(f"clock pin {node[0]}/{node[1]} has no root")


def clock_delay(cells, driver, node):
    total = 0
    while node in driver:
        (instance, pin), delay = driver[node]
        total += delay
        cell = cells.get(instance)
        if cell is not None and cell["type"] == "DCCA":
            total += max((d for a, b, d in cell["iopath"] if a == "CLKI" and b == "CLKO"), default=0)
            node = (instance, "CLKI")
            continue
        break
    return total


def analyse(cells, interconnect):
    fanout = collections.defaultdict(list)
    driver = {}
    for source, sink, _, delay in interconnect:
        fanout[source].append((sink, delay))
        driver[sink] = (source, delay)

    # Clock pins and the capture clock of every checked input
    clock_of = {}
    for instance, cell in cells.items():
        for pin in CLOCK_PINS:
            node = (instance, pin)
            if node in driver and cell["type"] not in ("DCCA", "EHXPLLL"):
                clock_of[node] = clock_root(cells, driver, node)

    comb = collections.defaultdict(list)
    launch = []
    for instance, cell in cells.items():
        for from_pin, to_pin, delay in cell["iopath"]:
            if cell["type"] == "DCCA":
                continue
            if from_pin in CLOCK_PINS:
                node = (instance, from_pin)
                if node in clock_of:
                    launch.append(((instance, to_pin), clock_of[node], delay))
            else:
                comb[(instance, from_pin)].append(((instance, to_pin), delay))
        # A distributed RAM's read data depends on its last write, which nextpnr does not time.
        if cell["type"] == "TRELLIS_COMB" and (instance, "WCK") in clock_of:
            launch.append(((instance, "F"), "RAM:" + clock_of[(instance, "WCK")], 0))
            launch.append(((instance, "OFX"), "RAM:" + clock_of[(instance, "WCK")], 0))
        if cell["type"] == "TRELLIS_IO" and (instance, "O") in fanout:
            launch.append(((instance, "O"), "pin:" + re.sub(r"\$tr_io$", "", instance), 0))
        if cell["type"] == "EHXPLLL":
            launch.append(((instance, "LOCK"), "lock:" + instance, 0))

    # Forward longest arrival per launch clock, in topological order
    successors = collections.defaultdict(list)
    indegree = collections.Counter()
    for node, sinks in fanout.items():
        for sink, delay in sinks:
            if sink in clock_of or cells.get(sink[0], {}).get("type") in ("DCCA", "EHXPLLL"):
                continue
            successors[node].append((sink, delay))
            indegree[sink] += 1
    for node, outs in comb.items():
        for out, delay in outs:
            successors[node].append((out, delay))
            indegree[out] += 1

    arrival = collections.defaultdict(dict)
    for node, clock, delay in launch:
        best = arrival[node].get(clock)
        if best is None or delay > best[0]:
            arrival[node][clock] = (delay, node[0])

    nodes = set(successors) | set(indegree) | set(arrival)
    ready = [node for node in nodes if indegree[node] == 0]
    done = 0
    while ready:
        node = ready.pop()
        done += 1
        here = arrival.get(node, {})
        for sink, delay in successors.get(node, ()):
            if here:
                target = arrival[sink]
                for clock, (time, source) in here.items():
                    best = target.get(clock)
                    if best is None or time + delay > best[0]:
                        target[clock] = (time + delay, source)
            indegree[sink] -= 1
            if indegree[sink] == 0:
                ready.append(sink)
    if done != len(nodes):
        raise ValueError(f"combinational loop: {len(nodes) - done} pins never became ready")
    return driver, clock_of, arrival


def capture_clock(cells, clock_of, node):
    instance, pin = node
    cell = cells[instance]
    if pin in cell["setup"]:
        clock_pin, edge = cell["setup"][pin]
        clock = clock_of.get((instance, clock_pin))
        return clock, edge
    return None, None


def crossings(cells, clock_of, arrival):
    found = []
    for node, clocks in arrival.items():
        capture, edge = capture_clock(cells, clock_of, node)
        if capture is None:
            continue
        for launch_clock, (time, source) in clocks.items():
            ram = launch_clock.startswith("RAM:")
            base = launch_clock[4:] if ram else launch_clock
            if base == capture:
                continue
            if launch_clock.startswith("pin:") and not ASYNC_SOURCES.match(launch_clock):
                continue
            found.append((launch_clock, capture, edge, source, node, time))
    return found


def group_of(crossing):
    launch_clock, _, _, source, node, _ = crossing
    if launch_clock.startswith("RAM:"):
        return "RAM:" + re.sub(r"(\.\d+)+$", "", normalise(source))
    sync = synchronizer_of(node[0]) if node[1] in ("M", "DI") else None
    return sync if sync else "unsynchronized:" + normalise(node[0])


def clock_family(clock):
    return re.sub(r"^RAM:", "", re.sub(r"clk_rx\d", "clk_rx", clock))


def report_crossings(crossing_list):
    groups = collections.defaultdict(list)
    for crossing in crossing_list:
        groups[group_of(crossing)].append(crossing)

    failures = 0
    seen = set()
    print(f"{'destination':58s} {'from':18s} {'to':10s} {'bits':>5s} {'worst ns':>9s} {'bound ns':>9s}  result")
    for group in sorted(groups):
        rows = groups[group]
        worst = max(rows, key=lambda row: row[5])
        launches = sorted({clock_family(row[0]) for row in rows})
        captures = sorted({clock_family(row[1]) for row in rows})
        rule = next((rule for rule in CROSSINGS if re.fullmatch(rule[0], group)), None)
        if rule is None and all(ASYNC_SOURCES.match(row[0]) for row in rows) and not group.startswith("unsync"):
            rule = (group, "asynchronous input into a synchronizer", None, "none")
        if rule is None:
            verdict = "UNLISTED"
            failures += 1
            bound = "-"
        elif rule[2] is None:
            verdict = "listed"
            bound = "-"
        else:
            verdict = "ok" if worst[5] / 1000.0 < rule[2] else "OVER"
            failures += verdict != "ok"
            bound = f"{rule[2]:.2f}"
        if rule:
            seen.add(rule[0])
        print(f"{group:58s} {','.join(launches):18s} {','.join(captures):10s} {len(rows):5d} "
              f"{worst[5] / 1000.0:9.2f} {bound:>9s}  {verdict:8s} {rule[1] if rule else ''}")
        if verdict in ("UNLISTED", "OVER"):
            print(f"    worst: {worst[3]} -> {worst[4][0]}/{worst[4][1]}")
    for rule in CROSSINGS:
        if rule[0] not in seen:
            print(f"MISSING, listed but not in this netlist: {rule[0]}")
            failures += 1
    return failures, len(groups)


def report_io(cells, driver, clock_of, arrival):
    print()
    print(f"{'port':22s} {'direction':9s} {'register':54s} {'clock':10s} {'path ns':>9s} {'clock ns':>9s}")
    rows = []
    for node, clocks in arrival.items():
        capture, _ = capture_clock(cells, clock_of, node)
        for launch_clock, (time, source) in clocks.items():
            if launch_clock.startswith("pin:") and capture is not None:
                clock_pin = cells[node[0]]["setup"][node[1]][0]
                rows.append((launch_clock[4:], "in", node[0], capture, time,
                             clock_delay(cells, driver, (node[0], clock_pin))))
    for instance, cell in cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        for pin in ("I", "T", "IOLDO"):
            node = (instance, pin)
            for launch_clock, (time, source) in arrival.get(node, {}).items():
                if launch_clock.startswith(("pin:", "lock:", "RAM:")):
                    continue
                clock_pin = next((a for a, b, d in cells[source]["iopath"] if a in CLOCK_PINS), "CLK")
                rows.append((re.sub(r"\$tr_io$", "", instance), "out", source, launch_clock, time,
                             clock_delay(cells, driver, (source, clock_pin))))
    # DDR cells in the I/O tile, whose pad connection is dedicated
    for instance, cell in cells.items():
        if cell["type"] != "IOLOGIC" or (instance, "CLK") not in clock_of:
            continue
        clock = clock_of[(instance, "CLK")]
        insertion = clock_delay(cells, driver, (instance, "CLK"))
        if (instance, "PADDI") in driver:
            (pad, _), delay = driver[(instance, "PADDI")]
            rows.append((re.sub(r"\$tr_io$", "", pad), "in", instance, clock, delay, insertion))
    for instance, cell in cells.items():
        if cell["type"] == "TRELLIS_IO" and (instance, "IOLDO") in driver:
            (logic, _), delay = driver[(instance, "IOLDO")]
            if (logic, "CLK") in clock_of:
                rows.append((re.sub(r"\$tr_io$", "", instance), "out", logic, clock_of[(logic, "CLK")], delay,
                             clock_delay(cells, driver, (logic, "CLK"))))
    best = {}
    for row in rows:
        key = (row[0], row[1], row[3])
        if key not in best or row[4] > best[key][4]:
            best[key] = row
    for key in sorted(best):
        port, direction, register, clock, time, insertion = best[key]
        print(f"{port:22s} {direction:9s} {register[:54]:54s} {clock:10s} {time / 1000.0:9.3f} "
              f"{insertion / 1000.0:9.3f}")


def write_sdf(routed, lpf, sdf):
    command = ["nextpnr-ecp5", *DEVICE, "--threads", "1", "--json", routed, "--lpf", lpf,
               "--no-pack", "--no-place", "--no-route", "--sdf", sdf + ".tmp", "-q", "-l", sdf + ".log"]
    result = subprocess.run(command)
    if result.returncode != 0 or not os.path.exists(sdf + ".tmp"):
        raise RuntimeError(f"nextpnr failed to write {sdf} (status {result.returncode}), see {sdf}.log")
    os.replace(sdf + ".tmp", sdf)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed netlist (JSON), or the SDF that the routing call wrote")
    parser.add_argument("--lpf", default="constraints/ofp_board.lpf")
    parser.add_argument("--sdf")
    parser.add_argument("--io", action="store_true")
    args = parser.parse_args()

    if not os.path.exists(args.routed):
        sys.exit(f"error: no routed netlist {args.routed}")
    sdf = args.routed if args.routed.endswith(".sdf") else args.sdf or os.path.splitext(args.routed)[0] + ".sdf"
    try:
        if sdf != args.routed and (not os.path.exists(sdf) or os.path.getmtime(sdf) < os.path.getmtime(args.routed)):
            write_sdf(args.routed, args.lpf, sdf)
        cells, interconnect = read_sdf(sdf)
        driver, clock_of, arrival = analyse(cells, interconnect)
    except (ValueError, OSError, RuntimeError) as error:
        sys.exit(f"error: {error}")

    crossing_list = crossings(cells, clock_of, arrival)
    if not crossing_list:
        sys.exit("error: no clock crossing found, which cannot be right for this design")
    failures, groups = report_crossings(crossing_list)
    if args.io:
        report_io(cells, driver, clock_of, arrival)
    print(f"\n{len(crossing_list)} crossing paths in {groups} groups, {failures} unlisted, missing or over their bound")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

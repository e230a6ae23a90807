#!/usr/bin/env python3
"""Planted faults: draws lines and fault operators into tests/mutants.tsv, and runs each fault against its check."""

import argparse
import concurrent.futures
import os
import pathlib
import random
import re
import select
import shutil
import subprocess
import sys
import tempfile
import threading

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.tsv"
EQUIVALENT = ROOT / "tests" / "mutants_equivalent.tsv"   # id and the reason a row's fault changes nothing
COLUMNS = ["id", "file", "line", "operator", "check", "original"]

# Files that may be drawn from, each with the check that must catch a fault in it.
TARGETS = {
    "rtl/ecp5/ofp_tcam.sv": "tb/run.sh tcam",
    "rtl/ecp5/ofp_sram_1r1w.sv": "tb/run.sh exact",
    "rtl/core/ofp_parser.sv": "tb/run.sh top",
    "rtl/core/ofp_chain.sv": "tb/run.sh top",
    "rtl/core/ofp_retire.sv": "tb/run.sh top",
    "rtl/core/ofp_pkg.sv": "tb/run.sh top",
    "rtl/core/ofp_egress_lane.sv": "tb/run.sh top",
    "constraints/ofp_board.lpf": "python3 constraints/check_pins.py",
    "rtl/board/ofp_host_rx.sv": "tb/run.sh units",
    "rtl/board/ofp_trace_store.sv": "tb/run.sh units",
    "rtl/board/ofp_rx_mac.sv": 'STRESS_CASES="link_loss stale_commit rx_wrap" tb/run.sh stress',
    "rtl/board/ofp_rx_fifo.sv": "tb/run.sh units",
}
COPIED = ["rtl", "tb", "model", "tests", "constraints", "flow", "Makefile"]


# FAULT OPERATORS
def negate_condition(line):
    match = re.search(r"\bif \((.*)\)", line)
    if not match or "begin" in match.group(1):
        return None
    return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]


def swap_equality(line):
    if "==" in line:
        return line.replace("==", "!=", 1)
    if "!=" in line:
        return line.replace("!=", "==", 1)
    return None


def swap_relational(line):
    for old, new in ((">=", ">"), ("< ", "<= ")):
        if old in line and "<=" not in line.replace(old, "", 1) and not line.lstrip().startswith("//"):
            if old == "< " and re.search(r"<\s*=", line):
                continue
            return line.replace(old, new, 1)
    return None


def constant_plus_one(line):
    match = re.search(r"(\d+)'d(\d+)", line)
    if not match:
        return None
    return line[:match.start(2)] + str(int(match.group(2)) + 1) + line[match.end(2):]


def invert_bit(line):
    if "1'b1" in line:
        return line.replace("1'b1", "1'b0", 1)
    if "1'b0" in line:
        return line.replace("1'b0", "1'b1", 1)
    return None


def delete_constraint(line):
    if re.match(r"\s*(LOCATE|IOBUF|FREQUENCY)\b", line):
        return ""
    return None


def halve_frequency(line):
    match = re.match(r"(\s*FREQUENCY\b.*?)([0-9.]+)( *MHZ.*)", line, re.IGNORECASE)
    if not match:
        return None
    return match.group(1) + f"{float(match.group(2)) / 2:g}" + match.group(3)


OPERATORS = {
    "negate-condition": negate_condition,
    "swap-equality": swap_equality,
    "swap-relational": swap_relational,
    "constant-plus-one": constant_plus_one,
    "invert-bit": invert_bit,
    "delete-constraint": delete_constraint,
    "halve-frequency": halve_frequency,
}
RTL_OPERATORS = ["negate-condition", "swap-equality", "swap-relational", "constant-plus-one", "invert-bit"]
LPF_OPERATORS = ["delete-constraint", "halve-frequency"]


def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for line in TABLE.read_text().splitlines():
        if not line or line.startswith("#") or line.startswith("id\t"):
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"bad row in {TABLE.name}: {line}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def read_equivalent(rows):
    ids = {row["id"] for row in rows}
    reasons = {}
    for line in EQUIVALENT.read_text().splitlines() if EQUIVALENT.exists() else []:
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or fields[0] not in ids or not fields[1].strip():
            sys.exit(f"bad row in {EQUIVALENT.name}: {line}")
        reasons[fields[0]] = fields[1]
    return reasons


def write_table(rows):
    lines = ["# Planted faults drawn by flow/mutants.py; rows are only added.", "\t".join(COLUMNS)]
    lines += ["\t".join(row[column] for column in COLUMNS) for row in rows]
    TABLE.write_text("\n".join(lines) + "\n")


def is_code(line, path):
    text = line.strip()
    if not text or text.startswith("//") or text.startswith("#"):
        return False
    return not (path.endswith(".sv") and re.match(r"(module|import|input|output|logic|localparam|parameter)\b", text))


def line_range(text):
    match = re.fullmatch(r"(\d+)-(\d+)", text)
    if not match or int(match.group(1)) > int(match.group(2)):
        raise argparse.ArgumentTypeError(f"not a line range: {text}")
    return int(match.group(1)), int(match.group(2))


def draw(args):
    rows = read_table()
    taken = {(row["file"], row["line"]) for row in rows}
    generator = random.Random(args.seed)
    next_id = max((int(row["id"]) for row in rows), default=0) + 1
    for path in args.files:
        if path not in TARGETS:
            sys.exit(f"no check is named for {path}")
        lines = (ROOT / path).read_text().splitlines()
        operators = LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
        first, last = args.lines or (1, len(lines))
        choices = []
        for number, line in enumerate(lines, start=1):
            if not first <= number <= last:
                continue
            if (path, str(number)) in taken or not is_code(line, path):
                continue
            usable = [name for name in operators if OPERATORS[name](line) is not None]
            if usable:
                choices.append((number, line, usable))
        if not choices:
            sys.exit(f"no line of {path} from {first} to {last} takes any operator")
        number, line, usable = generator.choice(choices)
        rows.append({"id": str(next_id), "file": path, "line": str(number), "operator": generator.choice(usable),
                     "check": TARGETS[path], "original": line.strip()})
        next_id += 1
    write_table(rows)


# JOB SLOTS
# A fault beyond the first takes a token from make's jobserver, as the testbench scripts do, so the checks share the
# -j of make ci with everything else. Outside make, a jobserver of --jobs tokens is started here for the checks.
class Slots:
    def __init__(self, jobs):
        self.free = threading.Lock()
        self.fd = None
        auth = re.findall(r"--jobserver-auth=(\S+)", os.environ.get("MAKEFLAGS", ""))
        if auth and auth[-1].startswith("fifo:") and os.path.exists(auth[-1][5:]):
            self.fd = os.open(auth[-1][5:], os.O_RDWR)
        elif auth and re.fullmatch(r"\d+,\d+", auth[-1]):
            write = auth[-1].split(",")[1]
            if os.path.exists(f"/proc/self/fd/{write}"):
                self.fd = os.open(f"/proc/self/fd/{write}", os.O_RDWR)
        if self.fd is None:
            self.folder = tempfile.TemporaryDirectory(prefix="slots-")
            fifo = os.path.join(self.folder.name, "fifo")
            os.mkfifo(fifo)
            self.fd = os.open(fifo, os.O_RDWR)
            os.write(self.fd, b"+" * (jobs - 1))
            os.environ["MAKEFLAGS"] = f"-j{jobs} --jobserver-auth=fifo:{fifo}"
        os.set_blocking(self.fd, False)

    # The free slot comes back when a fault that ran on it ends, so the wait for a token looks again every second.
    # A blocking read would keep waiting after that, and with every fault in the same wait nobody gives a token back.
    def take(self):
        while True:
            if self.free.acquire(blocking=False):
                return None
            ready, _, _ = select.select([self.fd], [], [], 1.0)
            if ready:
                try:
                    return os.read(self.fd, 1)
                except BlockingIOError:
                    continue

    def give(self, token):
        if token is None:
            self.free.release()
        else:
            os.write(self.fd, token)


def try_fault(row, timeout, slots):
    token = slots.take()
    try:
        return check_fault(row, timeout)
    finally:
        slots.give(token)


# The check runs in a copy, with the original named in TB_SHARED_ROOT, so every testbench build that does not read
# the faulty file is taken from the original tree and only the others are compiled with the fault.
def check_fault(row, timeout):
    lines = (ROOT / row["file"]).read_text().splitlines()
    number = int(row["line"])
    if number > len(lines) or lines[number - 1].strip() != row["original"]:
        return False, f"line {row['file']}:{number} is gone, the row must leave the table", ""
    mutated = OPERATORS[row["operator"]](lines[number - 1])
    if mutated is None:
        return False, f"operator {row['operator']} no longer applies", ""
    with tempfile.TemporaryDirectory(prefix="mutant-") as scratch:
        copy = pathlib.Path(scratch)
        for name in COPIED:
            source = ROOT / name
            if source.is_dir():
                shutil.copytree(source, copy / name)
            elif source.exists():
                shutil.copy2(source, copy / name)
        lines[number - 1] = mutated
        (copy / row["file"]).write_text("\n".join(lines) + "\n")
        environment = dict(os.environ, TB_SHARED_ROOT=str(ROOT))
        try:
            result = subprocess.run(row["check"], shell=True, cwd=copy, capture_output=True, text=True,
                                    timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            return False, f"{row['check']} timed out after {timeout} s", ""
    where = f"{row['operator']} at {row['file']}:{number}, {row['check']}"
    if result.returncode != 0:
        return True, f"{where}: caught", ""
    return False, f"{where}: MISSED", result.stdout[-2000:]


# Each fault runs its check in a copy of its own, and the faults run side by side as tokens allow.
def run(args):
    rows = read_table()
    if len(rows) < 3:
        sys.exit("fewer than three planted faults in the table")
    if not any(row["file"].endswith(".lpf") for row in rows):
        sys.exit("no planted fault in the constraints or flow settings")
    equivalent = read_equivalent(rows)
    if len(rows) - len(equivalent) < 3:
        sys.exit("fewer than three planted faults that are not equivalent")
    for row in rows:
        if row["id"] in equivalent and (not args.only or row["id"] in args.only):
            print(f"fault {row['id']}: equivalent, not run: {equivalent[row['id']]}")
    chosen = [row for row in rows if (not args.only or row["id"] in args.only) and row["id"] not in equivalent]
    slots = Slots(args.jobs)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(len(chosen), 1)) as pool:
        results = list(pool.map(lambda row: try_fault(row, args.timeout, slots), chosen))
    caught = missed = 0
    for row, (was_caught, text, output) in zip(chosen, results):
        print(f"fault {row['id']}: {text}")
        if output:
            print(output)
        caught += was_caught
        missed += not was_caught
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--lines", type=line_range, help="draw only from lines FIRST-LAST of each file")
    draw_parser.add_argument("files", nargs="+")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--timeout", type=int, default=1800)
    run_parser.add_argument("--jobs", type=int, default=os.cpu_count())
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())

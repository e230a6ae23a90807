#!/usr/bin/env bash
# usage: tb/replay/run.sh [--cycles N] [--core-only]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/replay
cells=$(yosys-config --datdir)/ecp5
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

cycles=80000
board=1
while [ $# -gt 0 ]; do
  case $1 in
    --cycles) cycles=$2; shift ;;
    --core-only) board=0 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
  shift
done

passed=0
failed=0
pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }

coverage=()
[ -n "${OFP_COVERAGE:-}" ] && coverage=(--coverage-line)

# BUILDS
core=("$root/rtl/core/ofp_pkg.sv" "$root/rtl/core/ofp_hash_pkg.sv")
for f in "$root"/rtl/core/*.sv; do
  case $f in *_pkg.sv) ;; *) core+=("$f") ;; esac
done
for build in ecp5 asic; do
  extra=()
  [ $build = ecp5 ] && extra=(-I"$cells" -v "$cells/cells_sim.v")
  rm -rf "$out/$build"
  if ! verilator --binary --timing -j 4 --build-jobs 4 -O2 -Wno-fatal -Wno-lint -Wno-style "${coverage[@]}" \
      --Mdir "$out/$build" --top-module tb_replay -o replay "${core[@]}" "$root"/rtl/$build/*.sv "${extra[@]}" \
      "$root/tb/replay/tb_replay.sv" >"$out/$build.build.log" 2>&1; then
    grep -E '%Error' "$out/$build.build.log" | head -10
    fail "replay $build: build failed, see build/replay/$build.build.log"
  fi
done

run() {
  local label=$1 word=$2 log=$3
  shift 3
  local data=()
  [ -n "${OFP_COVERAGE:-}" ] && data=(+verilator+coverage+file+"$OFP_COVERAGE/${label// /_}.dat")
  timeout 1800 "$@" "${data[@]}" >"$log" 2>&1
  local status=$?
  grep -E '^(ERROR|PASS|FAIL|captured|replayed|trace:)' "$log" | head -12
  if [ $status -ne 0 ] || ! grep -q "^PASS $word" "$log" || grep -q "^ERROR" "$log"; then
    fail "$label"
  else
    pass "$label"
  fi
}

# Replays a record file that must not reproduce, and passes when the replay finds a difference.
must_fail() {
  local label=$1 trace=$2 frames=$3 log=$4
  # A run on a bad file adds no coverage, and its data must not land in the working folder.
  local data=()
  [ -n "${OFP_COVERAGE:-}" ] && data=(+verilator+coverage+file+"$log.dat")
  timeout 1800 "$out/ecp5/replay" +mode=replay +records="$trace" +frames="$frames" "${data[@]}" >"$log" 2>&1
  if grep -q "^FAIL replay records" "$log" && grep -qE "differs|late" "$log"; then
    pass "$label fails"
  else
    fail "$label was not caught"
  fi
}

# Edits a record file: CONFIG moves the first register write a cycle late, LANE clears the lane cycles of every
# packet record.
edit_record() {
  python3 - "$@" <<'EDIT'
import sys
source, target, what = sys.argv[1:4]
lines = open(source).read().splitlines()
for number, line in enumerate(lines):
    if line.startswith("#"):
        continue
    value = int(line, 16)
    if what == "config" and value >> 252 == 3:
        lines[number] = f"{value + (1 << 192):064x}"
        break
    if what == "lane" and value >> 252 == 1:
        lines[number] = f"{value & ~0xFFFFFF:064x}"
if lines == open(source).read().splitlines():
    sys.exit(f"no record to edit in {source}")
open(target, "w").write("\n".join(lines) + "\n")
EDIT
}

# CORE-LEVEL CAPTURE ON THE MAPPED BUILD, REPLAY ON BOTH
trace=$out/core.trace
frames=$out/core.frames
run "replay capture" "replay capture" "$out/capture.log" "$out/ecp5/replay" +mode=capture +cycles=$cycles \
  +records="$trace" +frames="$frames"
for build in ecp5 asic; do
  run "replay $build" "replay records" "$out/replay_$build.log" "$out/$build/replay" +mode=replay \
    +cycles=$cycles +records="$trace" +frames="$frames"
done
edit_record "$trace" "$out/moved.trace" config &&
  must_fail "replay of a record file with one register write a cycle late" "$out/moved.trace" "$frames" \
    "$out/replay_moved.log"
edit_record "$trace" "$out/lane.trace" lane &&
  must_fail "replay of a record file without lane cycles" "$out/lane.trace" "$frames" \
    "$out/replay_lane.log"

# BOARD-LEVEL CAPTURE
# The line-rate board testbench stores the records in its SDRAM model and writes the frames its PHYs offered.
if [ $board -eq 1 ]; then
  mapfile -t board_rtl < <(ls "$root"/rtl/board/*.sv | grep -vE '/(ofp_clocks|ofp_ddr_in|ofp_ddr_out)\.sv$';
    ls "$root"/rtl/board/sim/*.sv)
  rm -rf "$out/stress"
  if ! verilator --binary --timing -j 4 --build-jobs 4 -O3 -CFLAGS -O2 -Wno-fatal -Wno-lint -Wno-style "${coverage[@]}" \
      --Mdir "$out/stress" --top-module tb_stress -o stress -DOFP_SYNC_MODEL -I"$root/tb/stress" -I"$root/tb/common" \
      "$root/tb/common/tb_random_pkg.sv" "${core[@]}" "$root"/rtl/ecp5/*.sv -I"$cells" -v "$cells/cells_sim.v" \
      "${board_rtl[@]}" "$root/tb/models/ofp_sdram_model.sv" "$root/tb/models/ofp_usb_chip_model.sv" \
      "$root/tb/stress/tb_stress.sv" \
      >"$out/stress.build.log" 2>&1; then
    grep -E '%Error' "$out/stress.build.log" | head -10
    fail "board capture: build failed, see build/replay/stress.build.log"
  else
    mkdir -p "$out/board"
    # The SDRAM model reports commands issued while the board reset is still on, which the testbench allows.
    data=()
    [ -n "${OFP_COVERAGE:-}" ] && data=(+verilator+coverage+file+"$OFP_COVERAGE/board_capture.dat")
    timeout 1800 "$out/stress/stress" +test=trace +seed=1 +verilator+seed+1 +scale=1 +out="$out/board" \
      "${data[@]}" >"$out/board_capture.log" 2>&1
    status=$?
    grep -E '^(ERROR|PASS|FAIL|trace:)' "$out/board_capture.log" | grep -v "ERROR sdram model" | head -12
    if [ $status -eq 0 ] && grep -q "^PASS stress trace" "$out/board_capture.log"; then
      pass "board capture"
    else
      fail "board capture"
    fi
    for build in ecp5 asic; do
      run "board replay $build" "replay records" "$out/board_replay_$build.log" "$out/$build/replay" \
        +mode=replay +records="$out/board/trace.records" +frames="$out/board/trace.frames"
    done
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]

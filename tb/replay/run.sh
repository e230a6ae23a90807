#!/usr/bin/env bash
# usage: tb/replay/run.sh [--cycles N] [--core-only]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/replay
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}
source "$root/tb/common/sim.sh"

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

# BUILDS
# Both core builds go side by side, and the line-rate board testbench with them when the board capture runs.
build_replay() {
  local build=$1 coverage=() extra=() core
  [ -n "${OFP_COVERAGE:-}" ] && coverage=(--coverage-line)
  [ $build = ecp5 ] && extra=(-I"$cells" -v "$cells/cells_sim.v")
  mapfile -t core < <(core_sources)
  if ! build_model $build --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style "${coverage[@]}" \
      --top-module tb_replay -o replay -I"$root/tb/common" "${core[@]}" "$root"/rtl/$build/*.sv "${extra[@]}" \
      "$root/tb/replay/tb_replay.sv"; then
    fail "replay $build: build failed, see build/replay/$build.build.log"
    return 1
  fi
}

board_build() {
  if ! build_stress; then
    fail "board capture: build failed, see build/tb/stress.build.log"
    return 1
  fi
}

declare -A builds=()
for build in ecp5 asic; do
  spawn build_replay $build
  builds[$build]=$spawn_number
done
if [ $board -eq 1 ]; then
  spawn board_build
  builds[board]=$spawn_number
fi
for build in ecp5 asic; do
  await "${builds[$build]}"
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
        lines[number] = f"{value & ~0x7FFFFF:064x}"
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
  spawn run "replay $build" "replay records" "$out/replay_$build.log" "$out/$build/replay" +mode=replay \
    +cycles=$cycles +records="$trace" +frames="$frames"
done
edit_record "$trace" "$out/moved.trace" config &&
  spawn must_fail "replay of a record file with one register write a cycle late" "$out/moved.trace" "$frames" \
    "$out/replay_moved.log"
edit_record "$trace" "$out/lane.trace" lane &&
  spawn must_fail "replay of a record file without lane cycles" "$out/lane.trace" "$frames" \
    "$out/replay_lane.log"

# BOARD-LEVEL CAPTURE
# The line-rate board testbench stores the records in its SDRAM model and writes the frames its PHYs offered.
if [ $board -eq 1 ] && await "${builds[board]}"; then
  mkdir -p "$out/board"
  # The SDRAM model reports commands issued while the board reset is still on, which the testbench allows.
  data=()
  [ -n "${OFP_COVERAGE:-}" ] && data=(+verilator+coverage+file+"$OFP_COVERAGE/board_capture.dat")
  timeout 1800 "$root/build/tb/stress/stress" +test=trace +seed=1 +verilator+seed+1 +scale=1 +out="$out/board" \
    "${data[@]}" >"$out/board_capture.log" 2>&1
  status=$?
  grep -E '^(ERROR|PASS|FAIL|trace:)' "$out/board_capture.log" | grep -v "ERROR sdram model" | head -12
  if [ $status -eq 0 ] && grep -q "^PASS stress trace" "$out/board_capture.log"; then
    pass "board capture"
  else
    fail "board capture"
  fi
  for build in ecp5 asic; do
    spawn run "board replay $build" "replay records" "$out/board_replay_$build.log" "$out/$build/replay" \
      +mode=replay +records="$out/board/trace.records" +frames="$out/board/trace.frames"
  done
fi
collect

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]

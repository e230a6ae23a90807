#!/usr/bin/env bash
# usage: tb/core/run.sh [faults]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tbcore
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}
source "$root/tb/common/sim.sh"

cases=${CORE_CASES:-"replace drain_cycle in_place rule goto counters first_cycle edits path rule_counters staging"}

# Builds the testbench on the core sources under rtl_root with one build's cells.
build() {
  local name=$1 rtl_root=$2 cell_set=$3
  local sources=("$rtl_root/core/ofp_pkg.sv" "$rtl_root/core/ofp_hash_pkg.sv")
  local f
  for f in "$rtl_root"/core/*.sv; do
    case $f in *_pkg.sv) ;; *) sources+=("$f") ;; esac
  done
  local extra=()
  [ "$cell_set" = ecp5 ] && extra=(-I"$cells" -v "$cells/cells_sim.v")
  if ! command -v verilator >/dev/null; then
    echo "verilator not found"
    return 1
  fi
  # The cases are inlined into large coroutines, which the C++ compiler takes minutes to optimize.
  local coverage=()
  [ -n "${OFP_COVERAGE:-}" ] && coverage=(--coverage-line)
  build_model "$name" --binary --timing -O2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style "${coverage[@]}" \
    --top-module tb_core -o "$name" -I"$root/tb/core" -I"$root/tb/common" "${sources[@]}" "$rtl_root/$cell_set"/*.sv "${extra[@]}" \
    "$root/tb/core/tb_core.sv"
}

# Runs one case and passes it only on its own PASS line.
run_case() {
  local binary=$1 name=$2 log=$3
  local coverage=()
  if [ -n "${OFP_COVERAGE:-}" ]; then
    mkdir -p "$OFP_COVERAGE"
    coverage=(+verilator+coverage+file+"$OFP_COVERAGE/core_$(basename "$binary")_$name.dat")
  fi
  timeout 300 "$binary" +case="$name" "${coverage[@]}" >"$log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    echo "time-out"
    return 1
  fi
  [ $status -eq 0 ] && ! grep -q '^ERROR' "$log" && grep -q "^PASS core $name\$" "$log"
}

# CASES ON BOTH BUILDS
# Both builds go side by side, and then every case of each.
run_builds() {
  local build_name c
  local -A builds=()
  for build_name in asic ecp5; do
    spawn build_cells $build_name
    builds[$build_name]=$spawn_number
  done
  for build_name in asic ecp5; do
    await "${builds[$build_name]}" || continue
    for c in $cases; do
      spawn core_case $build_name "$c"
    done
  done
  collect
}

build_cells() {
  if ! build "core_$1" "$root/rtl" "$1"; then
    fail "core $1: build failed, see build/tbcore/core_$1.build.log"
    return 1
  fi
}

core_case() {
  local build_name=$1 c=$2
  local log=$out/core_$build_name.$c.log
  run_case "$out/core_$build_name/core_$build_name" "$c" "$log"
  grep -E '^(ERROR|FIGURE|PASS|FAIL)|offsets seen|drain from|slot read|spacing|two cycles apart|clear against|reset against|answered in cycle|%Error' "$log" | head -30
  if grep -q "^PASS core $c\$" "$log" && ! grep -q '^ERROR' "$log"; then
    pass "core $build_name $c"
  else
    fail "core $build_name $c, see build/tbcore/core_$build_name.$c.log"
  fi
}

# PLANTED FAULTS
# Each fault is one edit of a scratch copy of the RTL, and the named case must fail on it.
faults=(
  "rule|core/ofp_chain.sv|s/SEARCH_TO_INSTR = 7;/SEARCH_TO_INSTR = 6;/"
  "replace|core/ofp_chain_writer.sv|s/drain_state == DRAIN_WAIT \&\& retire_ptr == drain_ptr/drain_state == DRAIN_WAIT/"
  "in_place|core/ofp_chain_writer.sv|s/else if (slot_equal) /else if (1'b0) /"
  "rule|core/ofp_chain_writer.sv|s/11'(RULE_WRITE_INTERVAL - 1)/11'(RULE_WRITE_INTERVAL - 2)/"
  "goto|core/ofp_chain_writer.sv|s/stage_instr.goto_table <= commit_table/stage_instr.goto_table < commit_table/"
  "counters|core/ofp_stats.sv|s/stage2_forward <= stage1.valid \&\& stage2.valid \&\& stage1_entry == stage2_entry/stage2_forward <= 1'b0/"
  "first_cycle|core/ofp_chain_writer.sv|s/commit_state == COMMIT_CHECK \&\& init_done/commit_state == COMMIT_CHECK/"
  "edits|core/ofp_egress_lane.sv|s/udp \&\& folded == '1/1'b0/"
  "drain_cycle|core/ofp_chain.sv|s/.retire_ptr(taken)/.retire_ptr(head)/"
  "path|core/ofp_trace_records.sv|s/r.payload\[0\] = {l.path, /r.payload[0] = {8'd0, /"
  "rule_counters|core/ofp_stats.sv|s/if (phase \&\& rule_write) rule_bytes/if (rule_write) rule_bytes/"
  "rule_counters|core/ofp_stats.sv|s/rule_bytes_data <= (phase \&\& rule_write \&\& rule_write_index == rule_read_index) ? result.bytes/rule_bytes_data <= 1'b0 ? result.bytes/"
  "staging|core/ofp_chain_writer.sv|s/is_commit  = reg_addr == REG_COMMIT;/is_commit  = reg_addr inside {REG_COMMIT, REG_STAGE_PROFILE5};/"
  "staging|core/ofp_chain_writer.sv|s/4'(reg_addr\[7:2\] - 6'd14)/4'(reg_addr[7:2] - 6'd15)/"
)

run_faults() {
  local number=0 entry
  for entry in "${faults[@]}"; do
    number=$((number + 1))
    spawn run_fault $number "$entry"
  done
  collect
}

run_fault() {
  local number=$1 case_name file edit copy
  IFS='|' read -r case_name file edit <<<"$2"
  copy=$out/fault_$number
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl/core" "$root/rtl/asic" "$copy/"
  sed -i "$edit" "$copy/$file"
  if cmp -s "$root/rtl/$file" "$copy/$file"; then
    fail "fault $number ($file): the edit matched nothing"
    return
  fi
  if ! build "fault_${number}_sim" "$copy" asic; then
    fail "fault $number ($file): build failed"
    return
  fi
  if run_case "$out/fault_${number}_sim/fault_${number}_sim" "$case_name" "$out/fault_$number.log"; then
    fail "fault $number ($file, $edit): case $case_name still passes"
  else
    grep -m 3 '^ERROR' "$out/fault_$number.log"
    pass "fault $number ($file, $edit) caught by case $case_name"
  fi
}

case ${1:-cases} in
  cases) run_builds ;;
  faults) run_faults ;;
  *) echo "usage: tb/core/run.sh [faults]"; exit 2 ;;
esac
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]

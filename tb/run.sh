#!/usr/bin/env bash
# usage: tb/run.sh top|exact|tcam|core|store|replay|units|xcheck|cover|stress|rates [--long] [--misses] [--seed N]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/tb
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}
source "$root/tb/common/sim.sh"

check=${1:-}
shift || true
long=0
misses=0
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --long) long=1 ;;
    --misses) misses=1 ;;
    --seed) seed=$2; shift ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
  shift
done

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

# A run that passes nothing fails, so --misses with an empty list says so and
# stops before the build instead of reaching finish.
no_misses() {
  echo "$1: no listed misses, nothing to run"
  exit 0
}

verilate() {
  local name=$1 top=$2
  shift 2
  if ! command -v verilator >/dev/null; then
    echo "verilator not found"
    return 1
  fi
  local coverage=()
  [ -n "${OFP_COVERAGE:-}" ] && coverage=(--coverage-line)
  build_model "$name" --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style "${coverage[@]}" --top-module "$top" \
    -o "$name" "$@"
}

# Runs one simulation and passes it only on its own PASS line.
simulate() {
  local label=$1 limit=$2 log=$3 word=$4
  shift 4
  # Under OFP_COVERAGE every Verilator run writes its own data file there.
  if [ -n "${OFP_COVERAGE:-}" ] && [ "$1" != bash ]; then
    mkdir -p "$OFP_COVERAGE"
    set -- "$@" +verilator+coverage+file+"$OFP_COVERAGE/${label//[^A-Za-z0-9]/_}.dat"
  fi
  timeout "$limit" "$@" >"$log" 2>&1
  local status=$?
  grep -E '^(ERROR|FAIL|seed|PASS|reset gate)|%Error' "$log" | head -40
  if [ $status -eq 124 ]; then
    fail "$label: time-out after $limit"
  elif [ $status -ne 0 ]; then
    fail "$label: exit status $status"
  elif grep -q "^ERROR" "$log" || ! grep -q "^PASS $word" "$log"; then
    fail "$label"
  else
    pass "$label"
  fi
}

# TCAM WRAPPER AGAINST THE BEHAVIORAL TCAM
run_tcam() {
  local build seeds writes s
  if [ $long -eq 1 ]; then
    seeds=$(seq "$seed" $((seed + 7)))
    writes=2000
  else
    seeds=$seed
    writes=160
  fi
  local -A builds=()
  for build in ecp5 asic; do
    if [ ! -f "$root/rtl/$build/ofp_tcam.sv" ]; then
      fail "tcam $build: rtl/$build/ofp_tcam.sv is not there yet"
      continue
    fi
    spawn build_tcam $build
    builds[$build]=$spawn_number
  done
  for build in ecp5 asic; do
    [ -n "${builds[$build]:-}" ] && await "${builds[$build]}" || continue
    for s in $seeds; do
      spawn simulate "tcam $build seed $s" 1800 "$out/tcam_$build.$s.log" tcam \
        "$out/tcam_$build/tcam_$build" +seed="$s" +writes=$writes
    done
  done
  collect
}

build_tcam() {
  local build=$1 extra=()
  [ $build = ecp5 ] && extra=(-I"$cells" -v "$cells/cells_sim.v")
  if ! verilate "tcam_$build" tb_tcam \
      "$root/rtl/core/ofp_pkg.sv" "$root/tb/common/tb_random_pkg.sv" \
      -y "$root/rtl/$build" -y "$root/rtl/core" "${extra[@]}" \
      "$root/rtl/$build/ofp_tcam.sv" "$root/tb/tcam/tb_tcam.sv"; then
    fail "tcam $build: build failed, see build/tb/tcam_$build.build.log"
    return 1
  fi
}

# EXACTNESS, ASIC BUILD AGAINST MAPPED BUILD
run_exact() {
  local cycles seeds s build
  if [ $long -eq 1 ]; then
    seeds=$(seq "$seed" $((seed + 7)))
    cycles=2000000
  else
    seeds=$seed
    cycles=300000
  fi
  local -A builds=()
  for build in asic ecp5; do
    if ! ls "$root"/rtl/$build/*.sv >/dev/null 2>&1; then
      fail "exact $build: rtl/$build holds no wrappers yet"
    else
      spawn build_exact $build
      builds[$build]=$spawn_number
    fi
  done
  local built=()
  for build in asic ecp5; do
    [ -n "${builds[$build]:-}" ] && await "${builds[$build]}" && built+=($build)
  done
  if [ ${#built[@]} -ne 2 ]; then
    collect
    fail "exact: both builds are needed for a comparison"
    return
  fi
  for s in $seeds; do
    for build in asic ecp5; do
      spawn exact_stimulus $build "$s" $cycles
    done
  done
  collect
  for s in $seeds; do
    if python3 "$root/tb/exact/compare.py" "$out/exact_asic.$s.trace" "$out/exact_ecp5.$s.trace" $cycles; then
      pass "exact trace seed $s"
      rm -f "$out/exact_asic.$s.trace" "$out/exact_ecp5.$s.trace"
    else
      fail "exact trace seed $s, traces kept in build/tb"
    fi
  done
}

build_exact() {
  local build=$1 extra=() core
  mapfile -t core < <(core_sources)
  [ $build = ecp5 ] && extra=(-I"$cells" -v "$cells/cells_sim.v")
  if ! verilate "exact_$build" tb_exact -I"$root/tb/common" "$root/tb/common/tb_random_pkg.sv" "${core[@]}" \
      "$root"/rtl/$build/*.sv "${extra[@]}" "$root/tb/exact/tb_exact.sv"; then
    fail "exact $build: build failed, see build/tb/exact_$build.build.log"
    return 1
  fi
}

exact_stimulus() {
  local build=$1 s=$2 cycles=$3
  simulate "exact $build stimulus seed $s" 3600 "$out/exact_$build.$s.log" exact \
    "$out/exact_$build/exact_$build" +seed="$s" +cycles=$cycles +trace="$out/exact_$build.$s.trace"
  if grep -q "^FAIL reset gate" "$out/exact_$build.$s.log"; then
    fail "exact $build reset gate seed $s"
  elif grep -q "^PASS reset gate" "$out/exact_$build.$s.log"; then
    pass "exact $build reset gate seed $s"
  fi
}

# BOARD TESTBENCH ON THE CASES, AND THE FOUR-STATE RUN
# Host traffic goes through the bridge chip model's pins, except in the cases
# below, whose table records follow each other faster than the bridge can
# carry the writes (an exact entry takes nine messages, 3.6 us of answers at
# 40 MB/s, and a profile eleven). They use the register-bus backdoor. The six
# from basic_forward on kept their times through the pins with five profile
# words, and with nine their commits are 5 to 12 us late. The trace of the cases in
# TOP_TRACE_MISSES reads back wrong, so CI runs them without the readout and
# --misses runs only them, with it. The SDRAM model sees its pins from
# power-up in every case.
# Every record file read out of a pin case goes to model/check_trace.py, and
# the cases in TOP_CHECK_MISSES are listed misses of that comparison. CI runs
# such a case without the comparison, and --misses runs it with it.
TOP_BACKDOOR="chain_four cuckoo_move goto_refused exact_wildcard replace_rule setfield_checksum short_frames ttl
  vlan_mpls_max vlan_mpls_min basic_forward chain_two packetin_quota replace_exact replace_instruction table_miss"
TOP_TRACE_MISSES=""
TOP_CHECK_MISSES=""

# The release 2 and 3 cases also run on the board top built with the ASIC
# build of the core. Both builds name their SRAM wrapper ofp_sram_1r1w, so the
# configuration in tb/top/tb_top_asic.sv takes it from rtl/asic for the core
# and from rtl/ecp5 (library ecp5) for the board's three RAMs.
TOP_ASIC_CASES="tb_tos_fields tb_tos_headers tb_tos_tags tb_tos_mixed tb_rules72 tb_setfield_rewrite
  tb_setfield_headers tb_setfield_chain"
TOP_BOARD_RAMS="host.deframer.store.ram host.framer.trace_buffer.ram trace_store.record_fifo"

# A pin case whose records are read out must leave its record file, and the
# model's comparison decides it.
check_top_trace() {
  local build=$1 name=$2 s=$3 case_file=$4 via=$5 options=$6
  [ "$via" = pins ] || return 0
  case " $options " in *" +no_trace "*) return 0 ;; esac
  local label="$build $name seed $s trace against the model"
  local listed=0
  case " $TOP_CHECK_MISSES " in *" $name "*) listed=1 ;; esac
  [ $listed -eq $misses ] || return 0
  if [ ! -s "$out/$build.$name.$s.trace" ]; then
    fail "$label: no record file build/tb/$build.$name.$s.trace"
  elif python3 "$root/model/check_trace.py" "$case_file" "$out/$build.$name.$s.trace" \
      >"$out/$build.$name.$s.check.log" 2>&1; then
    pass "$label"
  else
    grep -E '^(ERROR|FAIL)' "$out/$build.$name.$s.check.log" | head -6
    fail "$label, see build/tb/$build.$name.$s.check.log"
  fi
}

# Runs one case on one build (top or top_asic), every seed, with its trace comparison.
run_top_case() {
  local build=$1 case_file=$2
  local name expect s f via extra=()
  name=$(basename "$case_file" .case)
  expect=${case_file%.case}.expect
  if [ ! -f "$expect" ]; then
    fail "$build $name: no expected results beside the case"
    return
  fi
  f=$(sed -n 's/^# testbench: reset_at \([0-9]*\).*/\1/p' "$case_file" | head -1)
  [ -n "$f" ] && extra+=(+reset_at="$f")
  f=$(sed -n 's/^# testbench: usb_cut \([0-9]*\).*/\1/p' "$case_file" | head -1)
  [ -n "$f" ] && extra+=(+usb_cut="$f")
  f=$(sed -n 's/^# testbench: host_drops \([0-9]*\).*/\1/p' "$case_file" | head -1)
  [ -n "$f" ] && extra+=(+host_drops="$f")
  via=pins
  case " $(echo $TOP_BACKDOOR) " in *" $name "*) via=backdoor; extra+=(+backdoor) ;; esac
  case " $TOP_TRACE_MISSES $TOP_CHECK_MISSES " in
    *" $name "*) ;;
    *) [ $misses -eq 1 ] && return ;;
  esac
  case " $TOP_TRACE_MISSES " in *" $name "*) [ $misses -eq 0 ] && extra+=(+no_trace) ;; esac
  extra+=(+sdram_power_up)
  for s in $seeds; do
    rm -f "$out/$build.$name.$s.trace"
    simulate "$build $name seed $s ($via)" 600 "$out/$build.$name.$s.log" top \
      "$out/$build/$build" +seed="$s" +verilator+seed+"$s" +case="$case_file" +expect="$expect" \
      +trace_file="$out/$build.$name.$s.trace" "${extra[@]}"
    check_top_trace "$build" "$name" "$s" "$case_file" "$via" "${extra[*]}"
  done
}

# A configuration that the tool ignored would leave one wrapper for every
# instance without an error, so the build's own signal names must show the
# split: the ASIC macro's output latch in the core, the EBR wrapper's bypass
# in the board.
check_asic_split() {
  local names ram
  names=$(grep -ohE '[A-Za-z0-9_]*__DOT__(macro_q|bypass_data|enable_latched)\b' "$out"/top_asic/*.h | sort -u)
  for ram in $TOP_BOARD_RAMS; do
    if ! grep -q "dut__DOT__${ram//./__DOT__}__DOT__bypass_data" <<<"$names"; then
      echo "top_asic: board RAM $ram is not the rtl/ecp5 wrapper"
      return 1
    fi
  done
  if grep -q 'dut__DOT__core__DOT__.*bypass_data' <<<"$names"; then
    echo "top_asic: the core holds an rtl/ecp5 wrapper"
    return 1
  fi
  if ! grep -q 'dut__DOT__core__DOT__.*macro_q' <<<"$names" ||
      ! grep -q 'dut__DOT__core__DOT__.*enable_latched' <<<"$names"; then
    echo "top_asic: no ASIC SRAM macro or clock gate latch in the core"
    return 1
  fi
}

# The board is built while the four-state run goes, the ASIC build of the core beside it, and the cases of each
# then run side by side.
run_top() {
  if [ $misses -eq 1 ] && [ -z "$(echo $TOP_TRACE_MISSES $TOP_CHECK_MISSES)" ]; then
    no_misses top
  fi
  seeds=$seed
  [ $long -eq 1 ] && seeds=$(seq "$seed" $((seed + 3)))

  local asic_cases=() name
  for name in $TOP_ASIC_CASES; do
    case " $TOP_TRACE_MISSES $TOP_CHECK_MISSES " in
      *" $name "*) asic_cases+=("$name") ;;
      *) [ $misses -eq 0 ] && asic_cases+=("$name") ;;
    esac
  done

  local top_build= asic_build=
  if [ ! -f "$root/rtl/board/ofp_board_top.sv" ]; then
    fail "top: rtl/board/ofp_board_top.sv is not there yet"
  else
    spawn build_top
    top_build=$spawn_number
    if [ ${#asic_cases[@]} -gt 0 ]; then
      spawn build_top_asic
      asic_build=$spawn_number
    fi
  fi
  [ $misses -eq 0 ] && spawn run_xcheck

  local case_file
  if [ -n "$top_build" ] && await $top_build; then
    for case_file in "$root"/tests/cases/*.case; do
      spawn run_top_case top "$case_file"
    done
  fi
  if [ -n "$asic_build" ] && await $asic_build; then
    for name in "${asic_cases[@]}"; do
      if [ -f "$root/tests/cases/$name.case" ]; then
        spawn run_top_case top_asic "$root/tests/cases/$name.case"
      else
        fail "top_asic $name: no case tests/cases/$name.case"
      fi
    done
  fi
  collect
}

board_models=("$root/tb/models/ofp_usb_chip_model.sv" "$root/tb/models/ofp_sdram_model.sv")

build_top() {
  local core board
  mapfile -t core < <(core_sources)
  mapfile -t board < <(board_sources)
  if ! verilate top tb_top -DOFP_SYNC_MODEL -I"$root/tb/common" \
      "$root/tb/common/tb_random_pkg.sv" "${core[@]}" "$root"/rtl/ecp5/*.sv -I"$cells" -v "$cells/cells_sim.v" \
      "${board[@]}" "${board_models[@]}" "$root/tb/top/tb_top.sv"; then
    fail "top: build failed, see build/tb/top.build.log"
    return 1
  fi
}

build_top_asic() {
  local core board
  mapfile -t core < <(core_sources)
  mapfile -t board < <(board_sources)
  if ! verilate top_asic tb_top_asic -DOFP_SYNC_MODEL -I"$root/tb/common" \
      -work ecp5 "$root/rtl/ecp5/ofp_sram_1r1w.sv" -work work \
      "$root/tb/common/tb_random_pkg.sv" "${core[@]}" "$root"/rtl/asic/*.sv -I"$cells" -v "$cells/cells_sim.v" \
      "${board[@]}" "${board_models[@]}" "$root/tb/top/tb_top.sv" "$root/tb/top/tb_top_asic.sv"; then
    fail "top_asic: build failed, see build/tb/top_asic.build.log"
    return 1
  fi
  if ! check_asic_split; then
    fail "top_asic: the build does not hold the ASIC core with the board's own RAMs"
    return 1
  fi
}

# FOUR-STATE RUN
# The testbench file goes first, so its timescale also covers the clock model, which has none of its own. Icarus
# must read the RTL itself: a netlist that Yosys elaborates resolves x in its multiplexers and hid unknown SDRAM
# address pins that the RTL shows.
run_xcheck() {
  local core=("$root/rtl/core/ofp_pkg.sv" "$root/rtl/core/ofp_hash_pkg.sv")
  local f
  for f in "$root"/rtl/core/*.sv; do
    case $f in *_pkg.sv) ;; *) core+=("$f") ;; esac
  done
  local board
  mapfile -t board < <(board_sources)
  local tool
  for tool in iverilog vvp; do
    if ! command -v $tool >/dev/null; then
      fail "four-state: $tool not found"
      return
    fi
  done
  rm -rf "$out/xcheck"
  mkdir -p "$out/xcheck"
  if ! iverilog -g2012 -o "$out/xcheck/sim" -s tb_xcheck "$root/tb/top/tb_xcheck.sv" "${core[@]}" \
      "$root"/rtl/ecp5/*.sv "${board[@]}" >"$out/xcheck/iverilog.log" 2>&1; then
    grep -iE 'error|assert' "$out/xcheck/iverilog.log" | head -10
    fail "four-state: Icarus does not accept the RTL, see build/tb/xcheck/iverilog.log"
    return
  fi

  # A four-state run of the whole board can grow large, so it gets a memory ceiling.
  simulate "four-state run on the RTL" 900 "$out/xcheck.log" xcheck \
    bash -c "ulimit -v 8000000 && exec vvp -n $out/xcheck/sim"
}

# COVERAGE TESTBENCHES
# Unit benches for lines that the board testbench does not reach.
run_cover() {
  local bench
  for bench in "tx_mac board/ofp_crc32 board/ofp_tx_mac" "mdio board/ofp_sync board/ofp_mdio"; do
    spawn cover_bench $bench
  done
  collect
}

cover_bench() {
  local name=$1 sources=() f
  shift
  for f in "$@"; do sources+=("$root/rtl/$f.sv"); done
  if ! verilate "cover_$name" "tb_$name" "${sources[@]}" "$root/tb/cover/tb_$name.sv"; then
    fail "cover $name: build failed, see build/tb/cover_$name.build.log"
  else
    simulate "cover $name" 300 "$out/cover_$name.log" "cover $name" "$out/cover_$name/cover_$name"
  fi
}

# TRACE STORE ACROSS AN SDRAM RESET
run_store() {
  if ! verilate store tb_store_reset "$root/rtl/core/ofp_pkg.sv" "$root/rtl/board/ofp_sync.sv" \
      "$root/rtl/ecp5/ofp_sram_1r1w.sv" -I"$cells" -v "$cells/cells_sim.v" "$root/rtl/board/ofp_sdram.sv" \
      "$root/rtl/board/ofp_trace_store.sv" "$root/tb/store/tb_store_reset.sv"; then
    fail "store: build failed, see build/tb/store.build.log"
    return
  fi
  simulate "store SDRAM reset" 600 "$out/store.log" store "$out/store/store"
}

# UNIT TESTS OF THE BOARD BLOCKS
# Cases that test a fix not yet in the RTL are listed misses. CI runs the
# others, and --misses runs only the listed ones.
HOST_BRIDGE_MISSES=""
HOST_BRIDGE_CASES="first_stray,registers,drops,packet_out,packet_in,trace,rate,core_reset,cut_packet_out,cut_read,trace_records,cut_outbound"

# The four benches build and run side by side.
run_units() {
  local seeds=$seed
  [ $long -eq 1 ] && seeds=$(seq "$seed" $((seed + 3)))
  spawn units_host_bridge
  spawn run_rx_fifo
  if [ $misses -eq 0 ]; then
    spawn units_board_regs
    spawn units_trace_store
  fi
  collect
}

units_host_bridge() {
  local s cases=$HOST_BRIDGE_CASES
  [ $misses -eq 1 ] && cases=$HOST_BRIDGE_MISSES
  local host=("$root"/rtl/board/ofp_host_*.sv)
  if [ -z "$cases" ]; then
    echo "units host_bridge: no listed misses"
  elif ! verilate host_bridge tb_host_bridge -I"$root/tb/common" \
      "$root/tb/common/tb_random_pkg.sv" "$root/rtl/core/ofp_pkg.sv" "$root/rtl/ecp5/ofp_sram_1r1w.sv" \
      "${host[@]}" "$root"/rtl/board/{ofp_crc32,ofp_sync,ofp_reset_sync,ofp_resets,ofp_clock_monitor}.sv \
      "$root/rtl/board/sim/ofp_ddr_in.sv" "$root/tb/models/ofp_usb_chip_model.sv" \
      "$root/tb/units/tb_host_bridge.sv"; then
    fail "units host_bridge: build failed, see build/tb/host_bridge.build.log"
  else
    for s in $seeds; do
      simulate "units host_bridge seed $s" 600 "$out/host_bridge.$s.log" host_bridge \
        "$out/host_bridge/host_bridge" +seed="$s" +only="$cases"
    done
  fi
}

units_board_regs() {
  local s
  if ! verilate board_regs tb_board_regs "$root/rtl/core/ofp_pkg.sv" \
      "$root/tb/common/tb_random_pkg.sv" "$root/rtl/board/ofp_sync.sv" "$root/rtl/board/ofp_board_regs.sv" \
      "$root/tb/units/tb_board_regs.sv"; then
    fail "units board_regs: build failed, see build/tb/board_regs.build.log"
  else
    for s in $seeds; do
      simulate "units board_regs seed $s" 300 "$out/board_regs.$s.log" board_regs \
        "$out/board_regs/board_regs" +seed="$s"
    done
  fi
}

units_trace_store() {
  local s
  if ! verilate trace_store tb_trace_store "$root/rtl/core/ofp_pkg.sv" \
      "$root/tb/common/tb_random_pkg.sv" "$root/rtl/board/ofp_sync.sv" "$root/rtl/ecp5/ofp_sram_1r1w.sv" \
      -I"$cells" -v "$cells/cells_sim.v" "$root/rtl/board/ofp_sdram.sv" "$root/rtl/board/ofp_sdram_phy.sv" \
      "$root"/rtl/board/sim/{ofp_bidir_pad,ofp_ddr_in,ofp_ddr_out}.sv "$root/rtl/board/ofp_trace_store.sv" \
      "$root/tb/models/ofp_sdram_model.sv" "$root/tb/units/tb_trace_store.sv"; then
    fail "units trace_store: build failed, see build/tb/trace_store.build.log"
  else
    for s in $seeds; do
      simulate "units trace_store seed $s" 300 "$out/trace_store.$s.log" trace_store \
        "$out/trace_store/trace_store" +seed="$s"
    done
  fi
}

# RX FIFO ALONE
# Built with the synchronizer model, which the seed drives through +verilator+seed.
# final_before_stop is a listed miss: a commit that is final in the last RX
# clock before RXC stops reaches the core only after RXC returns, not within
# the stated bound, because the handshake runs on RXC.
RX_FIFO_MISSES="final_before_stop"
RX_FIFO_CASES="traffic,xoff,core_reset,link_reset,link_reset_commit,clock_loss,board_reset"

run_rx_fifo() {
  local cases=$RX_FIFO_CASES s
  [ $misses -eq 1 ] && cases=$RX_FIFO_MISSES
  if [ -z "$cases" ]; then
    echo "units rx_fifo: no listed misses"
    return
  fi
  if ! verilate rx_fifo tb_rx_fifo -DOFP_SYNC_MODEL -I"$root/tb/common" \
      "$root/tb/common/tb_random_pkg.sv" \
      "$root/rtl/board/ofp_sync.sv" "$root/rtl/board/ofp_rx_fifo.sv" "$root/tb/units/tb_rx_fifo.sv"; then
    fail "units rx_fifo: build failed, see build/tb/rx_fifo.build.log"
    return
  fi
  for s in $seeds; do
    simulate "units rx_fifo seed $s" 300 "$out/rx_fifo.$s.log" rx_fifo \
      "$out/rx_fifo/rx_fifo" +seed="$s" +verilator+seed+"$s" +only="$cases"
  done
}

# LINE-RATE BOARD TESTBENCH
# The build is build_stress in tb/common/sim.sh, which the rate runs and the board-level replay share.

# Cases that a fix has not reached yet are listed misses, run by --misses only.
STRESS_MISSES=""

run_stress() {
  local tests=${STRESS_CASES:-link_loss stale_commit link_speed rx_wrap pause_headroom reset_each reset_board reset_tx reset_usb sdram_power_up rate_short rate_short_fields rate_short_swap rate_short_tags}
  [ $misses -eq 1 ] && tests=$STRESS_MISSES
  [ $misses -eq 1 ] && [ -z "$tests" ] && no_misses stress
  local seeds=$seed scale=1 t s
  if [ $long -eq 1 ]; then
    seeds=$(seq "$seed" $((seed + 3)))
    scale=4
  fi
  if ! build_stress; then
    fail "stress: build failed, see build/tb/stress.build.log"
    return
  fi
  mkdir -p "$out/stress-runs"
  for t in $tests; do
    for s in $seeds; do
      spawn simulate "stress $t seed $s" 1800 "$out/stress-runs/$t.$s.log" stress \
        "$out/stress/stress" +test=$t +seed="$s" +verilator+seed+"$s" +scale=$scale +out="$out/stress-runs"
    done
  done
  collect
}

# Full-length rate runs and the trace capture, outside CI. The figures go to runs/rates/record.md.
# The runs go side by side, eight of them, each on one core for up to two hours.
run_rates() {
  local t record=$root/runs/rates/record.md
  if ! build_stress; then
    fail "rates: build failed, see build/tb/stress.build.log"
    return
  fi
  mkdir -p "$out/rates" "$root/runs/rates"
  # The rate cases offer 100,000 frames on each of the four ports, the trace capture its own 8,000 frames.
  local scale
  for t in rate64 rate128 rate256 rate64_fields rate64_swap rate64_tags rate256_fields trace; do
    scale=4
    [ $t = trace ] && scale=1
    spawn simulate "rates $t seed $seed" 7200 "$out/rates/$t.log" stress \
      "$out/stress/stress" +test=$t +seed="$seed" +verilator+seed+"$seed" +scale=$scale +out="$out/rates" \
      +limit_us=400000
  done
  collect
  python3 "$root/tb/stress/rates_record.py" "$out/rates" "$(git -C "$root" rev-parse --short HEAD)" >"$record" ||
    fail "rates: record not written"
}

case $check in
  store) run_store ;;
  replay) "$root/tb/replay/run.sh"; exit ;;
  tcam) run_tcam ;;
  exact) run_exact ;;
  top) run_top ;;
  xcheck) run_xcheck ;;
  cover) run_cover ;;
  core) "$root/tb/core/run.sh"; exit ;;
  units) run_units ;;
  stress) run_stress ;;
  rates) run_rates ;;
  *) echo "usage: tb/run.sh top|exact|tcam|core|store|replay|units|xcheck|cover|stress|rates [--long] [--misses] [--seed N]"; exit 2 ;;
esac
finish

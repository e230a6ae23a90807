#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_OUT:-$root/build/docs/model}
limit=${MODEL_TIMEOUT:-300}
threads=${MODEL_THREADS:-4}
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done

# Generate, compile and run one model. An empty expectation means it must
# pass, otherwise it must stop on that error.
check() {
  local name=$1 source=$2 expect=$3
  local base="$out/$name"
  local status=0
  local use_threads=$threads

  # A copy runs on one thread so that the first error found is always the same.
  [ -n "$expect" ] && use_threads=1
  if ! rumur --threads "$use_threads" --deadlock-detection stuck --output "$base.c" "$source"; then
    echo "FAIL $name: rumur could not generate the verifier"
    return 1
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$base" "$base.c" -lpthread; then
    echo "FAIL $name: the verifier did not compile"
    return 1
  fi
  SECONDS=0
  timeout "$limit" "$base" > "$base.log" 2>&1 || status=$?
  local took=$SECONDS
  local states
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$base.log" | tail -1 | xargs || true)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: timed out after $limit s"
    return 1
  fi
  if [ -z "$expect" ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$base.log" && [ -n "$states" ]; then
      echo "PASS $name: $states, ${took} s"
      return 0
    fi
    echo "FAIL $name: exit $status, see $base.log"
    grep -A2 'error trace for' "$base.log" | tail -1 || true
    return 1
  fi
  if [ "$status" -ne 0 ] && grep -q 'error(s) found' "$base.log" && grep -qF "$expect" "$base.log"; then
    echo "PASS $name: caught \"$expect\" ($states, ${took} s)"
    return 0
  fi
  echo "FAIL $name: expected \"$expect\", exit $status, see $base.log"
  return 1
}

# Copy a model with one constant changed, and make sure the change took.
mutant() {
  local source=$1 name=$2 from=$3 to=$4
  local copy="$out/$name.m"
  sed "s/$from/$to/" "$source" > "$copy"
  if cmp -s "$copy" "$source"; then
    echo "FAIL $name: edit did not apply" >&2
    return 1
  fi
  echo "$copy"
}

failed=0
table="$here/table_write.m"
counter="$here/counter_pipeline.m"
crossing="$here/rx_crossing.m"

# MODELS
check table_write "$table" "" || failed=1
check counter_pipeline "$counter" "" || failed=1
check rx_crossing "$crossing" "" || failed=1

# EACH FIX REMOVED MUST BE CAUGHT
while IFS='|' read -r name from to expect; do
  [ -z "$name" ] && continue
  copy=$(mutant "$table" "$name" "$from" "$to") || { failed=1; continue; }
  check "$name" "$copy" "$expect" || failed=1
done <<'EOF'
tw_no_in_place|IN_PLACE          : true|IN_PLACE          : false|live flow missed
tw_no_drain|DRAIN             : true|DRAIN             : false|exact hit took another key's instruction
tw_drain_waits_new|DRAIN_SKIPS_NEW   : true|DRAIN_SKIPS_NEW   : false|drain did not finish in time
tw_early_unmask|MASK_UNTIL_WRITE  : true|MASK_UNTIL_WRITE  : false|RAM-slice TCAM differs from the macro
tw_rule_instr_early|INSTR_AT - SEARCH_AT;|INSTR_AT - SEARCH_AT - 1;|rule hit took another rule's instruction
tw_rule_instr_late|INSTR_AT - SEARCH_AT;|INSTR_AT - SEARCH_AT + 1;|rule hit took another rule's instruction
tw_short_interval|INTERVAL    : 10;|INTERVAL    : 5;|TCAM write while the sweep runs
EOF

while IFS='|' read -r name from to expect; do
  [ -z "$name" ] && continue
  copy=$(mutant "$counter" "$name" "$from" "$to") || { failed=1; continue; }
  check "$name" "$copy" "$expect" || failed=1
done <<'EOF'
cp_no_forward|FORWARD        : true|FORWARD        : false|memories match the reference
cp_read_first|WRITE_FIRST    : true|WRITE_FIRST    : false|memories match the reference
cp_index_only|MATCH_TABLE    : true|MATCH_TABLE    : false|memories match the reference
cp_snap_after_clear|SNAP_BEFORE_CLEAR : true|SNAP_BEFORE_CLEAR : false|snapshot differs from the count
cp_saturated_chain|CHAIN_LEAVES_GAPS : true|CHAIN_LEAVES_GAPS : false|host operation waited too long
cp_tight_wait|GAP_EVERY + 1;|GAP_EVERY;|host operation waited too long
EOF

while IFS='|' read -r name from to expect; do
  [ -z "$name" ] && continue
  copy=$(mutant "$crossing" "$name" "$from" "$to") || { failed=1; continue; }
  check "$name" "$copy" "$expect" || failed=1
done <<'EOF'
rx_no_toggle_wait|WAIT_TOGGLE       : true|WAIT_TOGGLE       : false|core pointer lies on a frame boundary
rx_early_reload|WAIT_ANSWER       : true|WAIT_ANSWER       : false|core pointer lies on a frame boundary
rx_no_undo|UNDO_PENDING      : true|UNDO_PENDING      : false|clock reset kept a stale or pending commit
rx_late_clock_reset|WINDOW_MAX   : COMMIT_DELAY;|WINDOW_MAX   : COMMIT_DELAY + 1;|clock reset kept a stale or pending commit
rx_late_full|FULL_EARLY        : true|FULL_EARLY        : false|RX overwrote a word the core has not released
rx_release_at_pop|RELEASE_AT_COMMIT : true|RELEASE_AT_COMMIT : false|RX overwrote a word the core has not released
rx_no_roll_back|ROLL_BACK_READ    : true|ROLL_BACK_READ    : false|core took a word out of order
rx_short_board_reset|BOARD_HOLD     : 3;|BOARD_HOLD     : 2;|core took a word outside every committed frame
rx_rx_runs_in_clear|BOARD_HOLDS_RX : true|BOARD_HOLDS_RX : false|commit does not cover exactly the frame's words
rx_shown_provisional|SHOW_FINAL        : true|SHOW_FINAL        : false|core pointer covers only final frames
rx_tight_rounds|ROUNDS_MAX   : 6;|ROUNDS_MAX   : 5;|final commit did not reach the core in time
EOF

if [ "$failed" -ne 0 ]; then
  echo "model: FAILED"
  exit 1
fi
echo "model: all passed"

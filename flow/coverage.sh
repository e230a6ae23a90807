#!/usr/bin/env bash
# usage: flow/coverage.sh [BENCH...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/coverage
export TMPDIR=${TMPDIR:-/tmp}
export TB_JOBS=${TB_JOBS:-4}
export OFP_COVERAGE=$out/data

benches=${*:-"tcam exact core top cover store units replay stress"}
core_cases=${CORE_CASES:-"replace drain_cycle in_place rule goto counters first_cycle edits path rule_counters"}

cd "$root"
rm -rf "$out"
mkdir -p "$OFP_COVERAGE"

failed=()
not_run=()
for bench in $benches; do
  echo "== $bench"
  case $bench in
    tcam | exact | top)
      "$root/tb/run.sh" $bench ;;
    core)
      CORE_CASES="$core_cases" "$root/tb/run.sh" core ;;
    replay)
      "$root/tb/replay/run.sh" ;;
    *)
      # Benches that land later run through their own script when tb/run.sh does not know them.
      if grep -q "^  $bench)" "$root/tb/run.sh"; then
        "$root/tb/run.sh" $bench
      elif [ -x "$root/tb/$bench/run.sh" ]; then
        "$root/tb/$bench/run.sh"
      else
        echo "NOT RUN tb/$bench: neither tb/run.sh nor a run.sh of its own runs it"
        not_run+=("$bench")
        true
      fi ;;
  esac > >(tee "$out/$bench.log") 2>&1
  [ $? -ne 0 ] && failed+=("$bench")
done

# MERGE AND REPORT
shopt -s nullglob
data=("$OFP_COVERAGE"/*.dat)
if [ ${#data[@]} -eq 0 ]; then
  echo "FAIL coverage: no coverage data was written"
  exit 1
fi
verilator_coverage --write "$out/merged.dat" "${data[@]}" || exit 1
verilator_coverage --write-info "$out/merged.info" "$out/merged.dat" || exit 1

python3 "$root/flow/coverage_report.py" "$out/merged.info" --root "$root" \
  --exclusions "$root/tb/cover/exclusions.txt" > "$out/report.md"
status=$?
cat "$out/report.md"
echo "data files: ${#data[@]}, report in build/coverage/report.md"

if [ ${#failed[@]} -gt 0 ]; then
  echo "FAIL coverage: testbench failures in ${failed[*]}"
  exit 1
fi
[ ${#not_run[@]} -gt 0 ] && echo "benches not run, so not in the figures: ${not_run[*]}"
[ $status -eq 0 ] && echo "PASS coverage" || echo "FAIL coverage"
exit $status

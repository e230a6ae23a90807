#!/usr/bin/env bash
# usage: flow/unit_stats.sh [BUILD_FOLDER]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(mkdir -p "${1:-$root/build/units}" && cd "${1:-$root/build/units}" && pwd)
cd "$root"

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
core=(rtl/core/ofp_pkg.sv rtl/core/ofp_hash_pkg.sv)
for f in rtl/core/*.sv; do
  case $f in *_pkg.sv) ;; *) core+=("$f") ;; esac
done

# The hierarchy is kept from elaboration on, so every instance is a module of its own in the netlist.
yosys -q -l "$out/yosys.log" \
  -p "read_slang --keep-hierarchy $cells ${core[*]} rtl/ecp5/*.sv rtl/board/*.sv --top ofp_board_top" \
  -p "synth_ecp5 -nowidelut -noflatten -top ofp_board_top -json $out/units.json" \
  -p "tee -q -o $out/stat.json stat -json -top ofp_board_top"

python3 flow/unit_stats.py "$out/units.json" "$out/stat.json" | tee "$out/units.md"

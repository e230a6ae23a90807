#!/usr/bin/env bash
# usage: tb/stress/lossy_store.sh [FIFO_W [CROSS_W]], which exits 0 only when rate_short fails on a trace loss
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
fifo_w=${1:-3}
cross_w=${2:-1}

# COPY WITH THE SMALL STORE
# The record FIFO holds 2^FIFO_W words of 64 bits (four to a record), the crossing 2^CROSS_W records. A FIFO of two
# records loses only in the setup's bursts of register writes, and so does a crossing of four. With two in the
# crossing, packet records are lost at line rate too.
copy=$root/build/lossy-store
rm -rf "$copy"
mkdir -p "$copy"
cp -r "$root/rtl" "$root/tb" "$copy/"
store=$copy/rtl/board/ofp_trace_store.sv
sed -i -e "s/^\(  localparam int FIFO_W  = \)9;/\1$fifo_w;/" -e "s/^\(  localparam int CROSS_W = \)4;/\1$cross_w;/" "$store"
if diff "$root/rtl/board/ofp_trace_store.sv" "$store"; then
  echo "lossy store: FIFO_W and CROSS_W not found in ofp_trace_store.sv"
  exit 2
fi
echo "lossy store at $(git -C "$root" describe --always --dirty): FIFO_W $fifo_w, CROSS_W $cross_w"

# BUILD AND RUN
# TB_SHARED_ROOT is cleared so that the testbench is built in the copy's own build/tb.
(cd "$copy" && STRESS_CASES=rate_short TB_SHARED_ROOT= tb/run.sh stress)
log=$copy/build/tb/stress-runs/rate_short.1.log
if [ ! -s "$log" ]; then
  echo "lossy store: no log $log"
  exit 2
fi
grep -E '^(trace store|trace records stored|trace readout|stored record|read-out record)' "$log"
if grep -q '^PASS stress rate_short' "$log"; then
  echo "lossy store: rate_short passed"
  exit 1
fi
if ! grep -qE '^ERROR .*(TRACE_LOST [1-9]|[1-9][0-9]* gap records|gap records read out and [1-9])' "$log"; then
  grep '^ERROR' "$log" | head -10
  echo "lossy store: rate_short failed without a trace loss error"
  exit 1
fi
grep '^ERROR' "$log" | head -10
echo "lossy store: rate_short failed on the trace loss"

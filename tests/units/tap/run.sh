#!/bin/sh
# TAP and BIST sequencer unit bench: run.sh [OUT] [rtl | seen-cleared]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/tap}
variant=${2:-rtl}
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

sequencer=rtl/bist_sequencer.sv
if [ "$variant" = seen-cleared ]; then
  # The request's last value is cleared by the core reset, so a request still high after a
  # core reset starts the run again. The bench must fail on the restart.
  sh tests/units/one_line_copy.sh rtl/bist_sequencer.sv \
    "s/^    request_seen <= request_synced;$/    request_seen <= request_synced \&\& core_rst_n;/" \
    "$out/bist_sequencer.sv"
  sequencer=$out/bist_sequencer.sv
elif [ "$variant" != rtl ]; then
  echo "unknown variant $variant"
  exit 2
fi
sources="rtl/sync_cell.sv rtl/status_snapshot.sv $sequencer rtl/tap_controller.sv"

if [ "$variant" = rtl ]; then
  verilator --lint-only -Wall --top-module tap_controller $sources
  verilator --lint-only -Wall --top-module bist_sequencer $sources
fi
verilator --binary --timing -j 4 --timescale 1ps/1ps --top-module tap_bench -Mdir "$out/verilator" \
  $sources tests/units/tap/tap_bench.sv >"$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; exit 1; }
status=0
"$out/verilator/Vtap_bench" >"$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
[ "$status" = 0 ]
grep -qx "tap_bench: PASS" "$out/run.log"

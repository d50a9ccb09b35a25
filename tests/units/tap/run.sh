#!/bin/sh
# TAP and BIST sequencer unit bench: run.sh [OUT] [rtl | seen-cleared]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
. "$root/tests/units/bench.sh"
bench_start build/tap "$@"

sequencer=rtl/bist_sequencer.sv
if [ "$variant" = seen-cleared ]; then
  # The request's last value is cleared by the core reset, so a request still high after a
  # core reset starts the run again. The bench must fail on the restart.
  one_line_copy rtl/bist_sequencer.sv \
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
build_bench --top-module tap_bench $sources tests/units/tap/tap_bench.sv
run_bench "tap_bench: PASS" "$out/verilator/Vtap_bench"

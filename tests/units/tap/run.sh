#!/bin/sh
# Lints the TAP and BIST RTL, then builds and runs their unit testbench in Verilator.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/tap/verilator}
rtl="$root/rtl/sync_cell.sv $root/rtl/status_snapshot.sv $root/rtl/bist_sequencer.sv $root/rtl/tap_controller.sv"
mkdir -p "$out"
verilator --lint-only -Wall --top-module tap_controller $rtl
verilator --lint-only -Wall --top-module bist_sequencer $rtl
verilator --binary --timing --timescale 1ps/1ps --top-module tap_bench -Mdir "$out" \
  $rtl "$root/tests/units/tap/tap_bench.sv" >"$out/build.log"
"$out/Vtap_bench"

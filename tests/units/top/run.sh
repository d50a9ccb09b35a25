#!/bin/sh
# Top smoke bench on the whole top RTL: run.sh [OUT] [rtl | mask-seven]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
. "$root/tests/units/bench.sh"
bench_start build/top-smoke "$@"

files=tests/units/top/top_smoke.f
if [ "$variant" = mask-seven ]; then
  # The mask check stops at partition 6, so a mask that leaves partition 7 without an engine is
  # taken. The bench must fail where it expects that mask refused.
  one_line_copy rtl/config_parser.sv \
    "/captured_legal\[k\] = 1'b1;/,/end/ s/for (int p = 0; p < 8; p++) begin/for (int p = 0; p < 7; p++) begin/" \
    "$out/config_parser.sv"
  { echo "$out/config_parser.sv"; cat $files; } > "$out/top_smoke.f"
  files=$out/top_smoke.f
elif [ "$variant" != rtl ]; then
  echo "unknown variant $variant"
  exit 2
fi

build_bench -Wno-fatal -Wno-lint -Wno-style --top-module top_smoke_tb -f "$files"
run_bench "[0-9]* passed, 0 failed" "$out/verilator/Vtop_smoke_tb"

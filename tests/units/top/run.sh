#!/bin/sh
# Top smoke bench on the whole top RTL: run.sh [OUT] [rtl | mask-seven]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/top-smoke}
variant=${2:-rtl}
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

files=tests/units/top/top_smoke.f
if [ "$variant" = mask-seven ]; then
  # The mask check stops at partition 6, so a mask that leaves partition 7 without an engine is
  # taken. The bench must fail where it expects that mask refused.
  sh tests/units/one_line_copy.sh rtl/config_parser.sv \
    "/captured_legal\[k\] = 1'b1;/,/end/ s/for (int p = 0; p < 8; p++) begin/for (int p = 0; p < 7; p++) begin/" \
    "$out/config_parser.sv"
  { echo "$out/config_parser.sv"; cat $files; } > "$out/top_smoke.f"
  files=$out/top_smoke.f
elif [ "$variant" != rtl ]; then
  echo "unknown variant $variant"
  exit 2
fi

verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_smoke_tb -Mdir "$out/verilator" -f "$files" >"$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; exit 1; }
status=0
"$out/verilator/Vtop_smoke_tb" >"$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
[ "$status" = 0 ]
grep -qx "[0-9]* passed, 0 failed" "$out/run.log"

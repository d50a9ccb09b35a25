#!/bin/sh
# Dematcher unit bench on the model's vectors: run.sh [OUT] [rtl | half-limit]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/dematcher}
variant=${2:-rtl}
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"
python3 tests/units/dematcher/make_dematcher_vectors.py "$out/vectors"

files=tests/units/dematcher/dematcher_bench.f
if [ "$variant" = half-limit ]; then
  # The first half's limit taken as exclusive, so legal blocks whose first half holds exactly
  # 14 come out flagged.
  sh tests/units/one_line_copy.sh rtl/shaping_dematcher.sv \
    "s/|| (half_energy_in > FIRST_HALF_LIMIT);$/|| (half_energy_in >= FIRST_HALF_LIMIT);/" \
    "$out/shaping_dematcher.sv"
  sed "s|^rtl/shaping_dematcher.sv$|$out/shaping_dematcher.sv|" $files > "$out/dematcher_bench.f"
  files=$out/dematcher_bench.f
elif [ "$variant" != rtl ]; then
  echo "unknown variant $variant"
  exit 2
fi

# unused SRAM word bits and lane outputs are expected
if [ "$variant" = rtl ]; then
  verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY --top-module shaping_dematcher \
    rtl/dematcher_carry_save.sv rtl/dematcher_table_read.sv rtl/dematcher_quad.sv \
    rtl/dematcher_bounded_quad.sv rtl/dematcher_lane.sv rtl/dematcher_mac.sv rtl/shaping_dematcher.sv
fi
verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module dematcher_bench -Mdir "$out/verilator" -f "$files" >"$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; exit 1; }
status=0
"$out/verilator/Vdematcher_bench" +vectors="$out/vectors" >"$out/run.log" 2>&1 || status=$?
grep "^FAIL" "$out/run.log" | head -n 20 || true
grep -v "^FAIL" "$out/run.log"
[ "$status" = 0 ]
grep -qx "[0-9]* passed, 0 failed" "$out/run.log"
[ "$variant" = rtl ] || exit 0

# the bench itself must fail on a wrong table word and on a wrong cycle parity
for fault in tables=tables_corrupt invert_parity; do
  log=$out/${fault%%=*}.log
  if "$out/verilator/Vdematcher_bench" +vectors="$out/vectors" +$fault >"$log" 2>&1; then
    echo "dematcher bench passed with +$fault"
    exit 1
  fi
  echo "+$fault: $(grep "passed, " "$log"), failed as it must"
done

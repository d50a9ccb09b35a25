#!/bin/sh
# Dematcher unit bench on the model's vectors: run.sh [OUT] [rtl | half-limit]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
. "$root/tests/units/bench.sh"
bench_start build/dematcher "$@"
python3 tests/units/dematcher/make_dematcher_vectors.py "$out/vectors"

files=tests/units/dematcher/dematcher_bench.f
if [ "$variant" = half-limit ]; then
  # The first half's limit taken as exclusive, so legal blocks whose first half holds exactly
  # 14 come out flagged.
  one_line_copy rtl/shaping_dematcher.sv \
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
build_bench -Wno-fatal -Wno-lint -Wno-style --top-module dematcher_bench -f "$files"
run_bench "[0-9]* passed, 0 failed" "$out/verilator/Vdematcher_bench" +vectors="$out/vectors"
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

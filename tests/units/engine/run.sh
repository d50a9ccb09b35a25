#!/bin/sh
# Lints the matcher, then runs the engine testbench in Verilator on the model's vectors, and once
# more with a corrupted table word, which it must fail. The bench also checks that the engine's
# clock gate closes while the engine is disabled and empty, and opens for one table write.
#
#   run.sh [OUT] [gate-open]
#
# gate-open builds the bench on a copy of the engine in OUT whose own clock gate has its test
# enable tied high, the mutant that the sign-off command's top-level draw leaves as a survivor
# (runs/function-checks.rst): the bench must then fail on the gate check.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
. "$root/tests/units/bench.sh"
bench_start build/engine/bench "$@"
python3 tests/units/engine/make_engine_vectors.py "$out/vectors"

files=tests/units/engine/engine_bench.f
if [ "$variant" = gate-open ]; then
  one_line_copy rtl/shaping_engine.sv \
    "/u_engine_gate (/,/);/ s/\.test_en(test_mode)/.test_en(1'b1)/" "$out/shaping_engine.sv"
  sed "s|^rtl/shaping_engine.sv$|$out/shaping_engine.sv|" tests/units/engine/engine_bench.f > "$out/engine_bench.f"
  files=$out/engine_bench.f
elif [ "$variant" != rtl ]; then
  echo "unknown variant $variant"
  exit 2
fi

if [ "$variant" = rtl ]; then
  # The reset watch feeds assertions alone: its start values are meant, and with HISTORY = 0
  # its comparisons are constant.
  verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PROCASSINIT -Wno-UNSIGNED \
    --top-module shaping_matcher \
    rtl/kpalime_pkg.sv rtl/reset_watch.sv rtl/shaping_divider.sv rtl/shaping_divider_pool.sv \
    rtl/shaping_root_search.sv rtl/shaping_level2.sv rtl/shaping_level3.sv rtl/shaping_level4.sv \
    rtl/shaping_level5.sv rtl/shaping_matcher.sv
fi
build_bench -Wno-fatal -Wno-lint -Wno-style --top-module engine_bench -f "$files"
"$out/verilator/Vengine_bench" +vectors="$out/vectors"
[ "$variant" = rtl ] || exit 0

python3 tests/units/engine/make_engine_vectors.py "$out/corrupted" --corrupt root
if "$out/verilator/Vengine_bench" +vectors="$out/corrupted" >"$out/corrupted.log" 2>&1; then
  echo "engine bench passed with a corrupted table word"
  exit 1
fi
grep "passed" "$out/corrupted.log"
echo "corrupted table word: failed as it must"

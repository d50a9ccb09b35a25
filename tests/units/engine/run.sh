#!/bin/sh
# Lints the matcher, then runs the engine testbench in Verilator on the model's vectors, and once
# more with a corrupted table word, which it must fail.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/engine/bench}
mkdir -p "$out"
cd "$root"
python3 tests/units/engine/make_engine_vectors.py "$out/vectors"
python3 tests/units/engine/make_engine_vectors.py "$out/corrupted" --corrupt root
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module shaping_matcher \
  rtl/kpalime_pkg.sv rtl/shaping_divider.sv rtl/shaping_divider_pool.sv rtl/shaping_root_search.sv \
  rtl/shaping_level2.sv rtl/shaping_level3.sv rtl/shaping_level4.sv rtl/shaping_level5.sv \
  rtl/shaping_matcher.sv
verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module engine_bench -Mdir "$out/verilator" -f tests/units/engine/engine_bench.f >"$out/build.log"
"$out/verilator/Vengine_bench" +vectors="$out/vectors"
if "$out/verilator/Vengine_bench" +vectors="$out/corrupted" >"$out/corrupted.log" 2>&1; then
  echo "engine bench passed with a corrupted table word"
  exit 1
fi
grep "passed" "$out/corrupted.log"
echo "corrupted table word: failed as it must"

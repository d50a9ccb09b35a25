#!/bin/sh
# Proves that surviving mutants of the partition's and the top's draws change no output, then
# runs each proof once on a bad input, which it must fail.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/mutants
mkdir -p "$out"
cd "$root"
python3 tests/units/mutants/spec_tables.py "$out/spec_tables.svh"
python3 tests/units/mutants/spec_tables.py "$out/bad_tables.svh" --bad

# bad dematcher: the bounds are loaded in step 1, before the oct energies they come from
sed 's/^    if (step\[2\]) begin$/    if (step[1]) begin/' rtl/shaping_dematcher.sv > "$out/shaping_dematcher_bad.sv"
if cmp -s rtl/shaping_dematcher.sv "$out/shaping_dematcher_bad.sv"; then
  echo "the bad dematcher is unchanged"
  exit 1
fi

# bad distributor: the slot registers load only on a deal, so a deal valid never falls
sed 's/^                        || deal_valid\[2 \* k\] || deal_valid\[2 \* k + 1\];$/                        ;/' \
  rtl/rx_distributor.sv > "$out/rx_distributor_bad.sv"
if cmp -s rtl/rx_distributor.sv "$out/rx_distributor_bad.sv"; then
  echo "the bad distributor is unchanged"
  exit 1
fi

status=0
for task in level4 level3 dematcher collector distributor; do
  if sby -f -d "$out/$task" tests/units/mutants/mutants.sby "$task" > "$out/$task.log" 2>&1; then
    echo "proved $task"
  else
    echo "FAIL $task ($out/$task.log)"
    status=1
  fi
done
for task in level4_bad level3_bad dematcher_bad collector_bad distributor_bad; do
  if sby -f -d "$out/$task" tests/units/mutants/mutants.sby "$task" > "$out/$task.log" 2>&1; then
    echo "FAIL $task: proved on a bad input ($out/$task.log)"
    status=1
  elif grep -q "Assert failed" "$out/$task.log"; then
    echo "failed $task, as it must"
  else
    echo "FAIL $task: no counterexample ($out/$task.log)"
    status=1
  fi
done
exit $status

# Steps shared by the unit benches' run scripts, which source this file

# run.sh [OUT] [VARIANT]: the output folder made and absolute, the variant, and the repository
# as working folder
bench_start() {
  out=${2:-$root/$1}
  variant=${3:-rtl}
  mkdir -p "$out"
  out=$(cd "$out" && pwd)
  cd "$root"
}

# copy of a source file with one line changed by a sed script
one_line_copy() {
  sed "$2" "$1" > "$3"
  changed=$(diff "$1" "$3" | grep -c '^<' || true)
  if [ "$changed" != 1 ]; then
    echo "the copy of $1 changes $changed lines, not one"
    exit 2
  fi
}

# Verilator build of a bench into OUT/verilator, four compile jobs
build_bench() {
  verilator --binary --timing -j 4 --timescale 1ps/1ps -Mdir "$out/verilator" "$@" >"$out/build.log" 2>&1 \
    || { tail -n 30 "$out/build.log"; exit 1; }
}

# run_bench PASS_LINE COMMAND...: the run's log in OUT/run.log, shown with at most 20 FAIL lines;
# fails unless the command exits 0 and prints PASS_LINE, a regular expression for a whole line
run_bench() {
  pass=$1
  shift
  status=0
  "$@" >"$out/run.log" 2>&1 || status=$?
  grep "^FAIL" "$out/run.log" | head -n 20 || true
  grep -v "^FAIL" "$out/run.log" || true
  [ "$status" = 0 ]
  grep -qx "$pass" "$out/run.log"
}

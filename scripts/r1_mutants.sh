#!/bin/bash
# usage: r1_mutants.sh RTL_FOLDER OUT_FOLDER MUTANT.sed...
# plants each mutant in a copy of the RTL folder and runs the revision 1 tests on it, then the
# locked testbench's runs if those all pass (on every mutant with R1_MUTANTS_BENCH=all); a mutant
# is caught when a run fails or hangs
set -u
source_rtl=${1:?RTL folder required}
out=${2:?output folder required}
shift 2
parallel=${MUTANT_PARALLEL:-2}
bench_all=${R1_MUTANTS_BENCH:-survivors}
export R1_BUILD_JOBS=${R1_BUILD_JOBS:-2}
read -r -a tests <<< "${R1_TESTS:?R1_TESTS names no test}"
read -r -a bench_runs <<< "${BENCH_RUNS:?BENCH_RUNS names no run}"

if [ ! -f "$source_rtl/files.f" ]; then
  echo "error: no $source_rtl/files.f"
  exit 2
fi

# the locked testbench on the mutant copy; prints the failing runs
locked_bench() {
  local dir=$1
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module lrc_updater_tb -Mdir "$dir/bench" \
    -j "$R1_BUILD_JOBS" +define+"$GRADE_DEFINE" -f "$dir/rtl/files.f" tb/models/*.v \
    tb/lrc_updater_tb.sv > "$dir/bench.log" 2>&1 || return 2
  local run log failing=""
  for run in "${bench_runs[@]}"; do
    log=$dir/bench_$(echo "$run" | tr '=,' '_-').log
    timeout 300 "$dir/bench/Vlrc_updater_tb" +$(echo "$run" | sed 's/,/ +/g') +period_ns="$GRADE_PERIOD" > "$log" 2>&1
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
      failing="$failing ${run#test=}"
    fi
  done
  echo "${failing# }"
}

plant_one() {
  local mutant=$1
  local name
  name=$(basename "$mutant" .sed)
  local dir=$out/$name
  local file
  file=$(sed -n 's/^# in //p' "$mutant")
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$source_rtl" "$dir/rtl"
  sed -i "s#^$source_rtl/#$dir/rtl/#" "$dir/rtl/files.f"

  if [ -z "$file" ] || [ ! -f "$dir/rtl/$file" ]; then
    echo "$name error (no '# in FILE' line naming a file of $source_rtl)" > "$dir/result"
    return
  fi
  sed -i -f "$mutant" "$dir/rtl/$file"
  if cmp -s "$source_rtl/$file" "$dir/rtl/$file"; then
    echo "$name error (the sed changes nothing)" > "$dir/result"
    return
  fi
  if grep -q "^$source_rtl/" "$dir/rtl/files.f"; then
    echo "$name error (the copy's file list still names $source_rtl)" > "$dir/result"
    return
  fi

  tests/r1/run_tests.sh rtl "$dir/tests" "$dir/rtl/files.f" "${tests[@]}" > "$dir/tests.log" 2>&1
  local code=$?
  if [ $code -eq 2 ]; then
    echo "$name error (does not build)" > "$dir/result"
    return
  fi
  local failing
  failing=$(sed -n 's/^FAIL \([a-z0-9_]*\) .*/\1/p' "$dir/tests.log" | tr '\n' ' ')
  local bench=""
  if [ $code -eq 0 ] || [ "$bench_all" = all ]; then
    bench=$(locked_bench "$dir")
    if [ $? -eq 2 ]; then
      echo "$name error (the locked testbench does not build)" > "$dir/result"
      return
    fi
  fi
  if [ -z "$failing" ] && [ -z "$bench" ]; then
    echo "$name survived" > "$dir/result"
  else
    echo "$name caught by${failing:+ tests ${failing% }}${failing:+${bench:+;}}${bench:+ bench $bench}" > "$dir/result"
  fi
}

# plants one mutant, then removes its simulator builds (about 150 MB each) and keeps the logs and
# the result
plant() {
  local dir
  dir=$out/$(basename "$1" .sed)
  plant_one "$1"
  rm -rf "$dir/tests/verilator" "$dir/bench"
}

mkdir -p "$out"
for mutant in "$@"; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  plant "$mutant" &
done
wait

survived=0
errors=0
for mutant in "$@"; do
  result=$(cat "$out/$(basename "$mutant" .sed)/result" 2>/dev/null || echo "$(basename "$mutant" .sed) error (no result)")
  echo "$result"
  case $result in
    *" survived") survived=$((survived + 1)) ;;
    *" error "*) errors=$((errors + 1)) ;;
  esac
done
echo "$survived of $# mutants survived, $errors could not be judged ($GRADE)"
[ $# -gt 0 ] && [ $survived -eq 0 ] && [ $errors -eq 0 ]

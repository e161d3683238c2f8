#!/bin/bash
# usage: tests/r1/run_tests.sh rtl OUT_FOLDER FILES.f TEST...
#        tests/r1/run_tests.sh netlist OUT_FOLDER NETLIST.v TEST...
# with GRADE_DEFINE and GRADE_PERIOD set, and SIM naming the four-state simulator for a netlist;
# exit 0 when every test passes, 1 when one fails, 2 when the tests cannot run
set -u

mode=${1:?mode rtl or netlist required}
out=${2:?output folder required}
design=${3:?file list or netlist required}
shift 3
tests=("$@")
timeout_seconds=${R1_TIMEOUT:-300}
jobs=${R1_BUILD_JOBS:-4}
bench=tests/r1/lrc_r1_tb.sv

cannot_run() {
  echo "error: $1"
  echo "R1 TESTS FAIL (cannot run)"
  exit 2
}

[ ${#tests[@]} -gt 0 ] || cannot_run "no test named"
[ -n "${GRADE_DEFINE:-}" ] && [ -n "${GRADE_PERIOD:-}" ] || cannot_run "GRADE_DEFINE and GRADE_PERIOD must be set"
[ -f "$design" ] || cannot_run "no file $design"
rm -rf "$out"
mkdir -p "$out"

# build
case $mode in
  rtl)
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module lrc_r1_tb -Mdir "$out/verilator" \
      -j "$jobs" +define+"$GRADE_DEFINE" -f "$design" tb/models/*.v "$bench" \
      > "$out/verilator.log" 2>&1 || { tail -n 30 "$out/verilator.log"; cannot_run "the bench does not build, see $out/verilator.log"; }
    ;;
  netlist)
    [ -n "${SIM:-}" ] || cannot_run "SIM names no simulator"
    python3 tests/r1/gate_setup.py --netlist "$design" --out "$out/gates" > "$out/gate_setup.log" 2>&1 \
      || { cat "$out/gate_setup.log"; cannot_run "no cell library or counter include for $design"; }
    ;;
  *)
    cannot_run "mode $mode is neither rtl nor netlist"
    ;;
esac

# runs
failed=0
for test in "${tests[@]}"; do
  log=$out/$test.log
  start=$(date +%s.%N)
  if [ "$mode" = rtl ]; then
    timeout "$timeout_seconds" "$out/verilator/Vlrc_r1_tb" +test="$test" +period_ns="$GRADE_PERIOD" > "$log" 2>&1
  else
    timeout "$timeout_seconds" $SIM --threads 1 --build-threads "$jobs" --top lrc_r1_tb +define+"$GRADE_DEFINE" \
      +define+R1_GATES +incdir+"$out/gates" "$out/gates/cells.v" -f "$out/gates/models.f" "$design" "$bench" \
      +test="$test" +period_ns="$GRADE_PERIOD" > "$log" 2>&1
  fi
  status=$?
  seconds=$(printf "%.2f" "$(echo "$(date +%s.%N) - $start" | bc)")
  if [ $status -eq 0 ] && grep -qx "R1 PASS $test (.*)" "$log" && ! grep -q "^R1 FAIL" "$log"; then
    echo "PASS $test ($seconds s)"
  else
    [ $status -eq 124 ] && echo "error: $test ran past $timeout_seconds s" >> "$log"
    echo "FAIL $test ($seconds s, exit $status), see $log"
    grep -m 3 '^ERROR' "$log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done

echo "$(( ${#tests[@]} - failed )) passed, $failed failed ($mode, $design)"
[ $failed -eq 0 ]

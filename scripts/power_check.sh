#!/bin/bash
# usage: power_check.sh RTL_FOLDER OUT_FOLDER
# builds the power check around the locked bench and the power-recovery bench on the RTL
# of RTL_FOLDER, runs every run of both, and exits non-zero on any failure
set -u
rtl=$1
out=$2
: "${GRADE_DEFINE:?}" "${GRADE_PERIOD:?}" "${BENCH_RUNS:?}" "${POWER_RUNS:?}"
jobs=${CHECK_JOBS:-4}
timeout=${CHECK_TIMEOUT:-120}

mkdir -p "$out"
sources=$(sed "s|^rtl/|$rtl/|" rtl/files.f)

# checks run at -O0, which builds five times faster and runs five times slower;
# both benches run in well under a minute that way
status=0
for bench in updater power; do
  case $bench in
    updater) top=lrc_updater_tb; files=tb/lrc_updater_tb.sv; runs=$BENCH_RUNS ;;
    power) top=lrc_power_tb; files=tests/lrc_power_tb.sv; runs=$POWER_RUNS ;;
  esac

  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module power_check \
      -Mdir "$out/$bench" -j "$jobs" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      +define+"$GRADE_DEFINE" +define+POWER_BENCH="$top" $sources tb/models/*.v "$files" tests/power_check.sv \
      > "$out/$bench.build.log" 2>&1; then
    tail -n 20 "$out/$bench.build.log"
    echo "BUILD FAIL $bench"
    exit 2
  fi

  for run in $runs; do
    log=$out/$bench-$(echo "$run" | tr '=,' '_-').log
    timeout "$timeout" "$out/$bench/Vpower_check" +$(echo "$run" | sed 's/,/ +/g') +period_ns="$GRADE_PERIOD" > "$log" 2>&1
    code=$?
    verdict=PASS
    if [ $code -eq 124 ]; then
      verdict="FAIL (hung)"
    elif [ $code -ne 0 ] || ! grep -qx "BENCH PASS" "$log" || grep -q -e "BENCH FAIL" -e "Assertion failed" -e "%Error" "$log"; then
      verdict=FAIL
    fi
    echo "bench $bench $run: $verdict"
    [ "$verdict" = PASS ] || status=1
  done
done

python3 scripts/power_check_summary.py "$out"/updater-*.log "$out"/power-*.log || status=1
exit $status

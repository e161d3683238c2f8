#!/bin/bash
# usage: tests/r2/run_cases.sh OUT_FOLDER MODE:DESIGN... -- TEST...
# runs the tests on designs without revision 2; each test must fail, and on ERROR bit 6 or on
# REVISION alone, which are all that revision 2 changes
set -u

out=${1:?output folder required}
shift
designs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  designs+=("$1")
  shift
done
[ "${1:-}" = "--" ] && shift
tests=("$@")
if [ ${#designs[@]} -eq 0 ] || [ ${#tests[@]} -eq 0 ]; then
  echo "error: no design or no test named"
  echo "R2 CASES FAIL (cannot run)"
  exit 2
fi

changed='(ERROR bit 6 reads|register 15 reads)'
missed=0
for entry in "${designs[@]}"; do
  mode=${entry%%:*}
  design=${entry#*:}
  folder=$out/$mode
  summary=$out/$mode.log
  mkdir -p "$out"
  tests/r2/run_tests.sh "$mode" "$folder" "$design" "${tests[@]}" > "$summary" 2>&1
  status=$?
  rm -rf "$folder/verilator"
  if [ $status -eq 2 ]; then
    tail -n 5 "$summary"
    echo "missed: $mode $design, the tests did not run"
    missed=$((missed + 1))
    continue
  fi
  for test in "${tests[@]}"; do
    log=$folder/$test.log
    if [ "$test" = revision ]; then
      reason='register 15 reads'
    else
      reason='ERROR bit 6 reads'
    fi
    others=$(grep '^ERROR' "$log" | grep -Evc "$changed")
    if ! grep -q "^FAIL $test " "$summary"; then
      echo "missed: $test passes on $mode $design, see $log"
      missed=$((missed + 1))
    elif [ "$others" -gt 0 ]; then
      echo "missed: $test on $mode $design fails on something else too ($others errors), see $log"
      missed=$((missed + 1))
    elif grep -q "^ERROR.*$reason" "$log"; then
      echo "caught: $test on $mode $design ($(grep -c "^ERROR.*$reason" "$log") errors on its register)"
    else
      echo "missed: $test on $mode $design, no error on its register, see $log"
      missed=$((missed + 1))
    fi
  done
done

echo "$missed missed on designs without revision 2"
[ $missed -eq 0 ]

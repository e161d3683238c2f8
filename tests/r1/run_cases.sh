#!/bin/bash
# usage: tests/r1/run_cases.sh OUT_FOLDER MODE:DESIGN... -- TEST...
# runs the tests on designs without revision 1; each test must fail on STALLS or REVISION,
# and none on BEATS or ROWS, whose wrapping revision 1 keeps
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
  echo "R1 CASES FAIL (cannot run)"
  exit 2
fi

missed=0
for entry in "${designs[@]}"; do
  mode=${entry%%:*}
  design=${entry#*:}
  folder=$out/$mode
  summary=$out/$mode.log
  mkdir -p "$out"
  tests/r1/run_tests.sh "$mode" "$folder" "$design" "${tests[@]}" > "$summary" 2>&1
  status=$?
  if [ $status -eq 2 ]; then
    tail -n 5 "$summary"
    echo "missed: $mode $design, the tests did not run"
    missed=$((missed + 1))
    continue
  fi
  for test in "${tests[@]}"; do
    log=$folder/$test.log
    if [ "$test" = revision ]; then
      reason='^ERROR.*register 15 reads'
    else
      reason='^ERROR.*(register 06 reads|stall counter registers)'
    fi
    unchanged='^ERROR.*(register 0[45] reads|beat counter|row counter|beats taken|egress beats)'
    if grep -Eq "$unchanged" "$log"; then
      echo "missed: $test on $mode $design fails on BEATS or ROWS, see $log"
      missed=$((missed + 1))
    elif grep -q "^FAIL $test " "$summary" && grep -Eq "$reason" "$log"; then
      echo "caught: $test on $mode $design ($(grep -Ec "$reason" "$log") errors on its register)"
    else
      echo "missed: $test on $mode $design, see $log"
      missed=$((missed + 1))
    fi
  done
done

echo "$missed missed on designs without revision 1"
[ $missed -eq 0 ]

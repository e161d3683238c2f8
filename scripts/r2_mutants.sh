#!/bin/bash
# usage: r2_mutants.sh RTL_FOLDER OUT_FOLDER MUTANT.sed...
# plants each mutant in a copy of the RTL folder and runs the revision 2 tests on it; a mutant is
# caught when one of them fails or hangs
set -u
source_rtl=${1:?RTL folder required}
out=${2:?output folder required}
shift 2
parallel=${MUTANT_PARALLEL:-2}
export R2_BUILD_JOBS=${R2_BUILD_JOBS:-2}
read -r -a tests <<< "${R2_TESTS:?R2_TESTS names no test}"

if [ ! -f "$source_rtl/files.f" ]; then
  echo "error: no $source_rtl/files.f"
  exit 2
fi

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

  tests/r2/run_tests.sh rtl "$dir/tests" "$dir/rtl/files.f" "${tests[@]}" > "$dir/tests.log" 2>&1
  local code=$?
  if [ $code -eq 2 ]; then
    echo "$name error (does not build)" > "$dir/result"
    return
  fi
  local failing
  failing=$(sed -n 's/^FAIL \([a-z0-9_]*\) .*/\1/p' "$dir/tests.log" | tr '\n' ' ')
  if [ $code -eq 0 ] && [ -z "$failing" ]; then
    echo "$name survived" > "$dir/result"
  elif [ -n "$failing" ]; then
    echo "$name caught by tests ${failing% }" > "$dir/result"
  else
    echo "$name error (exit $code with no failing test)" > "$dir/result"
  fi
}

# plants one mutant, then removes its simulator build and keeps the logs and the result
plant() {
  local dir
  dir=$out/$(basename "$1" .sed)
  plant_one "$1"
  rm -rf "$dir/tests/verilator"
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
echo "$survived of $# mutants survived, $errors could not be judged (${GRADE:-})"
[ $# -gt 0 ] && [ $survived -eq 0 ] && [ $errors -eq 0 ]

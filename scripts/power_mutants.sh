#!/bin/bash
# usage: power_mutants.sh OUT_FOLDER MUTANT.sed...
# plants each mutant in a copy of rtl/ and runs the power check's benches on it;
# a mutant is caught when some run fails or hangs, or the power check fails
set -u
out=$1
shift
parallel=${MUTANT_PARALLEL:-2}
export CHECK_JOBS=${CHECK_JOBS:-2}

plant() {
  local mutant=$1
  local name
  name=$(basename "$mutant" .sed)
  local dir=$out/$name
  local file
  file=$(sed -n 's/^# in //p' "$mutant")
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"

  if [ -z "$file" ] || [ ! -f "$dir/rtl/$file" ]; then
    echo "$name error (no '# in FILE' line naming a file of rtl/)" > "$dir/result"
    return
  fi
  sed -i -f "$mutant" "$dir/rtl/$file"
  if diff -rq rtl "$dir/rtl" > /dev/null; then
    echo "$name error (the sed changes nothing)" > "$dir/result"
    return
  fi

  scripts/power_check.sh "$dir/rtl" "$dir/check" > "$dir/check.log" 2>&1
  local code=$?
  local failing
  failing=$(grep -E '^bench .*: FAIL' "$dir/check.log" | sed 's/^bench \([a-z]*\) \([^:]*\):.*/\1:\2/' | tr '\n' ' ')
  if [ $code -eq 2 ]; then
    echo "$name error (does not build)" > "$dir/result"
  elif [ $code -eq 0 ]; then
    echo "$name survived" > "$dir/result"
  else
    local power=""
    local checks
    checks=$(sed -n 's/^failed: \([a-z0-9_]*\):.*/\1/p' "$dir/check.log" | sort -u | tr '\n' ' ')
    grep -qx "POWER CHECK FAIL" "$dir/check.log" && power="power-check (${checks% }) "
    echo "$name caught by ${power}${failing:+runs }${failing}" > "$dir/result"
  fi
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
[ $survived -eq 0 ] && [ $errors -eq 0 ]

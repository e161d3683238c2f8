#!/bin/bash
# usage: SIM="four-state simulator command" scripts/reset_x.sh OUT_DIR [SOURCE ...]
set -u

out_dir=${1:?output folder required}
shift
if [ -z "${SIM:-}" ]; then
  echo "error: SIM names no simulator"
  echo "RESET X FAIL (cannot run)"
  exit 2
fi
if [ $# -eq 0 ]; then
  set -- -f rtl/files.f tb/models/*.v
fi

mkdir -p "$out_dir"
log=$out_dir/reset_x.log
timeout_seconds=${RESET_X_TIMEOUT:-600}

timeout "$timeout_seconds" $SIM "$@" tb/reset_x_tb.sv > "$log" 2>&1
status=$?
grep 'RESET X: at' "$log" | head -n 10
unknown=$(grep -c 'RESET X: at' "$log")
[ "$unknown" -gt 10 ] && echo "... $unknown unknown outputs in all"
grep 'RESET X:' "$log" | grep -v 'RESET X: at'

# a pass needs a clean exit and the bench's own closing line
if [ $status -eq 124 ]; then
  echo "error: the simulation ran past $timeout_seconds s, see $log"
  echo "RESET X FAIL (cannot run)"
  exit 2
fi
if ! grep -q '^RESET X: .* cycles checked' "$log"; then
  echo "error: the simulation ended (exit $status) before its summary, see $log"
  tail -n 20 "$log"
  echo "RESET X FAIL (cannot run)"
  exit 2
fi
if [ $status -ne 0 ] || ! grep -qx 'RESET X PASS' "$log" || grep -q 'RESET X FAIL' "$log"; then
  echo "RESET X FAIL, see $log"
  exit 1
fi
echo "RESET X PASS"

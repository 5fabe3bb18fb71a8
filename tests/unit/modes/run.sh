#!/usr/bin/env bash
# ==========================================================================
# run.sh  scan shift in mid-group and restart of the whole block
# ==========================================================================

# Usage: make unit, which passes the simulator's command line as SIM_BENCH.
# RTL_DIR runs the bench on another copy of the RTL.

set -euo pipefail

sim=${SIM_BENCH:?SIM_BENCH is not set, run make unit}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/modes}
case_folder=$root/tests/cases/short

mapfile -t sources < <(python3 -c 'import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name.split("/")[-1])' "$root/design.json")

mkdir -p "$build"
python3 "$here/gen_vectors.py" "$case_folder" "$build/vectors"

# The run fails on an error of the bench, on a failed assertion of the RTL
# and on an exit status other than 0.
log=$build/run.log
status=0
$sim --top scan_mode_tb "$root"/tb/models/*.sv "${sources[@]/#/$rtl/}" "$here/scan_mode_tb.sv" \
  +vectors="$build/vectors" +shift_first=20 +shift_step=20 +seed=1 > "$log" 2>&1 || status=$?
if [ $status -eq 0 ] && grep -q '^PASS scan_mode_tb' "$log" && ! grep -qE '^(ERROR|FATAL)' "$log"; then
  grep '^PASS' "$log"
  echo "MODES UNIT PASS"
else
  grep -m 5 -E '^(ERROR|FATAL|FAIL)' "$log" || tail -3 "$log"
  echo "MODES UNIT FAIL, see $log"
  exit 1
fi

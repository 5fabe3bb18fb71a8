#!/usr/bin/env bash
# ==========================================================================
# run.sh  dispatcher and selector unit bench
# ==========================================================================

# Usage: make unit, which passes the simulator's command line as SIM_BENCH

set -euo pipefail

sim=${SIM_BENCH:?SIM_BENCH is not set, run make unit}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/ctrl}
lanes_list=${*:-"3 4 5"}

# Vector set and plusargs of each run
runs=(
  "basic +seed=1"
  "basic +seed=2 +timing +stall=2"
  "cap +seed=3 +stall=3"
  "cap +seed=4 +timing"
  "scaled +seed=5"
)

mkdir -p "$build"
for suite in basic cap scaled; do
  python3 "$here/gen_vectors.py" "$suite" "$build/$suite.hex" > "$build/$suite.txt"
done

# The file list names its files from the top of the checkout.
cd "$root"
failed=0
for lanes in $lanes_list; do
  for entry in "${runs[@]}"; do
    read -r suite plusargs <<< "$entry"
    name=lanes${lanes}_$suite$(echo "$plusargs" | tr -d '+ =')
    log=$build/$name.log
    if $sim --top dispatcher_tb -GLANES="$lanes" -f tests/unit/ctrl/dispatcher_tb.f \
         +vectors="$build/$suite.hex" $plusargs > "$log" 2>&1 \
       && grep -q '^PASS' "$log"; then
      echo "lanes $lanes $entry: $(grep '^PASS' "$log")"
    else
      echo "lanes $lanes $entry: FAIL, see $log"
      grep -m 5 'ERROR\|Error\|FAIL' "$log" || tail -3 "$log"
      failed=1
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "CTRL UNIT FAIL"
  exit 1
fi
echo "CTRL UNIT PASS"

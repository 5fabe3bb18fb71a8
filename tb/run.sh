#!/usr/bin/env bash
# ==========================================================================
# run.sh  every run of the top-level testbench
# ==========================================================================

# Usage: tb/run.sh [TEST ...] [+seed=N ...], or make bench, which passes
# the simulator's command line as SIM_BENCH (tools/checks_tools.mk). The
# sign-off command's bench check runs the same bench in its own simulator.

set -euo pipefail
cd "$(dirname "$0")/.."

sim=${SIM_BENCH:?SIM_BENCH is not set, run make bench}

build=build/bench
mkdir -p "$build/logs"

# --------------------------------------------------------------------------
# Sources and runs from design.json
# --------------------------------------------------------------------------

read_design() {
  python3 -c 'import json, sys
design = json.load(open("design.json"))
key = sys.argv[1]
if key == "files":
    for name in design["files"] + design["bench"]["files"]:
        print(name)
elif key == "plusargs":
    for entry in design["bench"]["plusargs"]:
        print(entry)
elif key == "period":
    print(design["clocks"][0]["period_ns"])' "$1"
}

mapfile -t files < <(read_design files)
mapfile -t runs < <(read_design plusargs)
period=$(read_design period)

tests=()
extra=()
for argument in "$@"; do
  case "$argument" in
    +*) extra+=("$argument") ;;
    *)  tests+=("$argument") ;;
  esac
done

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

failed=0
ran=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  read -r -a arguments <<< "$entry"
  name=$(IFS=,; echo "${arguments[*]}" | tr -d '+')
  if [ ${#tests[@]} -gt 0 ]; then
    wanted=0
    for test in "${tests[@]}"; do
      [ "$name" = "test=$test" ] && wanted=1
    done
    [ $wanted -eq 1 ] || continue
  fi

  ran=$((ran + 1))
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  status=0
  # One compile and run a call, every register unknown at the start
  $sim --top trakai_rla_tb tb/models/*.sv "${files[@]}" \
    "${arguments[@]}" "${extra[@]}" "+period_ns=$period" > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # The bench's verdict line, and no error from the bench or the simulator
  last=$(grep -E '^BENCH ' "$log" | tail -1)
  grep '^FIGURE ' "$log" || true
  if [ "$last" = "BENCH PASS" ] && [ $status -eq 0 ] && ! grep -q 'BENCH FAIL' "$log" \
     && ! grep -qiE '^%?error' "$log"; then
    printf '%-20s PASS  %6.2f s\n' "$name" "$seconds"
  else
    printf '%-20s FAIL  %6.2f s  (%s)\n' "$name" "$seconds" "$log"
    grep -m 5 -iE '^%?error' "$log" || tail -3 "$log"
    failed=$((failed + 1))
  fi
done
printf 'all runs: %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"

[ $ran -gt 0 ] || { echo "no run matches: ${tests[*]}"; exit 1; }
[ $failed -eq 0 ] || { echo "$failed runs failed"; exit 1; }

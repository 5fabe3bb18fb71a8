#!/usr/bin/env bash
# ==========================================================================
# run.sh  clock gate checks beside the top-level testbench
# ==========================================================================

# Usage: make gates [GATE_RUNS="workload handover"], which passes the
# simulator's command line as SIM_BENCH. RTL_DIR and GATE_TABLE point the
# run at another copy of the RTL or table, BUILD_DIR at another folder.

set -euo pipefail

sim=${SIM_BENCH:?SIM_BENCH is not set, run make gates}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
table=${GATE_TABLE:-$here/gates.txt}
build=${BUILD_DIR:-$root/build/gates}
runs=${*:-workload handover}

cd "$root"
mkdir -p "$build"

# --------------------------------------------------------------------------
# Monitor and sources
# --------------------------------------------------------------------------

monitor=$build/gate_monitor.sv
if ! python3 "$here/gen_monitor.py" "$table" "$monitor"; then
  echo "GATES FAIL"
  exit 1
fi

mapfile -t files < <(python3 -c 'import json
for name in json.load(open("design.json"))["files"]:
    print(name)')
sources=()
for file in "${files[@]}"; do
  sources+=("$rtl/${file#rtl/}")
done
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

failed=0
for run in $runs; do
  log=$build/$run.log
  start=$SECONDS
  status=0
  $sim --top trakai_rla_tb tb/models/*.sv "${sources[@]}" tb/trakai_rla_tb.sv "$monitor" \
    "+test=$run" "+period_ns=$period" > "$log" 2>&1 || status=$?

  # The bench must pass too, or the workload was not what it should be.
  bench=$(grep -E '^BENCH ' "$log" | tail -1 || true)
  if [ $status -eq 0 ] && [ "$bench" = "BENCH PASS" ] && grep -q '^GATES PASS' "$log" \
     && ! grep -q '^FAIL' "$log"; then
    echo "run $run: pass ($((SECONDS - start)) s)"
  else
    echo "run $run: FAIL ($((SECONDS - start)) s, exit $status, ${bench:-no bench verdict}), see $log"
    grep -iE '^%?error|error:' "$log" | head -5 | sed 's/^/    /' || true
    # A compile error inside the monitor is named by the gate whose lines
    # hold it, usually a path that does not resolve.
    grep -oE 'gate_monitor\.sv:[0-9]+: error: .*' "$log" | while IFS=: read -r _ line message; do
      gate=$(head -n "$line" "$monitor" | grep -E '^  // gate ' | tail -1 | sed 's|^  // gate ||')
      echo "FAIL  ${gate:-monitor}: ${message# error: }"
    done | sort -u
    failed=1
  fi
  sed -n '/^gate /,/^GATES /p' "$log"
  echo
done

if [ $failed -ne 0 ]; then
  echo "GATES FAIL"
  exit 1
fi
echo "GATES PASS"

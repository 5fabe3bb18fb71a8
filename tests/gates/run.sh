#!/usr/bin/env bash
# ==========================================================================
# run.sh  clock gate checks beside the top-level testbench
# ==========================================================================

# Usage: make gates [GATE_RUNS="workload framing"], which passes the
# simulator's command line as SIM_BENCH. RTL_DIR and GATE_TABLE point the
# run at another copy of the RTL or table, BUILD_DIR at another folder.

set -euo pipefail

sim=${SIM_BENCH:?SIM_BENCH is not set, run make gates}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
table=${GATE_TABLE:-$here/gates.txt}
build=${BUILD_DIR:-$root/build/gates}
runs=${*:-workload framing}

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

# A gate that never opens, never must load or is never idle in one run
# fails only if that holds in every run of the list, because a case may
# give it no work (the framing groups have at most five layers). Every
# other failure fails its run.
coverage='never opens outside reset|never must load outside reset|is never idle in the run'
unused=$build/unused.txt
: > "$unused"
count=0
failed=0
for run in $runs; do
  log=$build/$run.log
  start=$SECONDS
  status=0
  count=$((count + 1))
  $sim --top trakai_rla_tb tb/models/*.sv "${sources[@]}" tb/trakai_rla_tb.sv "$monitor" \
    "+test=$run" "+period_ns=$period" > "$log" 2>&1 || status=$?

  # The bench must pass too, or the workload was not what it should be.
  bench=$(grep -E '^BENCH ' "$log" | tail -1 || true)
  violations=$(grep -E '^FAIL' "$log" | grep -vE "$coverage" || true)
  errors=$(grep -iE '^%?error|error:' "$log" | grep -v 'gate checks failed' || true)
  grep -E '^FAIL' "$log" | grep -E "$coverage" | sed 's/^FAIL  //' > "$build/$run.unused" || true
  cat "$build/$run.unused" >> "$unused"
  unchecked=$(wc -l < "$build/$run.unused")
  if [ "$bench" = "BENCH PASS" ] && grep -qE '^GATES (PASS|FAIL)' "$log" && [ -z "$violations" ] \
     && [ -z "$errors" ] && { [ $status -eq 0 ] || grep -q '^GATES FAIL' "$log"; }; then
    echo "run $run: pass ($((SECONDS - start)) s, $unchecked checks left to the other runs)"
  else
    echo "run $run: FAIL ($((SECONDS - start)) s, exit $status, ${bench:-no bench verdict}), see $log"
    grep -iE '^%?error|error:' "$log" | head -5 | sed 's/^/    /' || true
    # A compile error inside the monitor is named by the gate whose lines
    # hold it, usually a path that does not resolve. A run without one must
    # still go on to its table and the next run.
    { grep -oE 'gate_monitor\.sv:[0-9]+: error: .*' "$log" || true; } | while IFS=: read -r _ line message; do
      gate=$(head -n "$line" "$monitor" | grep -E '^  // gate ' | tail -1 | sed 's|^  // gate ||')
      echo "FAIL  ${gate:-monitor}: ${message# error: }"
    done | sort -u
    failed=1
  fi
  sed -n '/^gate /,/^$/p' "$log"
  if [ -n "$violations" ]; then
    echo "$violations"
  fi
  sed 's/^/not in this run  /' "$build/$run.unused"
  echo
done

# Work that no run of the list gave
while read -r runs_without line; do
  if [ "$runs_without" -eq "$count" ]; then
    echo "FAIL  $line, in every run"
    failed=1
  fi
done < <(sort "$unused" | uniq -c)

if [ $failed -ne 0 ]; then
  echo "GATES FAIL"
  exit 1
fi
echo "GATES PASS"

#!/usr/bin/env bash
# ==========================================================================
# ci.sh  every check of a landing, with a count of results
# ==========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0

# Runs one step, keeps its log and counts it.
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/    /'
    fi
}

# Reads the verdict line of a sign-off run; a missing line fails.
verdict() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    local status=$?
    grep -E '^(PASS|FAIL|OPEN|N/A) ' "$log" | sed 's/^/    /'
    grep -E '^SIGNOFF ' "$log" || { echo "no verdict line"; return 1; }
    return $status
}

# --------------------------------------------------------------------------
# Model, bench, coverage, mutants, latency and clock gates
# --------------------------------------------------------------------------

step model python3 tests/test_model.py
step function verdict build/ci/function.signoff \
    signoff run signoff/trakai_rla_1150.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step latency make --no-print-directory latency LATENCY_LANES=3
step gates make --no-print-directory gates

# --------------------------------------------------------------------------
# Flow through global placement, equivalence, constraints
# --------------------------------------------------------------------------

# Both levels lay out one synthesized netlist, so it is built first. The
# derivative's floorplan, its check and its early sign-off run then go
# beside the L's placement, each writing its log and exit status.
step synth make --no-print-directory synth

background() {
    local name=$1
    shift
    "$@" > build/ci/$name.log 2>&1
    echo $? > build/ci/$name.status
}
(
    background rect_floorplan make --no-print-directory LEVEL=trakai_rla_rect floorplan
    background rect_early verdict build/ci/rect_early.signoff \
        signoff run signoff/trakai_rla_rect.toml --early build/trakai_rla_rect/flow/floorplan.def \
        --out build/signoff/ci_rect_early
) &
rect=$!

step flow make ci-flow
step early verdict build/ci/early.signoff \
    signoff run signoff/trakai_rla_1150.toml --early build/flow/place.def --out build/signoff/ci_early

# A step that ran in the background passes on its recorded status alone.
finished() {
    cat build/ci/$1.log
    [ "$(cat build/ci/$1.status 2>/dev/null)" = 0 ]
}
wait $rect
step rect_floorplan_done finished rect_floorplan
step rect_early_done finished rect_early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

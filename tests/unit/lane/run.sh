#!/bin/sh
# ==========================================================================
# run.sh  build and run the lane unit testbench
# ==========================================================================

# run.sh [SUITE SEED [PLUSARGS...]]   with no arguments, the regression set
# make unit passes the simulator's command line as SIM_BENCH.
set -e
sim=${SIM_BENCH:?SIM_BENCH is not set, run make unit}
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/lane
mkdir -p "$build"

sources="$root/rtl/lane.sv $root/rtl/lane_mac.sv $root/rtl/angle_unit.sv \
  $root/rtl/clock_gate.sv $root/tb/models/ICGx1_ASAP7_75t_L.sv"

verilator --lint-only -Wall --top-module lane $sources

run() {
  suite=$1
  seed=$2
  shift 2
  vectors=$build/vectors/${suite}_$seed
  log=$build/${suite}_$seed.log
  python3 "$root/tests/unit/lane/gen_vectors.py" "$suite" "$seed" "$vectors"
  status=0
  $sim --top lane_tb $sources "$root/tests/unit/lane/lane_tb.sv" \
    +vectors="$vectors" +seed="$seed" "$@" > "$log" 2>&1 || status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -q '^PASS lane_tb' "$log"
}

if [ $# -gt 0 ]; then
  run "$@"
  exit 0
fi

run timing 1
run mixed 1
run mixed 2 +lock_wait=6 +stall=4 +idle=3
run mixed 3 +lock_wait=2 +stall=1
run mixed 4 +lock_wait=9 +idle=8
run pairs 1
run pairs 2 +lock_wait=5 +stall=2
run scale 1
run scale 2 +lock_wait=3 +stall=2 +idle=2
run mixed 5 +resets=5 +lock_wait=4 +stall=2

#!/usr/bin/env bash
# ==========================================================================
# run.sh  unit benches of ingest, output and configuration slave
# ==========================================================================

# Usage: tests/unit/top/run.sh [SEEDS], or make unit, which passes the
# simulator's command line as SIM_BENCH

set -euo pipefail

sim=${SIM_BENCH:?SIM_BENCH is not set, run make unit}
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/top
rtl=$root/rtl
work=$root/build/top
seeds=${1:-4}

declare -A sources=(
  [ingest_tb]="$rtl/ingest.sv $rtl/ingest_weight.sv $rtl/reset_pipe.sv $rtl/clock_gate.sv $root/tb/models/ICGx1_ASAP7_75t_L.sv"
  [output_tb]="$rtl/output_unit.sv $rtl/reset_pipe.sv $rtl/clock_gate.sv $root/tb/models/ICGx1_ASAP7_75t_L.sv"
  [csr_tb]="$rtl/csr.sv $rtl/core_status.sv $rtl/reset_pipe.sv"
)

# --------------------------------------------------------------------------
# Vectors
# --------------------------------------------------------------------------

for set in 1 2; do
  python3 "$here/gen_vectors.py" "$work/vectors$set" "$set"
done

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

failed=0
for set in 1 2; do
  for seed in $(seq 1 "$seeds"); do
    for bench in ingest_tb output_tb csr_tb; do
      mkdir -p "$work/$bench"
      log=$work/$bench/run_${set}_${seed}.log
      plusargs=(+vectors="$work/vectors$set" +seed=$((set * 100 + seed)))
      $sim --top "$bench" "$here/$bench.sv" ${sources[$bench]} "${plusargs[@]}" > "$log" 2>&1 || true
      if grep -q "^PASS $bench" "$log"; then
        echo "PASS $bench vectors $set seed $seed"
      else
        echo "FAIL $bench vectors $set seed $seed ($log)"
        failed=1
      fi
    done
  done
done

exit $failed

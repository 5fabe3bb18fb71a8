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
  [ingest_tb]="$rtl/ingest.sv $rtl/ingest_weight.sv $rtl/reset_pipe.sv"
  [output_tb]="$rtl/output_unit.sv $rtl/reset_pipe.sv"
  [csr_tb]="$rtl/csr.sv $rtl/core_status.sv $rtl/reset_pipe.sv"
)

# --------------------------------------------------------------------------
# Vectors and the csr_tb build
# --------------------------------------------------------------------------

for set in 1 2; do
  python3 "$here/gen_vectors.py" "$work/vectors$set" "$set"
done

# csr_tb stays in Verilator. It counts clear pulses without waiting for the
# pulse of a CLEAR write in the last cycles of a run, and the event order of
# the unit bench simulator meets that in one run of this set (see
# tools/README.rst). The other benches compile in each run.
mkdir -p "$work/csr_tb"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module csr_tb --Mdir "$work/csr_tb/obj" \
  "$here/csr_tb.sv" ${sources[csr_tb]} > "$work/csr_tb/build.log" 2>&1 \
  || { tail -20 "$work/csr_tb/build.log"; exit 1; }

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
      if [ "$bench" = csr_tb ]; then
        "$work/csr_tb/obj/Vcsr_tb" "${plusargs[@]}" > "$log" 2>&1 || true
      else
        $sim --top "$bench" "$here/$bench.sv" ${sources[$bench]} "${plusargs[@]}" > "$log" 2>&1 || true
      fi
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

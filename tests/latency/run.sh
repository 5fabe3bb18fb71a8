#!/usr/bin/env bash
# ==========================================================================
# run.sh  build and run the crossbar read latency simulation
# ==========================================================================

# Usage: make latency [LATENCY_LANES="3 4 5"], which passes the simulator's
# command line as SIM_BENCH

set -euo pipefail

sim=${SIM_BENCH:?SIM_BENCH is not set, run make latency}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/xbar/latency}
seeds=${SEEDS:-"1 2 3"}
lanes_list=${*:-"3 4 5"}

sources=(
  "$rtl/xbar.sv"
  "$rtl/bank_port.sv"
  "$rtl/basis_port.sv"
  "$rtl/ram_bank.sv"
  "$rtl/ram_basis.sv"
  "$rtl/clock_gate.sv"
  "$root/tb/models/ICGx1_ASAP7_75t_L.sv"
  "$root/tb/models/fakeram7_128x64.sv"
  "$root/tb/models/fakeram_256x64.sv"
  "$here/latency_tb.sv"
)

failed=0
for lanes in $lanes_list; do
  dir=$build/lanes$lanes
  mkdir -p "$dir"
  for seed in $seeds; do
    log=$dir/seed$seed.log
    if $sim --top latency_tb -GLANES="$lanes" "${sources[@]}" +seed="$seed" > "$log" 2>&1 \
       && grep -q "^LATENCY PASS" "$log"; then
      echo "lanes $lanes seed $seed: pass ($(grep '^words' "$log"))"
    else
      echo "lanes $lanes seed $seed: FAIL, see $log"
      failed=1
    fi
  done
  sed -n '/^Read latency/,/^$/p' "$dir/seed${seeds%% *}.log"
done

if [ "$failed" -ne 0 ]; then
  echo "LATENCY FAIL"
  exit 1
fi
echo "LATENCY PASS"

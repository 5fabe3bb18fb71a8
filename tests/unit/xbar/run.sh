#!/usr/bin/env bash
# ==========================================================================
# run.sh  build and run the crossbar unit testbench
# ==========================================================================

# Usage: make unit, which passes the simulator's command line as SIM_BENCH

set -euo pipefail

sim=${SIM_BENCH:?SIM_BENCH is not set, run make unit}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/xbar/unit}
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
  "$here/xbar_tb.sv"
)

# Each run starts with every register unknown, so any valid bit that
# reset cannot reach shows.
failed=0
for lanes in $lanes_list; do
  dir=$build/lanes$lanes
  mkdir -p "$dir"
  log=$dir/run.log
  if $sim --top xbar_tb -GLANES="$lanes" "${sources[@]}" > "$log" 2>&1 \
     && grep -q "^XBAR UNIT PASS" "$log"; then
    echo "lanes $lanes: pass ($(grep '^words checked' "$log"))"
  else
    echo "lanes $lanes: FAIL, see $log"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "XBAR UNIT FAIL"
  exit 1
fi
echo "XBAR UNIT PASS"

#!/usr/bin/env bash
# Usage: scripts/four_state.sh [RTL_DIR [WORK_DIR]]
set -u

project=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$project/rtl}" && pwd) || { echo "FAIL no RTL folder ${1:-}"; exit 1; }
work=${2:-$project/build/own/four_state}
icg_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

for tool in iverilog vvp; do
  command -v $tool > /dev/null || { echo "FAIL $tool is not installed"; exit 1; }
done
[ -f "$icg_model" ] || { echo "FAIL no clock gate model at $icg_model"; exit 1; }

rm -rf "$work"
mkdir -p "$work"

# COMPILE
if ! iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
    "$project/tb/four_state_tb.sv" "$rtl"/*.sv "$project/sim/fakeram_256x128.sv" "$icg_model" \
    > "$work/compile.log" 2>&1; then
  grep -v sorry "$work/compile.log" | tail -20
  echo "FAIL the RTL did not compile"
  exit 1
fi

# SIMULATE
echo "RTL $rtl"
timeout 1800 vvp -n "$work/four_state.vvp" > "$work/simulation.log" 2>&1
status=$?
grep -E "^(FAIL|note|FOUR-STATE|power-up|core|ring)" "$work/simulation.log"
if [ $status -ne 0 ] || ! grep -q "^FOUR-STATE PASS" "$work/simulation.log"; then
  echo "FAIL four-state check (log in $work/simulation.log)"
  exit 1
fi

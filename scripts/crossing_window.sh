#!/usr/bin/env bash
# Usage: scripts/crossing_window.sh [RTL_DIR [WORK_DIR]]
set -u

project=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$project/rtl}" && pwd) || { echo "FAIL no RTL folder ${1:-}"; exit 1; }
work=${2:-$project/build/own/crossing_window}
bench=$project/tb/crossing_window_tb.sv
ram_model=$project/sim/fakeram_256x128.sv
icg_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
time_limit=300

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || { echo "FAIL $tool is not installed"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "FAIL FLOW_HOME is not set, so there is no clock gate model"; exit 1; }
for file in "$bench" "$ram_model" "$icg_model"; do
  [ -f "$file" ] || { echo "FAIL no file $file"; exit 1; }
done
ls "$rtl"/*.sv > /dev/null 2>&1 || { echo "FAIL no RTL sources in $rtl"; exit 1; }

rm -rf "$work"
mkdir -p "$work"

# COMPILE
if ! iverilog -g2012 -o "$work/crossing_window.vvp" -s crossing_window_tb \
    "$bench" "$rtl"/*.sv "$ram_model" "$icg_model" > "$work/compile.log" 2>&1; then
  grep -v sorry "$work/compile.log" | tail -20
  echo "FAIL the bench did not compile against $rtl"
  exit 1
fi

# SIMULATE
echo "RTL $rtl"
timeout $time_limit vvp -n "$work/crossing_window.vvp" > "$work/simulation.log" 2>&1
status=$?
grep -E "^(FAIL|resets|closed-port|frames|violations|CROSSING-WINDOW)" "$work/simulation.log"
if [ $status -eq 124 ]; then
  echo "FAIL the simulation timed out after $time_limit s (log in $work/simulation.log)"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^CROSSING-WINDOW PASS" "$work/simulation.log" \
    || grep -q "^FAIL" "$work/simulation.log"; then
  echo "FAIL crossing window check, exit status $status (log in $work/simulation.log)"
  exit 1
fi

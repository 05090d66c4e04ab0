#!/bin/sh
# Run the SRAM model test with Icarus, on the project's model or on the one given
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
model=${1:-$root/tb/fakeram_256x128.v}
work=$root/build/sram_model_test
mkdir -p "$work"

echo "compiling $model"
iverilog -g2012 -o "$work/sram_model_test.vvp" "$root/tests/sram_model_test.sv" "$model"

echo "running"
vvp -n "$work/sram_model_test.vvp" | tee "$work/sram_model_test.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sram_model_test.log" || true)
if [ -z "$summary" ]; then
  echo "no summary line: the test did not finish"
  exit 1
fi
failed=$(echo "$summary" | sed 's/.* \([0-9]*\) failed/\1/')
if [ "$failed" -ne 0 ]; then
  exit 1
fi

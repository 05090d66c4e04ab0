#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
names=()

# Record one step's outcome
record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "FAIL $name (exit $status, log in $out/$name.log)"
  fi
}

# Run one step with its log
step() {
  local name=$1
  shift
  echo "Running $name"
  "$@" > "$out/$name.log" 2>&1
  record "$name" $?
}

# Start the function checks beside the flow
# Release 1.1's mutants run in the release run only, since its RTL is frozen; release 2.0's run here.
echo "Starting sign-off lock, design, bench and coverage"
signoff run signoff/roach_ploc.toml --only lock,design,bench,coverage -j 2 \
  --out build/signoff/ci_function > "$out/signoff_function.log" 2>&1 &
function_job=$!

# Apply the release 1.2 patches and start the ECO configuration's function checks
step eco_sources make --no-print-directory eco-sources THREADS="$threads"
echo "Starting sign-off lock, design and bench of the ECO configuration"
signoff run signoff/roach_ploc_eco.toml --only lock,design,bench -j 2 \
  --out build/signoff/ci_eco_function > "$out/signoff_eco_function.log" 2>&1 &
eco_function_job=$!

# Start the 1.25 GHz level's function checks on release 2.0's RTL
echo "Starting sign-off lock, design, bench, coverage and mutants of the 1.25 GHz level"
signoff run signoff/roach_ploc_1g25.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out build/signoff/ci_1g25_function > "$out/signoff_1g25_function.log" 2>&1 &
fast_function_job=$!

# Start the 1.25 GHz level's flow through global placement, with its early sign-off
echo "Starting the 1.25 GHz level's flow through global placement"
make --no-print-directory LEVEL=roach_ploc_1g25 early-global THREADS=4 > "$out/flow_1g25.log" 2>&1 &
fast_flow_job=$!

# Check the model, the cases and the SRAM model
step model_test python3 model/test_model.py
step cases_current python3 tests/cases/generate_cases.py --check
step sram_model_test bash tests/run_sram_model_test.sh
step reset_simulation_rtl bash scripts/reset_sim
step reset_simulation_rtl_1g25 bash scripts/reset_sim -design designs/roach_ploc_1g25.json -out build/ci/reset_sim_1g25
step reset_simulation_fault tclsh tests/reset_sim_faults.tcl build/ci/reset_sim_faults

# Run the release 1.2 status checks on the patched RTL, release 1.1's RTL and the two mutants
step eco_bench bash scripts/eco_bench.sh build/ci/eco_bench

# Run the testbench at both core periods
step bench_periods bash scripts/bench_periods.sh build/ci/bench_periods
step status_fields bash scripts/status_fields_check.sh build/ci/status_fields

# Run release 1.1's flow through placement and its checks
step flow make ci-flow THREADS="$threads"
wait $fast_flow_job
fast_flow_status=$?
tail -n 4 "$out/flow_1g25.log"
if ! tail -n 1 "$out/flow_1g25.log" | grep -q "^SIGNOFF PARTIAL"; then
  fast_flow_status=1
fi
record flow_1g25 $fast_flow_status

# Collect the function checks
wait $function_job
function_status=$?
tail -n 12 "$out/signoff_function.log"
if ! tail -n 1 "$out/signoff_function.log" | grep -q "^SIGNOFF PARTIAL"; then
  function_status=1
fi
record signoff_function $function_status

wait $eco_function_job
eco_function_status=$?
tail -n 6 "$out/signoff_eco_function.log"
if ! tail -n 1 "$out/signoff_eco_function.log" | grep -q "^SIGNOFF PARTIAL"; then
  eco_function_status=1
fi
record signoff_eco_function $eco_function_status

wait $fast_function_job
fast_function_status=$?
tail -n 8 "$out/signoff_1g25_function.log"
if ! tail -n 1 "$out/signoff_1g25_function.log" | grep -q "^SIGNOFF PARTIAL"; then
  fast_function_status=1
fi
record signoff_1g25_function $fast_function_status

tail -n 8 "$out/flow.log"
if [ "$failed" -ne 0 ]; then
  echo "Failed: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

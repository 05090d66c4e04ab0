#!/usr/bin/env bash
# Full sign-off of the routed design
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
# Take the core period of release 1.1 and its ECO
export LEVEL_DESIGN=design.json
build=build/roach_ploc
final=$build/final
out=build/signoff_own
mkdir -p "$out"
passed=0
failed=0
names=()

# Record one check's outcome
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

# Run one check with its log
check() {
  local name=$1
  shift
  echo "Running $name"
  "$@" > "$out/$name.log" 2>&1
  record "$name" $?
}

# Run the sign-off command on every check
echo "Running signoff run signoff/roach_ploc.toml"
signoff run signoff/roach_ploc.toml -j "$threads" ${SIGNOFF_ARGS:-} > "$out/signoff.log" 2>&1
signoff_status=$?
tail -n 60 "$out/signoff.log"
verdict=$(tail -n 1 "$out/signoff.log")
case "$verdict" in
  "SIGNOFF PASS"*) record signoff 0 ;;
  *) record signoff 1 ;;
esac

# Run the project's own checks on the final layout
check floorplan env CHECK_DB=$final/roach_ploc.odb SCAN_CHAINS=10 \
  openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl
check vt_mix env CHECK_DB=$final/roach_ploc.odb VT_REPORT=$out/vt_final.rpt \
  openroad -no_init -exit -threads 4 scripts/vt_report.tcl
check scan_shift bash scripts/scan_shift_sim $final/roach_ploc.v $build/scan_chains.txt $out/scan_shift
check reset_simulation bash scripts/reset_sim -netlist $final/roach_ploc.v -out $out/reset_sim
check views env VIEWS_DIR=$build/views CHECK_DB=$final/roach_ploc.odb \
  openroad -no_init -exit -threads 4 scripts/check_views.tcl
check views_faults make --no-print-directory check-views-faults THREADS="$threads"
check timing make --no-print-directory check-timing THREADS="$threads"
check timing_faults make --no-print-directory check-timing-faults THREADS="$threads"
check scan_enable env CHECK_DB=$final/roach_ploc.odb CHECK_SPEF=$build/views/roach_ploc.spef \
  openroad -no_init -exit -threads 4 scripts/check_scan_enable.tcl
check scan_enable_fault make --no-print-directory check-scan-enable-fault THREADS="$threads"

if [ "$failed" -ne 0 ]; then
  echo "Failed: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Sign-off of the release 1.2 ECO layout
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
# Take the core period of release 1.1 and its ECO
export LEVEL_DESIGN=design.json
release=build/roach_ploc
build=build/roach_ploc_eco
final=$build/final
views=$build/views
out=build/signoff_own_eco
faults=$build/faults
mkdir -p "$out" "$faults"
passed=0
failed=0
names=()
openroad_run="openroad -no_init -exit -threads 4"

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

# Show that a check fails on a broken copy: the first command breaks it, the rest must fail
expect_failure() {
  local log=$1
  shift
  if "$@" > "$log" 2>&1; then
    echo "The check passed a broken copy: $*"
    return 1
  fi
  grep "^FAIL" "$log" | head -n 5
  return 0
}

# Run the sign-off command on the ECO configuration
echo "Running signoff run signoff/roach_ploc_eco.toml"
signoff run signoff/roach_ploc_eco.toml -j "$threads" ${SIGNOFF_ARGS:-} > "$out/signoff.log" 2>&1
tail -n 60 "$out/signoff.log"
verdict=$(tail -n 1 "$out/signoff.log")
case "$verdict" in
  "SIGNOFF PASS"*) record signoff 0 ;;
  *) record signoff 1 ;;
esac

# Run the release 1.2 bench checks on the patched RTL, release 1.1's RTL and the two mutants
check eco_bench bash scripts/eco_bench.sh "$out/eco_bench"

# Run the project's own checks on the ECO layout
check floorplan env CHECK_DB=$final/roach_ploc.odb SCAN_CHAINS=10 $openroad_run scripts/check_floorplan.tcl
check vt_mix env CHECK_DB=$final/roach_ploc.odb VT_REPORT=$out/vt_final.rpt $openroad_run scripts/vt_report.tcl
check scan_shift bash scripts/scan_shift_sim $final/roach_ploc.v $release/scan_chains.txt $out/scan_shift
check reset_simulation bash scripts/reset_sim -netlist $final/roach_ploc.v -out $out/reset_sim
check views env VIEWS_DIR=$views CHECK_DB=$final/roach_ploc.odb $openroad_run scripts/check_views.tcl
check abstract python3 eco/lef_compare.py $release/views/roach_ploc.lef $views/roach_ploc.lef

# Show that the abstract comparison fails on a copy with one supply strap moved by a grid step
abstract_fault() {
  python3 -c '
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r"RECT\s+([\d.]+)", text)
moved = text[:match.start(1)] + f"{float(match.group(1)) + 0.001:.3f}" + text[match.end(1):]
open(sys.argv[2], "w").write(moved)
' $views/roach_ploc.lef $faults/abstract_moved.lef || return 1
  expect_failure "$out/abstract_fault_compare.log" python3 eco/lef_compare.py $release/views/roach_ploc.lef \
    $faults/abstract_moved.lef
}
check abstract_fault abstract_fault

# Show that the views check fails on each broken copy of the ECO views
views_faults() {
  local fault
  for fault in missing_pin obs_in_keepout keepout_covered corridor_covered pin_covered cover_gap large_lef \
      sdc_source slow_fast_model shift_model_arc; do
    echo "Fault $fault"
    FAULT=$fault VIEWS_DIR=$views FAULT_VIEWS=$faults/views_$fault tclsh tests/views_faults.tcl || return 1
    expect_failure "$out/check_views_$fault.log" env VIEWS_DIR=$faults/views_$fault CHECK_DB=$final/roach_ploc.odb \
      $openroad_run scripts/check_views.tcl || return 1
  done
}
check views_faults views_faults

# Time each mode on the ECO layout's extracted wires
timing() {
  local mode
  for mode in func shift; do
    CHECK_MODE=$mode CHECK_DB=$final/roach_ploc.odb CHECK_SPEF=$views/roach_ploc.spef \
      CHECK_REPORT=$out/timing_$mode.rpt $openroad_run scripts/check_timing.tcl || return 1
  done
}
check timing timing

# Show that the timing check fails with the scan hops shortened and with the port held at 1
timing_faults() {
  CHECK_DB=$final/roach_ploc.odb FAULT=short_scan_hop FAULT_DB=$faults/short_scan_hop.odb \
    $openroad_run tests/timing_faults.tcl || return 1
  expect_failure "$out/check_timing_short_scan_hop.log" env CHECK_MODE=shift CHECK_DB=$faults/short_scan_hop.odb \
    CHECK_SPEF=$views/roach_ploc.spef CHECK_REPORT=$faults/timing_short_scan_hop.rpt \
    $openroad_run scripts/check_timing.tcl || return 1
  expect_failure "$out/check_timing_port_case.log" env CHECK_MODE=shift CHECK_FAULT=port_case \
    CHECK_DB=$final/roach_ploc.odb CHECK_SPEF=$views/roach_ploc.spef CHECK_REPORT=$faults/timing_port_case.rpt \
    $openroad_run scripts/check_timing.tcl || return 1
}
check timing_faults timing_faults

check scan_enable env CHECK_DB=$final/roach_ploc.odb CHECK_SPEF=$views/roach_ploc.spef \
  $openroad_run scripts/check_scan_enable.tcl

# Show that the scan enable check fails on a copy with a weak root buffer
scan_enable_fault() {
  CHECK_DB=$final/roach_ploc.odb FAULT_DB=$faults/scan_enable_root.odb $openroad_run tests/scan_enable_faults.tcl \
    || return 1
  expect_failure "$out/check_scan_enable_fault.log" env CHECK_DB=$faults/scan_enable_root.odb \
    CHECK_SPEF=$views/roach_ploc.spef $openroad_run scripts/check_scan_enable.tcl || return 1
  grep -q "^FAIL scan-enable: slew" "$out/check_scan_enable_fault.log"
}
check scan_enable_fault scan_enable_fault

# Report the slack through every changed net, before and after
check changed_paths make --no-print-directory eco-paths THREADS="$threads"

if [ "$failed" -ne 0 ]; then
  echo "Failed: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Full sign-off of the routed design
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
level=${LEVEL:-roach_ploc}

# Take the level's core period from its design description
case $level in
  roach_ploc)
    export LEVEL_DESIGN=design.json
    out=build/signoff_own
    ;;
  roach_ploc_1g25)
    export LEVEL_DESIGN=designs/roach_ploc_1g25.json
    out=build/signoff_own_1g25
    ;;
  *)
    echo "Unknown level $level" >&2
    exit 2
    ;;
esac
build=build/$level
final=$build/final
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
echo "Running signoff run signoff/$level.toml"
signoff run "signoff/$level.toml" -j "$threads" ${SIGNOFF_ARGS:-} > "$out/signoff.log" 2>&1
signoff_status=$?
tail -n 60 "$out/signoff.log"
verdict=$(tail -n 1 "$out/signoff.log")
case "$verdict" in
  "SIGNOFF PASS"*) record signoff 0 ;;
  *) record signoff 1 ;;
esac

# Run the project's own checks on the final layout
check floorplan env CHECK_DB=$final/roach_ploc.odb CHECK_LIMITS=signoff/$level.limits.toml SCAN_CHAINS=10 \
  openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl
check vt_mix env CHECK_DB=$final/roach_ploc.odb VT_REPORT=$out/vt_final.rpt \
  openroad -no_init -exit -threads 4 scripts/vt_report.tcl
check scan_shift bash scripts/scan_shift_sim $final/roach_ploc.v $build/scan_chains.txt $out/scan_shift
check reset_simulation bash scripts/reset_sim -design "$LEVEL_DESIGN" -netlist $final/roach_ploc.v -out $out/reset_sim
check views env VIEWS_DIR=$build/views CHECK_DB=$final/roach_ploc.odb CHECK_LIMITS=signoff/$level.limits.toml \
  openroad -no_init -exit -threads 4 scripts/check_views.tcl
check views_faults make --no-print-directory LEVEL="$level" check-views-faults THREADS="$threads"
check timing make --no-print-directory LEVEL="$level" check-timing THREADS="$threads"
check timing_faults make --no-print-directory LEVEL="$level" check-timing-faults THREADS="$threads"
check scan_enable env CHECK_DB=$final/roach_ploc.odb CHECK_SPEF=$build/views/roach_ploc.spef \
  openroad -no_init -exit -threads 4 scripts/check_scan_enable.tcl
if [ "$level" = roach_ploc_1g25 ]; then
  # Same pins and outline as release 1.2's abstract; obstructions may only grow, by the views stage's covers
  check abstract python3 eco/lef_compare.py --pins-and-outline build/roach_ploc_eco/views/roach_ploc.lef \
    $build/views/roach_ploc.lef
  check abstract_fault bash scripts/abstract_faults.sh build/roach_ploc_eco/views/roach_ploc.lef \
    $build/views/roach_ploc.lef $build/faults/abstract
fi
check scan_enable_fault make --no-print-directory LEVEL="$level" check-scan-enable-fault THREADS="$threads"

if [ "$failed" -ne 0 ]; then
  echo "Failed: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

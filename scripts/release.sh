#!/usr/bin/env bash
# Release run
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
logs=build/release
mkdir -p "$logs"
started=$(date +%s)

# Report a step's outcome with its wall time
status_of() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    echo "PASS $name ($(( $(date +%s) - started )) s into the run)"
  else
    echo "FAIL $name (exit $status, log in $logs)"
  fi
}

# Build release 2.0 beside release 1.1
echo "Building release 2.0 (roach_ploc_1g25) to its views"
( make --no-print-directory LEVEL=roach_ploc_1g25 finish views THREADS="$threads" > "$logs/build_2_0.log" 2>&1
  echo $? > "$logs/build_2_0.status" ) &
fast_build=$!

echo "Building release 1.1 (roach_ploc) to its views"
make --no-print-directory finish views THREADS="$threads" > "$logs/build_1_1.log" 2>&1
release_build=$?
status_of build_1_1 $release_build

# Sign off release 1.1 while release 1.2 is built on its final layout
release_status=1
if [ $release_build -eq 0 ]; then
  echo "Signing off release 1.1"
  ( THREADS=$threads SIGNOFF_ARGS="${SIGNOFF_ARGS:-}" bash scripts/signoff.sh > "$logs/signoff_1_1.log" 2>&1
    echo $? > "$logs/signoff_1_1.status" ) &
  release_signoff=$!

  echo "Building release 1.2 (roach_ploc_eco) to its views"
  make --no-print-directory eco-sources eco-synth eco-views THREADS="$threads" > "$logs/build_1_2.log" 2>&1
  eco_build=$?
  status_of build_1_2 $eco_build
  eco_status=1
  if [ $eco_build -eq 0 ]; then
    echo "Signing off release 1.2"
    THREADS=$threads SIGNOFF_ARGS="${SIGNOFF_ARGS:-}" bash scripts/signoff_eco.sh > "$logs/signoff_1_2.log" 2>&1
    eco_status=$?
  fi
  status_of signoff_1_2 $eco_status
  wait $release_signoff
  release_status=$(cat "$logs/signoff_1_1.status")
  status_of signoff_1_1 "$release_status"
else
  eco_build=1
  eco_status=1
fi

# Sign off release 2.0 against release 1.1's final layout and release 1.2's abstract
wait $fast_build
fast_build_status=$(cat "$logs/build_2_0.status" 2> /dev/null || echo 1)
status_of build_2_0 "$fast_build_status"
fast_status=1
if [ "$fast_build_status" -eq 0 ] && [ $release_build -eq 0 ] && [ $eco_build -eq 0 ]; then
  echo "Signing off release 2.0"
  LEVEL=roach_ploc_1g25 THREADS=$threads SIGNOFF_ARGS="${SIGNOFF_ARGS:-}" bash scripts/signoff.sh \
    > "$logs/signoff_2_0.log" 2>&1
  fast_status=$?
fi
status_of signoff_2_0 $fast_status

# Summarize each level's verdict
for release in 1_1 1_2 2_0; do
  echo "Release ${release/_/.}:"
  tail -n 4 "$logs/signoff_$release.log" 2> /dev/null || echo "  not signed off"
done
echo "Release run took $(( $(date +%s) - started )) s"
[ "$release_status" -eq 0 ] && [ $eco_status -eq 0 ] && [ $fast_status -eq 0 ]

#!/usr/bin/env bash
# Status field update check on release 2.0 and its mutant
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 1 ]; then
  echo "usage: scripts/status_fields_check.sh OUTDIR" >&2
  exit 2
fi
mkdir -p "$1"
out=$(cd "$1" && pwd)
summary=$out/summary.txt
jobs=4
period=0.800
started=$(date +%s)
problems=0

fail() {
  echo "FAIL: $*" >&2
  echo "FAIL: $*" >> "$summary"
  echo "STATUS FIELDS FAIL"
  exit 1
}

# Note a result in the summary and on the console
note() {
  echo "$*"
  echo "$*" >> "$summary"
}

# Check the tools and inputs
: > "$summary"
for tool in verilator python3 patch timeout awk xargs; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in designs/roach_ploc_1g25.json eco/rtl.patch eco/tb.patch scripts/eco_sources.sh scripts/icg_model.v \
            scripts/level_sources.py tests/status_fields/status_fields_check_tb.sv \
            tests/status_fields/final_pass_inverted.patch; do
  [ -s "$root/$file" ] || fail "$file is missing or empty"
done

# Read the sources and runs of the 1.25 GHz level
# Its modules land in rtl/ of each copy and its bench files in tb/, so only the file names are kept.
mapfile -t design < <(python3 - "$root/designs/roach_ploc_1g25.json" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
if design["inc"] or bench["inc"] or bench["top"] != "roach_ploc_tb":
    sys.exit("%s: include folders, or a bench top other than roach_ploc_tb" % sys.argv[1])
files = ["rtl/" + os.path.basename(path) for path in design["files"]]
files += ["tb/" + os.path.basename(path) for path in bench["files"]]
print(" ".join(files))
print(bench.get("timescale", "1ns/1ps"))
for entry in bench["plusargs"]:
    print(entry)
EOF
) || fail "cannot read designs/roach_ploc_1g25.json"
[ "${#design[@]}" -ge 3 ] || fail "cannot read designs/roach_ploc_1g25.json"
sources=${design[0]}
timescale=${design[1]}

# Pick the runs with multi-pass builds, status captures and a core reset in mid-traffic
runs=()
for name in small identical status_sweep core_reset; do
  printf '%s\n' "${design[@]:2}" | grep -qx -- "+test=$name" || fail "the level lists no +test=$name run"
  runs+=("+test=$name")
done

# Make the patched testbench, release 2.0's RTL under it, and the mutant
echo "Making the release 1.2 testbench"
bash "$root/scripts/eco_sources.sh" "$out/release_1_2" > "$out/sources.log" 2>&1 \
  || fail "release 1.2 sources, see $out/sources.log"
echo "Making release 2.0's RTL under the release 1.2 testbench"
rm -rf "$out/release_2_0"
mkdir -p "$out/release_2_0"
cp -R "$root/rtl" "$out/release_1_2/tb" "$out/release_2_0/"
(cd "$root" && python3 scripts/level_sources.py designs/roach_ploc_1g25.json "$out/release_1_2/design.json" \
  "$out/release_2_0/rtl") || fail "release 2.0's sources do not match release 1.2's module set"
echo "Making mutant final_pass_inverted"
rm -rf "$out/final_pass_inverted"
mkdir -p "$out/final_pass_inverted"
cp -R "$out/release_2_0/rtl" "$out/release_2_0/tb" "$out/final_pass_inverted/"
patch -p1 -d "$out/final_pass_inverted" --forward --batch --fuzz=0 --no-backup-if-mismatch --silent \
  < "$root/tests/status_fields/final_pass_inverted.patch" \
  || fail "tests/status_fields/final_pass_inverted.patch does not apply"
variants=(release_2_0 final_pass_inverted)

# Build both variants, the check around the bench
# The C++ is compiled without optimization because the runs take seconds, while an optimized compile of the bench
# takes over a minute.
build_started=$(date +%s)
for variant in "${variants[@]}"; do
  (
    cd "$out/$variant" || exit 1
    rm -rf obj
    # shellcheck disable=SC2086
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --timescale "$timescale" \
      --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module status_fields_check_tb --Mdir obj -o simulation "$root/scripts/icg_model.v" \
      tb/fakeram_256x128.v $sources "$root/tests/status_fields/status_fields_check_tb.sv" > build.log 2>&1
  ) &
  echo "Building $variant (log in $out/$variant/build.log)"
done
wait
for variant in "${variants[@]}"; do
  [ -x "$out/$variant/obj/simulation" ] || fail "$variant did not build, see $out/$variant/build.log"
done
echo "Built ${#variants[@]} variants in $(( $(date +%s) - build_started )) s"

# Run one variant from the project's root, where the bench finds its cases
run_one() {
  local variant=$1 log
  shift
  log=$out/$variant/$(echo "$*" | tr -d '+' | tr ' =' ',-').log
  (cd "$root" && timeout 120 "$out/$variant/obj/simulation" "$@" "+period_ns=$period") > "$log" 2>&1
  echo $? > "$log.rc"
  echo "Ran $variant $*"
}
export -f run_one
export root out period

# Run every pick on both variants
run_list=$out/runs.txt
: > "$run_list"
for plusargs in "${runs[@]}"; do
  for variant in "${variants[@]}"; do
    echo "$variant $plusargs" >> "$run_list"
  done
done
echo "Running $(wc -l < "$run_list") runs at $period ns"
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < "$run_list"

# Read the check's summary line into counts
summary_pattern="^STATUS FIELDS CHECK: ([0-9]+) core cycles, ([0-9]+) last-pass edges, ([0-9]+) updates, "
summary_pattern+="([0-9]+) reset edges, ([0-9]+) failures$"
check_line() {
  grep -E "$summary_pattern" "$1" | tail -n 1
}

# Release 2.0 must pass every run, with updates seen and the check's summary clean
echo "Release 2.0 at $period ns"
for plusargs in "${runs[@]}"; do
  log=$out/release_2_0/$(echo "$plusargs" | tr -d '+' | tr ' =' ',-').log
  line=$(check_line "$log")
  if [ "$(cat "$log.rc" 2> /dev/null)" = 0 ] && ! grep -Eq "BENCH FAIL|^%Error|Assertion failed" "$log" \
     && [ "$(grep "^BENCH" "$log" | tail -n 1)" = "BENCH PASS" ] && [[ "$line" =~ $summary_pattern ]] \
     && [ "${BASH_REMATCH[1]}" -gt 0 ] && [ "${BASH_REMATCH[3]}" -gt 0 ] && [ "${BASH_REMATCH[5]}" = 0 ]; then
    note "PASS  release_2_0 $plusargs: ${line#STATUS FIELDS CHECK: }"
  else
    note "FAIL  release_2_0 $plusargs: expected a pass with updates checked, log in $log"
    note "      ${line:-no check summary}, exit $(cat "$log.rc" 2> /dev/null || echo missing)"
    grep -E "BENCH FAIL|^%Error|Assertion failed" "$log" | head -n 3 | sed 's/^/      /' | tee -a "$summary"
    problems=$((problems + 1))
  fi
done

# The mutant must fail every run at the check, and at the check alone
echo "Mutant final_pass_inverted at $period ns"
for plusargs in "${runs[@]}"; do
  log=$out/final_pass_inverted/$(echo "$plusargs" | tr -d '+' | tr ' =' ',-').log
  line=$(check_line "$log")
  others=$(grep "BENCH FAIL" "$log" | grep -Ev "^BENCH FAIL: status fields check: |^BENCH FAIL: stopping after [0-9]+ failures$|^BENCH FAIL: [0-9]+ failures$")
  first=$(grep -m 1 "^BENCH FAIL: status fields check: " "$log")
  if [ "$(cat "$log.rc" 2> /dev/null)" = 0 ] && [ -n "$first" ] && [ -z "$others" ] \
     && ! grep -Eq "^%Error|Assertion failed|^BENCH PASS" "$log" && [[ "$line" =~ $summary_pattern ]] \
     && [ "${BASH_REMATCH[5]}" -gt 0 ]; then
    note "PASS  final_pass_inverted $plusargs fails at the check: ${line#STATUS FIELDS CHECK: }"
    note "      $first"
  else
    note "FAIL  final_pass_inverted $plusargs: expected a failure at the check alone, log in $log"
    note "      ${line:-no check summary}, exit $(cat "$log.rc" 2> /dev/null || echo missing)"
    grep -E "BENCH FAIL|^%Error|Assertion failed" "$log" | head -n 3 | sed 's/^/      /' | tee -a "$summary"
    problems=$((problems + 1))
  fi
done

note "Wall time $(( $(date +%s) - started )) s, $problems problems"
if [ "$problems" -ne 0 ]; then
  echo "STATUS FIELDS FAIL"
  exit 1
fi
echo "STATUS FIELDS PASS"

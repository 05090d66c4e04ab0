#!/usr/bin/env bash
# Testbench at both core periods
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 1 ]; then
  echo "usage: scripts/bench_periods.sh OUTDIR" >&2
  exit 2
fi
mkdir -p "$1"
out=$(cd "$1" && pwd)
summary=$out/summary.txt
jobs=4
started=$(date +%s)
problems=0

fail() {
  echo "FAIL: $*" >&2
  echo "FAIL: $*" >> "$summary"
  echo "BENCH PERIODS FAIL"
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
for file in eco/design.json eco/rtl.patch eco/tb.patch eco/mutants/drop_build_finished.patch \
            eco/mutants/drop_root_delivered.patch scripts/eco_sources.sh scripts/icg_model.v scripts/build_margins.py \
            scripts/level_sources.py \
            designs/roach_ploc_1g25.json; do
  [ -s "$root/$file" ] || fail "$file is missing or empty"
done

# Read the sources and runs from eco/design.json
mapfile -t design < <(python3 - "$root/eco/design.json" <<'EOF'
import json, sys
prefix = "build/roach_ploc_eco/src/"
design = json.load(open(sys.argv[1]))
bench = design["bench"]
paths = design["files"] + bench["files"]
outside = [path for path in paths if not path.startswith(prefix)]
if outside or design["inc"] or bench["inc"]:
    sys.exit("eco/design.json: sources outside %s or include folders: %s" % (prefix, outside))
print(" ".join(path[len(prefix):] for path in paths))
print(bench["top"])
print(bench.get("timescale", "1ns/1ps"))
for entry in bench["plusargs"]:
    print(entry)
EOF
) || fail "cannot read eco/design.json"
[ "${#design[@]}" -ge 4 ] || fail "cannot read eco/design.json"
export sources=${design[0]}
export bench_top=${design[1]}
export timescale=${design[2]}
runs=("${design[@]:3}")
[ "${#runs[@]}" -gt 0 ] || fail "eco/design.json lists no runs"
for name in status_sweep core_reset; do
  printf '%s\n' "${runs[@]}" | grep -qx -- "+test=$name" || fail "eco/design.json has no +test=$name run"
done
export root out

# Expected arithmetic at each period
declare -A expected=(
  [0.889,status_sweep_slot_cycles]=3983 [0.889,status_sweep_builds]=70 [0.889,handshake_reset_trials]=34
  [0.889,reset_holdoff_cycles]=48
  [0.800,status_sweep_slot_cycles]=3001 [0.800,status_sweep_builds]=77 [0.800,handshake_reset_trials]=38
  [0.800,reset_holdoff_cycles]=54
)

# Rule that each deliberate testbench bug must trip
declare -A fault_rules=(
  [sweep_slot_rounded_up]="status sweep rule"
  [reset_trials_fixed]="handshake reset rule"
  [holdoff_fixed]="hold-off rule"
)

# Make the variants
echo "Making the release 1.2 sources"
bash "$root/scripts/eco_sources.sh" "$out/release_1_2" > "$out/sources.log" 2>&1 \
  || fail "release 1.2 sources, see $out/sources.log"
echo "Making release 1.1's RTL under the release 1.2 testbench"
rm -rf "$out/release_1_1"
mkdir -p "$out/release_1_1"
cp -R "$root/rtl" "$out/release_1_2/tb" "$out/release_1_1/"
echo "Making release 2.0's RTL under the release 1.2 testbench"
rm -rf "$out/release_2_0"
mkdir -p "$out/release_2_0"
cp -R "$root/rtl" "$out/release_1_2/tb" "$out/release_2_0/"
(cd "$root" && python3 scripts/level_sources.py designs/roach_ploc_1g25.json "$out/release_1_2/design.json" \
  "$out/release_2_0/rtl") || fail "release 2.0's sources do not match release 1.2's module set"
for mutant in drop_build_finished drop_root_delivered; do
  echo "Making mutant $mutant"
  rm -rf "${out:?}/$mutant"
  mkdir -p "$out/$mutant"
  cp -R "$out/release_1_2/rtl" "$out/release_1_2/tb" "$out/$mutant/"
  patch -p1 -d "$out/$mutant" --forward --batch --fuzz=0 --no-backup-if-mismatch --silent \
    < "$root/eco/mutants/$mutant.patch" || fail "eco/mutants/$mutant.patch does not apply"
done

# Apply each file of tests/bench_faults to its own copy
faults=()
for patch_file in "$root"/tests/bench_faults/*.patch; do
  [ -e "$patch_file" ] || fail "tests/bench_faults holds no patch"
  name=$(basename "$patch_file" .patch)
  echo "Making variant $name"
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name"
  cp -R "$out/release_1_2/rtl" "$out/release_1_2/tb" "$out/$name/"
  patch -p1 -d "$out/$name" --forward --batch --fuzz=0 --no-backup-if-mismatch --silent < "$patch_file" \
    || fail "tests/bench_faults/$name.patch does not apply"
  if [ "$name" != holdoff_54_cycles ]; then
    head -n 1 "$patch_file" | grep -q "^Deliberate test bug" \
      || fail "$name.patch does not open as a deliberate test bug"
    [ -n "${fault_rules[$name]:-}" ] || fail "no rule is expected of tests/bench_faults/$name.patch"
    faults+=("$name")
  fi
done
for name in "${!fault_rules[@]}" holdoff_54_cycles; do
  [ -s "$root/tests/bench_faults/$name.patch" ] || fail "tests/bench_faults/$name.patch is missing"
done
variants=(release_1_2 release_2_0 release_1_1 drop_build_finished drop_root_delivered holdoff_54_cycles "${faults[@]}")

# Build every variant once, at most four at a time
# The C++ is compiled without optimization, which builds in a third of the time, because the compile takes far
# longer than all the runs together.
build_variant() {
  local variant=$1
  cd "$out/$variant" || exit 1
  rm -rf obj
  # shellcheck disable=SC2086
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 1 --timescale "$timescale" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module "$bench_top" --Mdir obj -o simulation \
    "$root/scripts/icg_model.v" tb/fakeram_256x128.v $sources > build.log 2>&1
  if [ -x obj/simulation ]; then
    echo "Built $variant"
  else
    echo "Could not build $variant, see $out/$variant/build.log"
  fi
}
export -f build_variant
echo "Building ${#variants[@]} variants"
printf '%s\n' "${variants[@]}" | xargs -P "$jobs" -I {} bash -c 'build_variant {}'
for variant in "${variants[@]}"; do
  [ -x "$out/$variant/obj/simulation" ] || fail "$variant did not build, see $out/$variant/build.log"
done
echo "Built ${#variants[@]} variants in $(( $(date +%s) - started )) s"

# Run one variant from the project's root, the period last as sign-off passes it
run_one() {
  local variant=$1 period=$2
  shift 2
  local name log
  name=$(echo "$*" | tr -d '+' | tr ' =' ',-')
  log=$out/$variant/$name.$period.log
  (cd "$root" && timeout 120 "$out/$variant/obj/simulation" "$@" "+period_ns=$period") > "$log" 2>&1
  echo $? > "$log.rc"
  echo "Ran $variant $* at $period ns"
}
export -f run_one

# Queue every run
run_list=$out/runs.txt
: > "$run_list"
for plusargs in "${runs[@]}"; do
  for period in 0.889 0.800; do
    echo "release_1_2 $period $plusargs" >> "$run_list"
    echo "release_2_0 $period $plusargs" >> "$run_list"
  done
  echo "holdoff_54_cycles 0.800 $plusargs" >> "$run_list"
  for fault in "${faults[@]}"; do
    echo "$fault 0.800 $plusargs" >> "$run_list"
  done
done
echo "release_1_1 0.889 +test=core_reset" >> "$run_list"
for variant in release_1_1 drop_build_finished drop_root_delivered; do
  for period in 0.889 0.800; do
    echo "$variant $period +test=status_sweep" >> "$run_list"
  done
done
echo "Running $(wc -l < "$run_list") runs"
runs_started=$(date +%s)
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < "$run_list"
echo "Ran them in $(( $(date +%s) - runs_started )) s"

# Judge one run as sign-off does, with the exit code and Verilator's own errors too
verdict() {
  local log=$1
  local rc
  rc=$(cat "$log.rc" 2> /dev/null || echo missing)
  if [ "$rc" = 0 ] && ! grep -q "BENCH FAIL" "$log" && ! grep -Eq "^%Error|Assertion failed" "$log" \
     && [ "$(grep "^BENCH" "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo PASS
  else
    echo FAIL
  fi
}

log_of() {
  local variant=$1 period=$2 plusargs=$3
  echo "$out/$variant/$(echo "$plusargs" | tr -d '+' | tr ' =' ',-').$period.log"
}

figures_of() {
  grep "^DERIVED " "$1" | awk '{ printf "%s%s=%s", (NR > 1 ? " " : ""), $2, $3 }'
}

# Note a run with its figures and its first failing lines
record() {
  local variant=$1 period=$2 plusargs=$3 outcome=$4
  local log
  log=$(log_of "$variant" "$period" "$plusargs")
  note "$outcome  $variant  $period ns  $plusargs  [$(figures_of "$log")]"
  grep -E "BENCH FAIL|^%Error|Assertion failed" "$log" | head -n 3 | sed 's/^/      /' | tee -a "$summary"
  grep -q "BENCH FAIL" "$log" || [ "$(verdict "$log")" = PASS ] \
    || echo "      exit $(cat "$log.rc"), last lines: $(tail -n 2 "$log" | tr '\n' ' ')" | tee -a "$summary"
}

# Hold a figure to its expected value
check_figure() {
  local log=$1 period=$2 figure=$3
  local value
  value=$(grep -m 1 "^DERIVED $figure " "$log" | awk '{ print $3 }')
  if [ "$value" != "${expected[$period,$figure]}" ]; then
    note "FAIL  $figure at $period ns is ${value:-not printed}, expected ${expected[$period,$figure]}"
    problems=$((problems + 1))
  fi
}

# Release 1.2 at both periods
hold_off_line="^BENCH FAIL: hold-off trial [0-9]+: the capture shows the core reset without the short build raised"
hold_off_line+=" as the 54-cycle hold-off ended"
for period in 0.889 0.800; do
  echo "Release 1.2 at $period ns"
  for plusargs in "${runs[@]}"; do
    log=$(log_of release_1_2 "$period" "$plusargs")
    outcome=$(verdict "$log")
    check_figure "$log" "$period" reset_holdoff_cycles
    [ "$plusargs" = "+test=status_sweep" ] && check_figure "$log" "$period" status_sweep_slot_cycles
    [ "$plusargs" = "+test=status_sweep" ] && check_figure "$log" "$period" status_sweep_builds
    [ "$plusargs" = "+test=core_reset" ] && check_figure "$log" "$period" handshake_reset_trials

    # Release 1.2 holds off 48 cycles where 54 are needed at 800 ps, which the hold-off trials must show alone
    if [ "$period" = 0.800 ] && [ "$plusargs" = "+test=core_reset" ]; then
      others=$(grep "BENCH FAIL" "$log" | grep -Ev "$hold_off_line|^BENCH FAIL: [0-9]+ failures$")
      if [ "$outcome" = FAIL ] && grep -Eq "$hold_off_line" "$log" && [ -z "$others" ] \
         && [ "$(cat "$log.rc")" = 0 ]; then
        record release_1_2 "$period" "$plusargs" "FAIL (expected, 48-cycle hold-off)"
      else
        record release_1_2 "$period" "$plusargs" "FAIL (unexpected: needs the hold-off failure alone)"
        problems=$((problems + 1))
      fi
    elif [ "$outcome" = PASS ]; then
      record release_1_2 "$period" "$plusargs" PASS
    else
      record release_1_2 "$period" "$plusargs" "FAIL (unexpected)"
      problems=$((problems + 1))
    fi
  done
done

# Release 1.1's RTL at 889 ps, in the run that holds the hold-off trials
# The release 1.2 testbench fails release 1.1 in the status sweep and may in other runs, as eco_bench.sh shows.
echo "Release 1.1 at 0.889 ns"
if [ "$(verdict "$(log_of release_1_1 0.889 +test=core_reset)")" = PASS ]; then
  record release_1_1 0.889 +test=core_reset PASS
else
  record release_1_1 0.889 +test=core_reset "FAIL (unexpected)"
  problems=$((problems + 1))
fi

# The status sweep must meet each window at both periods, failing release 1.1 and each mutant in its own
for period in 0.889 0.800; do
  echo "Status sweep on release 1.1 and the mutants at $period ns"
  for variant in release_1_1 drop_build_finished drop_root_delivered; do
    case $variant in
      release_1_1) windows=("window after last pass" "window after root beat") ;;
      drop_build_finished) windows=("window after last pass") ;;
      *) windows=("window after root beat") ;;
    esac
    log=$(log_of "$variant" "$period" +test=status_sweep)
    seen=yes
    for window in "window after last pass" "window after root beat"; do
      if printf '%s\n' "${windows[@]}" | grep -qx "$window"; then
        grep -q "^BENCH FAIL: $window: sweep build" "$log" || seen=no
      elif grep -q "^BENCH FAIL: $window" "$log"; then
        seen=no
      fi
    done
    grep -q "^BENCH FAIL: .*history rule" "$log" && seen=no
    if [ "$(verdict "$log")" = FAIL ] && [ "$seen" = yes ] && [ "$(cat "$log.rc")" = 0 ]; then
      record "$variant" "$period" +test=status_sweep "FAIL (expected, $(IFS=,; echo "${windows[*]}"))"
    else
      record "$variant" "$period" +test=status_sweep "FAIL (unexpected: needs $(IFS=,; echo "${windows[*]}") alone)"
      problems=$((problems + 1))
    fi
  done
done

# Release 2.0's RTL at both periods, which must pass every run, with each run's smallest build margin
for period in 0.889 0.800; do
  echo "Release 2.0 at $period ns"
  logs=()
  for plusargs in "${runs[@]}"; do
    log=$(log_of release_2_0 "$period" "$plusargs")
    logs+=("$log")
    check_figure "$log" "$period" reset_holdoff_cycles
    if [ "$(verdict "$log")" = PASS ]; then
      record release_2_0 "$period" "$plusargs" PASS
    else
      record release_2_0 "$period" "$plusargs" "FAIL (unexpected)"
      problems=$((problems + 1))
    fi
  done
  if ! python3 "$root/scripts/build_margins.py" "${logs[@]}" | tee -a "$summary"; then
    note "FAIL  the build margins of release 2.0 at $period ns could not be read"
    problems=$((problems + 1))
  fi
done

# Release 1.2's RTL with a 54-cycle hold-off at 800 ps, which must pass every run
echo "Release 1.2 with a 54-cycle hold-off at 0.800 ns"
for plusargs in "${runs[@]}"; do
  log=$(log_of holdoff_54_cycles 0.800 "$plusargs")
  if [ "$(verdict "$log")" = PASS ]; then
    record holdoff_54_cycles 0.800 "$plusargs" PASS
  else
    record holdoff_54_cycles 0.800 "$plusargs" "FAIL (unexpected)"
    problems=$((problems + 1))
  fi
done

# Each deliberate bug must stop every run at its rule, before the first core cycle
for fault in "${faults[@]}"; do
  echo "Deliberate bug $fault at 0.800 ns"
  rule=${fault_rules[$fault]}
  stopped=0
  for plusargs in "${runs[@]}"; do
    log=$(log_of "$fault" 0.800 "$plusargs")
    first=$(grep -m 1 "BENCH FAIL" "$log")
    if [ "$(verdict "$log")" = FAIL ] && [[ "$first" == "BENCH FAIL: $rule: "*"(at 0.000 ns, core cycle 0)" ]] \
       && [ "$(cat "$log.rc")" = 0 ]; then
      stopped=$((stopped + 1))
    else
      record "$fault" 0.800 "$plusargs" "FAIL (unexpected: needs the $rule at 0 ns)"
      problems=$((problems + 1))
    fi
  done
  note "FAIL (expected)  $fault  0.800 ns  $stopped of ${#runs[@]} runs stop at the $rule at 0 ns"
  grep -m 1 "BENCH FAIL" "$(log_of "$fault" 0.800 "${runs[0]}")" | sed 's/^/      /' | tee -a "$summary"
done

note "Wall time $(( $(date +%s) - started )) s, $problems problems"
if [ "$problems" -ne 0 ]; then
  echo "BENCH PERIODS FAIL"
  exit 1
fi
echo "BENCH PERIODS PASS"

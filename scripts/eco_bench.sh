#!/usr/bin/env bash
# Release 1.2 testbench runs, on release 1.2 and release 2.0
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/roach_ploc_eco/bench}
jobs=${JOBS:-2}
mkdir -p "$out"
out=$(cd "$out" && pwd)
summary=$out/summary.txt
started=$(date +%s)
problems=0

fail() {
  echo "FAIL: $*" >&2
  exit 1
}

# Note a result in the summary and on the console
note() {
  echo "$*"
  echo "$*" >> "$summary"
}

# Check the tools and inputs
for tool in verilator python3 patch make awk timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in eco/design.json eco/rtl.patch eco/tb.patch eco/mutants/drop_build_finished.patch \
            eco/mutants/drop_root_delivered.patch scripts/icg_model.v scripts/level_sources.py \
            designs/roach_ploc_1g25.json; do
  [ -s "$root/$file" ] || fail "$file is missing or empty"
done
: > "$summary"

# Read the sources and runs from eco/design.json
# The patched copies it names are made here for each variant, so every path must lie under the copy folder.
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
print(design["clocks"][0]["period_ns"])
for entry in bench["plusargs"]:
    print(entry)
EOF
) || fail "cannot read eco/design.json"
sources=${design[0]}
bench_top=${design[1]}
timescale=${design[2]}
period=${design[3]}
runs=("${design[@]:4}")
[ "${#runs[@]}" -gt 0 ] || fail "eco/design.json lists no runs"
[ "$bench_top" = roach_ploc_tb ] || fail "bench top is $bench_top, the status word check wraps roach_ploc_tb"
printf '%s\n' "${runs[@]}" | grep -qx -- "+test=status_sweep" || fail "eco/design.json has no +test=status_sweep run"
printf '%s\n' "${runs[@]}" | grep -qx -- "+test=core_reset" || fail "eco/design.json has no +test=core_reset run"

# Read release 2.0's core period, and hold its runs to release 1.2's
level_period=$(python3 - "$root/designs/roach_ploc_1g25.json" "$root/eco/design.json" <<'EOF'
import json, sys
level = json.load(open(sys.argv[1]))
reference = json.load(open(sys.argv[2]))
if level["bench"]["plusargs"] != reference["bench"]["plusargs"]:
    sys.exit("%s: runs differ from %s" % (sys.argv[1], sys.argv[2]))
print("%.3f" % level["clocks"][0]["period_ns"])
EOF
) || fail "cannot read designs/roach_ploc_1g25.json"
level_periods=("$level_period" "$period")

# Make the variants
# Release 1.1 keeps its frozen RTL under the patched testbench, and each mutant drops one new state term.
echo "Making the release 1.2 sources"
bash "$root/scripts/eco_sources.sh" "$out/release_1_2" || fail "release 1.2 sources"
[ -f "$out/release_1_2/tb/status_word_check_tb.sv" ] || fail "eco/tb.patch adds no tb/status_word_check_tb.sv"
echo "Making the release 1.1 sources"
rm -rf "$out/release_1_1"
mkdir -p "$out/release_1_1"
cp -R "$root/rtl" "$out/release_1_2/tb" "$out/release_1_1/"
for mutant in drop_build_finished drop_root_delivered; do
  echo "Making mutant $mutant"
  rm -rf "${out:?}/$mutant"
  mkdir -p "$out/$mutant"
  cp -R "$out/release_1_2/rtl" "$out/release_1_2/tb" "$out/$mutant/"
  patch -p1 -d "$out/$mutant" --forward --batch --fuzz=0 --no-backup-if-mismatch --silent \
    < "$root/eco/mutants/$mutant.patch" || fail "eco/mutants/$mutant.patch does not apply"
done

# Copy release 2.0's own modules over rtl/
echo "Making the release 2.0 sources"
rm -rf "$out/release_2_0"
mkdir -p "$out/release_2_0"
cp -R "$root/rtl" "$out/release_1_2/tb" "$out/release_2_0/"
(cd "$root" && python3 scripts/level_sources.py designs/roach_ploc_1g25.json "$out/release_1_2/design.json" \
  "$out/release_2_0/rtl") || fail "release 2.0's sources do not match release 1.2's module set"
variants=(release_1_2 release_2_0 release_1_1 drop_build_finished drop_root_delivered)

# Build every variant once, the status word check around the bench
for variant in "${variants[@]}"; do
  (
    cd "$out/$variant" || exit 1
    rm -rf obj
    # shellcheck disable=SC2086
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --timescale "$timescale" \
      --top-module status_word_check_tb --Mdir obj -o simulation "$root/scripts/icg_model.v" \
      tb/fakeram_256x128.v $sources tb/status_word_check_tb.sv > build.log 2>&1
  ) &
  echo "Building $variant (log in $out/$variant/build.log)"
done
wait
for variant in "${variants[@]}"; do
  [ -x "$out/$variant/obj/simulation" ] || fail "$variant did not build, see $out/$variant/build.log"
done
echo "Built ${#variants[@]} variants in $(( $(date +%s) - started )) s"

# Run one variant from the project's root and judge it
# A run passes on a last BENCH line of BENCH PASS with no BENCH FAIL, and with the status word check on it
# also needs the check's summary with cycles checked and no failure.
run() {
  local variant=$1 period=$2 check=$3 plusargs=$4
  local name run_started
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',-')
  run_log=$out/$variant/$name.$period.check-$check.log
  run_started=$EPOCHREALTIME
  # shellcheck disable=SC2086
  (cd "$root" && timeout 300 "$out/$variant/obj/simulation" $plusargs "+status_word_check=$check" \
    "+period_ns=$period") > "$run_log" 2>&1
  run_seconds=$(awk "BEGIN { printf \"%.2f\", $EPOCHREALTIME - $run_started }")
  run_verdict=FAIL
  if ! grep -q "BENCH FAIL" "$run_log" && [ "$(grep "^BENCH" "$run_log" | tail -n 1)" = "BENCH PASS" ]; then
    run_verdict=PASS
    if [ "$check" = on ] && ! grep -Eq "^STATUS WORD CHECK: [1-9][0-9]* core cycles, .* 0 failures$" "$run_log"; then
      run_verdict=FAIL
    fi
  fi
}

# Hold a variant's run to a pass, or to a failure in the named windows or hold-off trials alone
declare -A failure_lines=(
  ["window after last pass"]="BENCH FAIL: .*window after last pass"
  ["window after root beat"]="BENCH FAIL: .*window after root beat"
  ["hold-off trials"]="BENCH FAIL: hold-off trial"
)
expect() {
  local variant=$1 period=$2 check=$3 plusargs=$4 expected=$5
  local verdict log failures_seen lines
  run "$variant" "$period" "$check" "$plusargs"
  verdict=$run_verdict
  log=$run_log
  lines=$(grep "BENCH FAIL" "$log" | head -n 3)
  if [ "$expected" = pass ]; then
    if [ "$verdict" = PASS ]; then
      note "PASS  $variant $plusargs at $period ns, status word check $check ($run_seconds s)"
    else
      note "FAIL  $variant $plusargs at $period ns, status word check $check: expected a pass, log in $log"
      [ -n "$lines" ] && note "$lines"
      problems=$((problems + 1))
    fi
    return
  fi

  # Expect a failure of each kind named, and none of a kind not named
  failures_seen=yes
  for kind in "${!failure_lines[@]}"; do
    if [[ "$expected" == *"$kind"* ]]; then
      grep -q "${failure_lines[$kind]}" "$log" || failures_seen=no
    elif grep -q "${failure_lines[$kind]}" "$log"; then
      failures_seen=no
    fi
  done
  if [ "$verdict" = FAIL ] && [ "$failures_seen" = yes ]; then
    note "PASS  $variant $plusargs at $period ns, status word check $check: fails as expected in the $expected"
  else
    note "FAIL  $variant $plusargs at $period ns, status word check $check: expected a failure in the" \
      "$expected alone, log in $log"
    problems=$((problems + 1))
  fi
  for kind in "${!failure_lines[@]}"; do
    grep "${failure_lines[$kind]}" "$log" | head -n 2 | sed 's/^/      /' | tee -a "$summary"
  done
}

# Show that a sweep met both windows with a status load
sweep_loads() {
  local variant=$1 period=$2
  local loads
  loads=$(grep "^STATUS WORD CHECK:" "$out/$variant/test-status_sweep.$period.check-on.log")
  if [[ "$loads" =~ windows\ ([0-9]+)\ after\ a\ last\ pass\ and\ ([0-9]+)\ after\ a\ root\ beat ]] \
     && [ "${BASH_REMATCH[1]}" -gt 0 ] && [ "${BASH_REMATCH[2]}" -gt 0 ]; then
    note "PASS  the $variant sweep at $period ns loads a status word in both windows: $loads"
  else
    note "FAIL  the $variant sweep at $period ns loads no status word in one of the windows: ${loads:-no summary}"
    problems=$((problems + 1))
  fi
}

# Run the patched bench alone and with the status word check
echo "Release 1.2: ${#runs[@]} runs, bench alone and with the status word check"
bench_started=$EPOCHREALTIME
for plusargs in "${runs[@]}"; do
  expect release_1_2 "$period" off "$plusargs" pass
done
bench_seconds=$(awk "BEGIN { printf \"%.1f\", $EPOCHREALTIME - $bench_started }")
if awk "BEGIN { exit !($bench_seconds < 40) }"; then
  note "PASS  release 1.2 bench alone: ${#runs[@]} runs in $bench_seconds s (at most 40)"
else
  note "FAIL  release 1.2 bench alone: ${#runs[@]} runs in $bench_seconds s, over 40"
  problems=$((problems + 1))
fi
for plusargs in "${runs[@]}"; do
  expect release_1_2 "$period" on "$plusargs" pass
done
sweep_loads release_1_2 "$period"

# Fail release 1.1 and each mutant in the sweep
echo "Release 1.1 and the mutants: the sweep, which must fail"
expect release_1_1 "$period" off "+test=status_sweep" "window after last pass and window after root beat"
expect release_1_1 "$period" on "+test=status_sweep" "window after last pass and window after root beat"
expect drop_build_finished "$period" off "+test=status_sweep" "window after last pass"
expect drop_build_finished "$period" on "+test=status_sweep" "window after last pass"
expect drop_root_delivered "$period" off "+test=status_sweep" "window after root beat"
expect drop_root_delivered "$period" on "+test=status_sweep" "window after root beat"

# Run release 2.0 with the status word check at both core periods
echo "Release 2.0: ${#runs[@]} runs at ${level_periods[*]} ns with the status word check"
for level_run_period in "${level_periods[@]}"; do
  for plusargs in "${runs[@]}"; do
    expect release_2_0 "$level_run_period" on "$plusargs" pass
  done
  sweep_loads release_2_0 "$level_run_period"
done

# Fail release 1.2's 48-cycle hold-off, release 1.1 and each mutant at release 2.0's period
# These show that the runs at the shorter period still catch a short hold-off and a dropped state term.
echo "Release 1.2, release 1.1 and the mutants at $level_period ns, which must fail"
expect release_1_2 "$level_period" on "+test=core_reset" "hold-off trials"
expect release_1_1 "$level_period" on "+test=status_sweep" "window after last pass and window after root beat"
expect drop_build_finished "$level_period" on "+test=status_sweep" "window after last pass"
expect drop_root_delivered "$level_period" on "+test=status_sweep" "window after root beat"

note "Wall time $(( $(date +%s) - started )) s, $problems problems"
if [ "$problems" -ne 0 ]; then
  echo "ECO BENCH FAIL"
  exit 1
fi
echo "ECO BENCH PASS"

#!/usr/bin/env bash
# Show that the abstract comparison of release 2.0 with release 1.2 (pins and outline, obstructions that only grow)
# fails on three broken copies of release 2.0's abstract: a pin moved by 1 nm, the outline widened by 1 nm, and the
# first obstruction rectangle removed.
# Usage: scripts/abstract_faults.sh RELEASE_1_2.lef RELEASE_2_0.lef FAULT_DIR
set -u
first=$1
second=$2
faults=$3
mkdir -p "$faults"

python3 - "$second" "$faults" <<'PY' || exit 1
import re, sys
text = open(sys.argv[1]).read()
out = sys.argv[2]
pin = re.search(r"^  PIN (?!VDD|VSS)\S+\n.*?RECT\s+([\d.]+)", text, re.M | re.S)
if not pin:
    sys.exit("no signal pin rectangle found")
open(f"{out}/pin_moved.lef", "w").write(
    text[:pin.start(1)] + f"{float(pin.group(1)) + 0.001:.3f}" + text[pin.end(1):])
size = re.search(r"^  SIZE ([\d.]+) BY", text, re.M)
if not size:
    sys.exit("no SIZE line found")
open(f"{out}/outline_wider.lef", "w").write(
    text[:size.start(1)] + f"{float(size.group(1)) + 0.001:.3f}" + text[size.end(1):])
obs = re.search(r"^  OBS\n    LAYER \S+ ;\n(     RECT [^\n]*\n)", text, re.M)
if not obs:
    sys.exit("no obstruction rectangle found")
open(f"{out}/cover_removed.lef", "w").write(text[:obs.start(1)] + text[obs.end(1):])
PY

status=0
for fault in pin_moved outline_wider cover_removed; do
  if python3 eco/lef_compare.py --pins-and-outline "$first" "$faults/$fault.lef" > "$faults/$fault.log" 2>&1; then
    echo "FAIL $fault: the comparison passed a broken copy"
    status=1
  else
    echo "PASS $fault: $(grep -m 1 '^FAIL' "$faults/$fault.log")"
  fi
done
exit $status

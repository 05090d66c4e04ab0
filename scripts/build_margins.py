#!/usr/bin/env python3
"""Print each bench run's smallest margin of a build to its own bound.

usage: build_margins.py LOG [LOG ...]

The testbench prints, for every build, the core cycles from its first leaf beat to its first node beat and the
build's bound (pass clusters + passes x pass overhead + build overhead). The margin is bound - cycles. The random
runs stall the leaf and node streams and allow 8 cycles over the bound; the status sweep holds each build's root
beat until a set release, so its margins measure the hold, not the core. Exits 1 when a log is missing or holds no
build line.
"""
import os
import re
import sys

BUILD = re.compile(r"^\[(\d+)\] (.+): (\d+) passes, first node beat after (\d+) cycles, bound (\d+)$")
ALLOWANCE = {"random": "leaf gaps and node stalls, 8 cycles allowed over the bound",
             "status_sweep": "root beats held to the sweep's release"}


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__.strip().splitlines()[2])
    failed = False
    for log in sys.argv[1:]:
        name = os.path.basename(log)
        if not os.path.isfile(log):
            print("FAIL  %s: missing" % name)
            failed = True
            continue
        builds = []
        for line in open(log, errors="replace"):
            match = BUILD.match(line.strip())
            if match:
                label, passes, cycles, bound = match.group(2), int(match.group(3)), int(match.group(4)), \
                    int(match.group(5))
                builds.append((bound - cycles, label, passes, cycles, bound))
        if not builds:
            print("FAIL  %s: no build line" % name)
            failed = True
            continue
        margin, label, passes, cycles, bound = min(builds)
        test = re.search(r"test[-=,]([a-z_]+)", name)
        note = ALLOWANCE.get(test.group(1) if test else "", "")
        print("margin %5d  %-40s %3d builds; smallest: %s, %d passes, %d of %d cycles%s"
              % (margin, name, len(builds), label, passes, cycles, bound, "  (" + note + ")" if note else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

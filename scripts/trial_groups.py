#!/usr/bin/env python3
"""Roach-PLOC path groups of a placed trial"""

import csv
import re
import sys
from collections import OrderedDict

# Capture registers by unit, from the flat names that synthesis leaves
UNITS = [
    ("distance array", r"^(u_distance_array\.|distance(_cluster)?\[|pass_read_cluster\[)"),
    ("running minimum", r"^(u_running_minimum\.|slot_(cluster|offset|valid|last)\[?)"),
    ("pair detector", r"^(u_pair_detector\.|decision_(lower|upper)\[)"),
    ("compactor", r"^(u_compactor\.|list_write_(word|position)\[|node_write_(word|index)\[)"),
    ("bank ports", r"^(u_list_[ab]_port\.|u_node_port\.|list_[ab]_(read_word|write_data|address)\[|node_(read_word|write_data|address)\[)"),
    ("leaf loader", r"^(u_leaf_loader\.|loader_write_(word|position)\[|load_leaves\[|leaf_tready_reg)"),
    ("node drain", r"^(u_node_drain\.|node_t(data|valid|last)|drain_|node_(low|high)_enable_reg)"),
    ("build controller", r"^(u_build_controller\.|read_position\[|pass_clusters\[|status_|holdoff_count\[|start_reg)"),
    ("ring register", r"^(u_ring_register\.|u_.*synchronizer\.)"),
    ("spare flops", r"^spare_flop_"),
    ("clock gates", r"^(clone_\d+_)?u_\w+_clock_gate\."),
]


def unit_of(pin):
    name = pin.split("/")[0]
    for unit, pattern in UNITS:
        if re.search(pattern, name):
            return unit
    return "other (" + re.sub(r"\[\d+\]", "[]", name) + ")"


# Cause of one path, tried in this order
# A port path is judged against its budget, and an SRAM path rests on the macro's typical-only view. Otherwise a
# path whose wires take 15% of its data delay, or that crosses a net longer than 100 um, is counted as wire; one that
# drives a net of 16 loads or more as fan-out; and the rest as logic depth.
def cause_of(row):
    if row["port"] == "1":
        return "port budget"
    if row["sram"] == "1":
        return "SRAM access, typical view"
    data = float(row["data_ps"])
    if data > 0 and (float(row["wire_ps"]) / data >= 0.15 or float(row["longest_net_um"]) >= 100.0):
        return "wire length"
    if int(row["max_fanout"]) >= 16:
        return "fan-out"
    return "logic depth"


def report(title, rows):
    print()
    if not rows:
        print("%s: none" % title)
        return
    print("%s: %d endpoints, slack %.1f to %.1f ps" % (title, len(rows), float(rows[0]["slack_ps"]),
                                                       float(rows[-1]["slack_ps"])))
    groups = OrderedDict()
    for row in rows:
        key = (unit_of(row["end"]), cause_of(row))
        groups.setdefault(key, []).append(row)
    print("%-18s %-26s %6s %10s %7s %8s  %s" % ("unit", "cause", "paths", "worst ps", "stages", "wire ps", "worst path"))
    for (unit, cause), members in groups.items():
        worst = members[0]
        print("%-18s %-26s %6d %10.1f %7s %8s  %s -> %s" % (unit, cause, len(members), float(worst["slack_ps"]),
                                                          worst["stages"], worst["wire_ps"], worst["start"], worst["end"]))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: trial_groups.py PATHS.tsv COUNT")
    count = int(sys.argv[2])
    with open(sys.argv[1]) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if len(rows) < count:
        sys.exit("%s holds %d paths, fewer than %d" % (sys.argv[1], len(rows), count))

    # Group the worst endpoints, every failing one, and the worst between registers
    report("Worst %d" % count, rows[:count])
    report("Failing", [row for row in rows if float(row["slack_ps"]) < 0])
    internal = [row for row in rows if row["port"] == "0"]
    report("Worst %d between registers" % count, internal[:count])


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Roach-PLOC reference model

import argparse
import collections
import sys

COORD_MASK = 0xFFFF
ID_MASK = 0x3FF
MIN_LEAVES = 2
MAX_LEAVES = 512

Cluster = collections.namedtuple("Cluster", "box id leaf")
BuildResult = collections.namedtuple("BuildResult", "records passes pass_lengths error")


# Box words hold x_lo, y_lo, z_lo, x_hi, y_hi, z_hi from bit 0 up
def unpack_box(word):
    return tuple((word >> (16 * axis)) & COORD_MASK for axis in range(6))


def pack_box(box):
    word = 0
    for axis, coord in enumerate(box):
        word |= (coord & COORD_MASK) << (16 * axis)
    return word


def leaf_beat(box, node_id, ignored=0):
    return ignored << 106 | (node_id & ID_MASK) << 96 | pack_box(box)


def node_record(index, left, right, box):
    word = index << 118
    word |= right.leaf << 117 | right.id << 107
    word |= left.leaf << 106 | left.id << 96
    return word | pack_box(box)


def merge(a, b):
    low = tuple(min(a[axis], b[axis]) for axis in range(3))
    high = tuple(max(a[axis], b[axis]) for axis in range(3, 6))
    return low + high


def distance(a, b):
    box = merge(a, b)
    ex, ey, ez = (max(box[axis + 3] - box[axis], 0) for axis in range(3))
    return ex * ey + ey * ez + ez * ex


def neighbours(clusters, radius):
    count = len(clusters)
    result = []
    for i in range(count):
        window = [j for j in range(max(0, i - radius), min(count, i + radius + 1)) if j != i]
        result.append(min(window, key=lambda j: (distance(clusters[i].box, clusters[j].box), j)))
    return result


def run_pass(clusters, radius, first_index):
    neighbour = neighbours(clusters, radius)
    next_list = []
    records = []
    for i, cluster in enumerate(clusters):
        j = neighbour[i]

        # Keep a cluster without a mutual neighbour
        if neighbour[j] != i:
            next_list.append(cluster)
            continue

        # Merge at the lower member and drop the upper one
        if i < j:
            index = first_index + len(records)
            box = merge(cluster.box, clusters[j].box)
            records.append(node_record(index, cluster, clusters[j], box))
            next_list.append(Cluster(box, index, 0))
    return next_list, records


def run_build(beats, radius):
    if radius < 1:
        raise ValueError("radius must be at least 1")
    if not beats:
        raise ValueError("a build has at least one leaf beat")

    # Reject short and long builds without a pass
    if len(beats) < MIN_LEAVES:
        return BuildResult([], 0, [], "short")
    if len(beats) > MAX_LEAVES:
        return BuildResult([], 0, [], "long")

    clusters = [Cluster(unpack_box(beat), (beat >> 96) & ID_MASK, 1) for beat in beats]
    records = []
    pass_lengths = []
    while len(clusters) > 1:
        pass_lengths.append(len(clusters))
        clusters, new_records = run_pass(clusters, radius, len(records))
        records.extend(new_records)
    return BuildResult(records, len(pass_lengths), pass_lengths, None)


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text.replace("_", ""), 16))
    return words


def main():
    parser = argparse.ArgumentParser(description="Run one build from its leaf beats and print the node records.")
    parser.add_argument("leaves", help="hex file, one 128-bit leaf beat per line, // comments allowed")
    parser.add_argument("--radius", type=int, default=4, help="window radius (default 4)")
    arguments = parser.parse_args()

    beats = read_words(arguments.leaves)
    result = run_build(beats, arguments.radius)
    if result.error:
        print(f"// {result.error} build of {len(beats)} leaves: no pass, no record")
        return 1

    for record in result.records:
        print(f"{record:032x}")
    lengths = " ".join(str(length) for length in result.pass_lengths)
    print(f"// {len(beats)} leaves, {result.passes} passes, list lengths {lengths}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

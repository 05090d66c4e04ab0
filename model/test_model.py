#!/usr/bin/env python3
# Roach-PLOC reference model test

import os
import random
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import roach_ploc_model as model

FULL = 0xFFFF
RADII = (3, 4, 5)


def unit(x, node_id):
    return model.leaf_beat((x, 0, 0, x + 1, 1, 1), node_id)


def decode(word):
    return {
        "index": word >> 118,
        "right_leaf": (word >> 117) & 1,
        "right_id": (word >> 107) & 0x3FF,
        "left_leaf": (word >> 106) & 1,
        "left_id": (word >> 96) & 0x3FF,
        "box": model.unpack_box(word),
    }


def children(record):
    return [(record["left_leaf"], record["left_id"]), (record["right_leaf"], record["right_id"])]


class HandWorked(unittest.TestCase):

    def test_two_leaves(self):
        # A x 0..2 y 0..1 z 0..1, B x 1..4 y 0..2 z 0..1
        # merged 4 x 2 x 1, distance 4*2 + 2*1 + 1*4 = 14
        a = (0, 0, 0, 2, 1, 1)
        b = (1, 0, 0, 4, 2, 1)
        self.assertEqual(model.distance(a, b), 14)

        # record 0: right leaf 9, left leaf 5, box z_hi 1 y_hi 2 x_hi 4
        result = model.run_build([model.leaf_beat(a, 5), model.leaf_beat(b, 9)], 4)
        self.assertEqual(result.records, [0x00204C05_0001_0002_0004_0000_0000_0000])
        self.assertEqual((result.passes, result.pass_lengths, result.error), (1, [2], None))

    def test_three_leaves(self):
        # unit cubes at x 0, 2, 10
        # d(A,B) = 3+1+3 = 7, d(B,C) = 9+1+9 = 19, d(A,C) = 11+1+11 = 23
        # pass 1 merges A,B as record 0, pass 2 merges record 0 with C for 23
        beats = [unit(0, 1), unit(2, 2), unit(10, 3)]
        result = model.run_build(beats, 4)
        first, root = (decode(word) for word in result.records)
        self.assertEqual(children(first), [(1, 1), (1, 2)])
        self.assertEqual(first["box"], (0, 0, 0, 3, 1, 1))
        self.assertEqual(children(root), [(0, 0), (1, 3)])
        self.assertEqual(root["box"], (0, 0, 0, 11, 1, 1))
        self.assertEqual(model.distance(first["box"], (10, 0, 0, 11, 1, 1)), 23)
        self.assertEqual((result.passes, result.pass_lengths), (2, [3, 2]))

    def test_four_leaves(self):
        # unit cubes at x 0, 2, 20, 22
        # d(A,B) = d(C,D) = 7, d(B,C) = 19+1+19 = 39, d(A,D) = 23+1+23 = 47
        # pass 1 writes records 0 (A,B) and 1 (C,D), pass 2 the root 2
        beats = [unit(0, 10), unit(2, 11), unit(20, 12), unit(22, 13)]
        result = model.run_build(beats, 4)
        records = [decode(word) for word in result.records]
        self.assertEqual([record["index"] for record in records], [0, 1, 2])
        self.assertEqual(children(records[0]), [(1, 10), (1, 11)])
        self.assertEqual(children(records[1]), [(1, 12), (1, 13)])
        self.assertEqual(children(records[2]), [(0, 0), (0, 1)])
        self.assertEqual(records[2]["box"], (0, 0, 0, 23, 1, 1))
        self.assertEqual((result.passes, result.pass_lengths), (2, [4, 2]))


class Rules(unittest.TestCase):

    def test_tie_goes_to_lowest_position(self):
        # unit cubes at x 0, 2, 4: d(A,B) = d(B,C) = 7, so B takes A and A,B merge
        beats = [unit(0, 0), unit(2, 1), unit(4, 2)]
        for radius in RADII:
            first = decode(model.run_build(beats, radius).records[0])
            self.assertEqual(children(first), [(1, 0), (1, 1)])

    def test_window_limits_search(self):
        # leaves 0 and 5 coincide, the rest are far apart along the diagonal
        beats = [model.leaf_beat((0, 0, 0, 1, 1, 1), 0)]
        beats += [model.leaf_beat((k * 5000, k * 5000, k * 5000, k * 5000 + 1, k * 5000 + 1, k * 5000 + 1), k) for k in range(1, 5)]
        beats += [model.leaf_beat((0, 0, 0, 1, 1, 1), 5)]
        first = {radius: children(decode(model.run_build(beats, radius).records[0])) for radius in (4, 5)}
        self.assertEqual(first[5], [(1, 0), (1, 5)])
        self.assertNotEqual(first[4], [(1, 0), (1, 5)])

    def test_inverted_boxes(self):
        # x inverted in both (9..3, 8..4), merged x 8..4 clamps to 0
        # y and z 0..2, distance 0*2 + 2*2 + 2*0 = 4
        a = (9, 0, 0, 3, 2, 2)
        b = (8, 0, 0, 4, 2, 2)
        self.assertEqual(model.distance(a, b), 4)

        # fully inverted boxes score 0 and the merged box stays inverted
        c = (30, 30, 30, 20, 20, 20)
        d = (25, 25, 25, 10, 10, 10)
        self.assertEqual(model.distance(c, d), 0)
        root = decode(model.run_build([model.leaf_beat(c, 0), model.leaf_beat(d, 1)], 4).records[0])
        self.assertEqual(root["box"], (25, 25, 25, 20, 20, 20))

    def test_extreme_coordinates(self):
        # opposite corner points merge to 65535 cubed, distance 3 * 65535^2
        low = (0, 0, 0, 0, 0, 0)
        high = (FULL,) * 6
        self.assertEqual(model.distance(low, high), 12884508675)
        self.assertLess(model.distance(low, high), 1 << 34)
        self.assertGreater(model.distance(low, high), 1 << 33)

        # merged record box spans the whole grid
        result = model.run_build([model.leaf_beat(low, 0), model.leaf_beat(high, 1023)], 4)
        root = decode(result.records[0])
        self.assertEqual(root["box"], (0, 0, 0, FULL, FULL, FULL))
        self.assertEqual(children(root), [(1, 0), (1, 1023)])

    def test_identical_boxes(self):
        # equal distances everywhere: only positions 0 and 1 pair in each pass
        count = 9
        beats = [model.leaf_beat((5, 6, 7, 50, 60, 70), 100 + k) for k in range(count)]
        for radius in RADII:
            result = model.run_build(beats, radius)
            self.assertEqual(result.passes, count - 1)
            self.assertEqual(result.pass_lengths, list(range(count, 1, -1)))
            records = [decode(word) for word in result.records]
            self.assertEqual(children(records[0]), [(1, 100), (1, 101)])
            for k in range(1, count - 1):
                self.assertEqual(children(records[k]), [(0, k - 1), (1, 101 + k)])

    def test_ignored_beat_bits(self):
        rng = random.Random(7)
        beats = [model.leaf_beat(random_box(rng, 300), k) for k in range(20)]
        noisy = [beat | rng.getrandbits(22) << 106 for beat in beats]
        self.assertEqual(model.run_build(noisy, 4), model.run_build(beats, 4))


def random_box(rng, span):
    low = [rng.randrange(span) for axis in range(3)]
    return tuple(low) + tuple(min(coord + rng.randrange(span // 4 + 1), FULL) for coord in low)


class Invariants(unittest.TestCase):

    def check_tree(self, beats, result):
        count = len(beats)
        records = [decode(word) for word in result.records]
        self.assertEqual(len(records), count - 1)
        self.assertEqual([record["index"] for record in records], list(range(count - 1)))

        # every pass shrinks the list, and the last one pairs the final two
        lengths = result.pass_lengths
        self.assertEqual(lengths[0], count)
        self.assertEqual(lengths[-1], 2)
        self.assertTrue(all(before > after for before, after in zip(lengths, lengths[1:])))

        # every leaf and every record below the root is a child exactly once, the root never
        seen = [child for record in records for child in children(record)]
        expected = [(1, beat >> 96 & 0x3FF) for beat in beats] + [(0, k) for k in range(count - 2)]
        self.assertEqual(sorted(seen), sorted(expected))

        # children come before their parent and the box is their merge
        boxes = {(1, beat >> 96 & 0x3FF): model.unpack_box(beat) for beat in beats}
        for record in records:
            left, right = children(record)
            for leaf, node_id in (left, right):
                self.assertTrue(leaf or node_id < record["index"])
            self.assertEqual(record["box"], model.merge(boxes[left], boxes[right]))
            boxes[(0, record["index"])] = record["box"]

    def test_random_builds(self):
        rng = random.Random(2024)
        sizes = [2, 3, 4, 5, 16, 17, 100, 255, 256, 257, 512]
        for size in sizes:
            ids = rng.sample(range(1024), size)
            beats = [model.leaf_beat(random_box(rng, rng.choice((8, 1000, FULL))), node_id) for node_id in ids]
            for radius in RADII:
                with self.subTest(size=size, radius=radius):
                    result = model.run_build(beats, radius)
                    self.assertIsNone(result.error)
                    self.check_tree(beats, result)
            print(f"  {size} leaves checked at radius 3, 4, 5", file=sys.stderr)


class Errors(unittest.TestCase):

    def test_short_and_long_builds(self):
        beat = model.leaf_beat((1, 2, 3, 4, 5, 6), 0)
        for count, error in ((1, "short"), (513, "long"), (1030, "long")):
            self.assertEqual(model.run_build([beat] * count, 4), model.BuildResult([], 0, [], error))

    def test_limits_accepted(self):
        beats = [model.leaf_beat((k, 0, 0, k + 1, 1, 1), k) for k in range(512)]
        result = model.run_build(beats, 4)
        self.assertIsNone(result.error)
        self.assertEqual(len(result.records), 511)

    def test_empty_build_refused(self):
        with self.assertRaises(ValueError):
            model.run_build([], 4)


class CommandLine(unittest.TestCase):

    def test_prints_records(self):
        # same build as the two-leaf hand case
        lines = ["// two leaves", "00000005_0001_0001_0002_0000_0000_0000", "00000009_0001_0002_0004_0000_0000_0001"]
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "leaves.hex")
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "roach_ploc_model.py")
            output = subprocess.run([sys.executable, script, path], capture_output=True, text=True, check=True).stdout
        self.assertEqual(output.splitlines()[0], "00204c05000100020004000000000000")


if __name__ == "__main__":
    unittest.main(verbosity=2)

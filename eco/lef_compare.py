#!/usr/bin/env python3
"""Compare two abstract LEFs pin by pin, in any pin order.

With two arguments the abstracts must be the same but for pin order: pins, header, obstructions and end.
With --pins-and-outline, pins, header (outline, class, origin) and end must be the same, and the obstructions may
only grow: any area that the first abstract covers on a layer and the second leaves open fails, and each piece
that the second covers in addition is listed.
"""

import re
import sys

PIN = r"^  PIN (\S+)\n.*?^  END \1\n"
OBS = r"^  OBS\n.*?^  END\n"


def blocks(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(PIN, text, re.M | re.S):
        if match.group(1) in pins:
            sys.exit(f"{path}: pin {match.group(1)} appears twice")
        pins[match.group(1)] = match.group(0)
    rest = re.sub(PIN, "", text, flags=re.M | re.S)
    return pins, rest


def obstructions(path, rest):
    """Split the macro's text without pins into its obstruction block and the rest"""
    found = re.findall(OBS, rest, re.M | re.S)
    if len(found) != 1:
        sys.exit(f"{path}: {len(found)} OBS blocks, expected 1")
    layers = {}
    layer = None
    for line in found[0].splitlines()[1:-1]:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[:1] == ["RECT"] and len(words) == 5 and layer:
            layers[layer].append(tuple(round(float(word) * 1000) for word in words[1:]))
        else:
            sys.exit(f"{path}: unparsed obstruction line: {line.strip()}")
    return layers, re.sub(OBS, "", rest, flags=re.M | re.S)


def region(rects):
    import klayout.db as db
    shapes = db.Region()
    for x1, y1, x2, y2 in rects:
        shapes.insert(db.Box(x1, y1, x2, y2))
    shapes.merge()
    return shapes


def describe(box):
    return f"{box.left / 1000:.3f} {box.bottom / 1000:.3f} {box.right / 1000:.3f} {box.top / 1000:.3f} um"


def main():
    args = sys.argv[1:]
    outline_only = "--pins-and-outline" in args
    args = [arg for arg in args if arg != "--pins-and-outline"]
    if len(args) != 2:
        sys.exit("usage: lef_compare.py [--pins-and-outline] FIRST.lef SECOND.lef")
    first_path, second_path = args
    first_pins, first_rest = blocks(first_path)
    second_pins, second_rest = blocks(second_path)
    problems = []
    notes = []
    for name in sorted(set(first_pins) | set(second_pins)):
        if name not in second_pins:
            problems.append(f"pin {name} is missing from {second_path}")
        elif name not in first_pins:
            problems.append(f"pin {name} is new in {second_path}")
        elif first_pins[name] != second_pins[name]:
            problems.append(f"pin {name} differs")
    if not outline_only:
        if first_rest != second_rest:
            problems.append("the macro's header, obstructions or end differ")
    else:
        first_layers, first_frame = obstructions(first_path, first_rest)
        second_layers, second_frame = obstructions(second_path, second_rest)
        if first_frame != second_frame:
            problems.append("the macro's header or end differ (outline, class, origin or site)")
        for layer in sorted(set(first_layers) | set(second_layers)):
            first = region(first_layers.get(layer, []))
            second = region(second_layers.get(layer, []))
            for box in (first - second).each():
                problems.append(f"{layer} covered in {first_path} and open in {second_path} at "
                                f"{describe(box.bbox())}")
            for box in (second - first).each():
                notes.append(f"{layer} covered in addition at {describe(box.bbox())}")
    for problem in problems:
        print(f"FAIL lef-compare: {problem}")
    if problems:
        sys.exit(1)
    for note in notes:
        print(note)
    if outline_only:
        print(f"The abstracts match: {len(first_pins)} pins and the outline, pin order aside; "
              f"{len(notes)} pieces covered in addition, none uncovered")
    else:
        print(f"The abstracts match: {len(first_pins)} pins and the obstructions, pin order aside")


if __name__ == "__main__":
    main()

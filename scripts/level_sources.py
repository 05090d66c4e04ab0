#!/usr/bin/env python3
"""Copy a level's own modules over a copy of rtl/.

usage: level_sources.py DESIGN REFERENCE RTL_COPY

DESIGN is the level's design description (designs/roach_ploc_1g25.json), REFERENCE the design description whose
module list it must match in names and order (release 1.2's), and RTL_COPY a copy of rtl/ that receives every file
that DESIGN takes from a folder of its own. Exits 1 when the lists differ or a file is neither in rtl/ nor in the
level's folder.
"""
import json
import os
import shutil
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[2])
    design = json.load(open(sys.argv[1]))
    reference = json.load(open(sys.argv[2]))
    names = [os.path.basename(path) for path in design["files"]]
    expected = [os.path.basename(path) for path in reference["files"]]
    if names != expected:
        sys.exit("%s: module list %s differs from %s" % (sys.argv[1], names, expected))
    folders = sorted({os.path.dirname(path) for path in design["files"]} - {"rtl"})
    if len(folders) > 1:
        sys.exit("%s: modules come from more than one folder besides rtl/: %s" % (sys.argv[1], folders))
    copied = 0
    for path in design["files"]:
        if os.path.dirname(path) != "rtl":
            if not os.path.isfile(path):
                sys.exit("%s: %s is missing" % (sys.argv[1], path))
            shutil.copy(path, os.path.join(sys.argv[3], os.path.basename(path)))
            copied += 1
        elif not os.path.isfile(path):
            sys.exit("%s: %s is missing" % (sys.argv[1], path))
    print("%d modules of %s copied over rtl/" % (copied, sys.argv[1]))


if __name__ == "__main__":
    main()

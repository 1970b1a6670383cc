#!/usr/bin/env python3
"""Cells of a finished layout by kind, with their area, from its DEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import plain, read_def, read_lefs  # noqa: E402

KINDS = (
    ("macros", lambda name, master, entry: entry["class"].startswith("BLOCK")),
    ("spares", lambda name, master, entry: re.match(r"spare_\d+_", name)),
    ("decap", lambda name, master, entry: "__decap_" in master),
    ("fill", lambda name, master, entry: "__fill_" in master),
    ("taps", lambda name, master, entry: "__tapvpwrvgnd_" in master),
    ("logic", lambda name, master, entry: True),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    masters, _ = read_lefs(args.lef)
    design = read_def(args.def_file)
    counts = Counter()
    areas = Counter()
    for name, component in design["components"].items():
        entry = masters.get(component["master"])
        if entry is None:
            sys.exit(f"cell_kinds: no LEF for {component['master']}")
        for kind, test in KINDS:
            if test(plain(name), component["master"], entry):
                counts[kind] += 1
                areas[kind] += entry["size"][0] * entry["size"][1]
                break
    for kind, _ in KINDS:
        print(f"{kind:8s} {counts[kind]:8d} cells {areas[kind]:12.0f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())

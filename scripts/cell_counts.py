#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)

# buffers, inverters and ties come and go in the layout
SUPPORT = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|conb|dlygate|clkdlybuf)\w*")


def unit_of(name, depth):
    name = name.lstrip("\\")
    parts = name.split(".")[:-1]
    return ".".join(parts[:depth]) if parts else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=1, help="levels of the instance path that name a unit")
    parser.add_argument("--expand", action="append", default=[], help="unit whose children are listed too")
    args = parser.parse_args()

    text = open(args.netlist).read()
    total = Counter()
    logic = Counter()
    macros = Counter()
    for master, name in CELL.findall(text):
        if not master.startswith("sky130_fd_sc_hd__"):
            macros[master] += 1
            continue
        units = [unit_of(name, args.depth)]
        for parent in args.expand:
            child = unit_of(name, parent.count(".") + 2)
            if name.lstrip("\\").startswith(parent + ".") and child != parent:
                units.append(child)
        for unit in units:
            total[unit] += 1
            if not SUPPORT.fullmatch(master):
                logic[unit] += 1

    top_level = [unit for unit in total if unit.count(".") < args.depth]
    width = max(len(unit) for unit in total)
    print("%-*s %8s %8s" % (width, "unit", "cells", "logic"))
    for unit in sorted(total):
        label = unit if unit in top_level else "  " + unit
        print("%-*s %8d %8d" % (width, label, total[unit], logic[unit]))
    print("%-*s %8d %8d" % (width, "total", sum(total[u] for u in top_level), sum(logic[u] for u in top_level)))
    for master, count in sorted(macros.items()):
        print("macro %s %d" % (master, count))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*?);", re.M | re.S)
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)", re.M)

# filler, taps, decaps and antenna diodes follow the placement, not the design
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap|diode)\w*")

# buffers and inverters that the layout adds and removes
SUPPORT = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|clkinv|inv|dlygate|clkdlybuf|conb)\w*")


def read_def(path):
    text = open(path).read()
    scale = int(UNITS.search(text).group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    cells = {}
    for name, master, rest in COMPONENT.findall(text[start:end]):
        if PHYSICAL.fullmatch(master):
            continue
        place = PLACED.search(rest)
        if place is None:
            sys.exit(f"{path}: {name} has no placement")
        x, y = (int(value) / scale for value in place.groups())
        cells[name.replace("\\", "")] = (master, x, y)
    if not cells:
        sys.exit(f"{path}: no components read")
    return cells


def unit_of(name):
    parts = name.split(".")
    return parts[0] if len(parts) > 1 else "(top)"


def is_register(name, master):
    return "$_" in name and "DFF" in name or "sky130_sram" in master


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="DEF of the earlier layout")
    parser.add_argument("after", help="DEF of the later layout")
    parser.add_argument("--moved-um", type=float, default=0.0, help="displacement above which a cell counts as moved")
    args = parser.parse_args()

    before = read_def(args.before)
    after = read_def(args.after)

    count_before = Counter(unit_of(name) for name in before)
    count_after = Counter(unit_of(name) for name in after)
    logic_before = Counter(unit_of(n) for n, c in before.items() if not SUPPORT.fullmatch(c[0]))
    logic_after = Counter(unit_of(n) for n, c in after.items() if not SUPPORT.fullmatch(c[0]))
    # synthesis renames gates, so only registers and macros are matched by name
    added = Counter(unit_of(n) for n in after.keys() - before.keys() if is_register(n, after[n][0]))
    removed = Counter(unit_of(n) for n in before.keys() - after.keys() if is_register(n, before[n][0]))

    units = sorted(set(count_before) | set(count_after))
    width = max(len(unit) for unit in units + ["total"])
    print("Cells by unit, physical-only cells left out; logic leaves out buffers and inverters;")
    print("registers added and removed are matched by name")
    print("%-*s %8s %8s %8s %8s %8s %8s %8s" % (width, "unit", "before", "after", "change", "logic_b", "logic_a",
                                                "regs_add", "regs_rem"))
    for unit in units:
        print("%-*s %8d %8d %+8d %8d %8d %8d %8d" % (width, unit, count_before[unit], count_after[unit],
                                                     count_after[unit] - count_before[unit], logic_before[unit],
                                                     logic_after[unit], added[unit], removed[unit]))
    print("%-*s %8d %8d %+8d %8d %8d %8d %8d" % (width, "total", len(before), len(after), len(after) - len(before),
                                                 sum(logic_before.values()), sum(logic_after.values()),
                                                 sum(added.values()), sum(removed.values())))

    common = [name for name in before.keys() & after.keys() if is_register(name, before[name][0])]
    shifts = []
    for name in common:
        _, x0, y0 = before[name]
        _, x1, y1 = after[name]
        shifts.append((math.hypot(x1 - x0, y1 - y0), name))
    moved = [shift for shift in shifts if shift[0] > args.moved_um]
    print()
    print(f"registers and macros found in both layouts: {len(common)}")
    print(f"moved by more than {args.moved_um:g} um: {len(moved)}")
    if shifts:
        distances = sorted(shift[0] for shift in shifts)
        print("displacement um: mean %.1f, median %.1f, 90th percentile %.1f, largest %.1f (%s)" % (
            sum(distances) / len(distances), distances[len(distances) // 2],
            distances[int(0.9 * (len(distances) - 1))], max(shifts)[0], max(shifts)[1]))
    macros_moved = [name for distance, name in moved if "sky130_sram" in before[name][0]]
    print("macros moved: " + (", ".join(sorted(macros_moved)) if macros_moved else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())

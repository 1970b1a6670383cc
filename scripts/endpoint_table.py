#!/usr/bin/env python3
"""Sort the failing endpoints of a timing report by unit and by cause."""
import argparse
import json
import re
import sys

UNITS = [
    (r"^u_xform_ctrl\.g_lane\[\d+\]\.u_col\.", "column lifting"),
    (r"^u_xform_ctrl\.u_row\.", "row lifting"),
    (r"^u_xform_ctrl\.", "transform control"),
    (r"^u_pix_rx\.", "pixel receiver"),
    (r"^u_pyr_build\.", "pyramid builder"),
    (r"^u_set_engine\.", "set engine"),
    (r"^u_arith_coder\.", "arithmetic coder"),
    (r"^u_code_pack\.", "packer"),
    (r"^u_out_fifo\.", "output stage"),
    (r"^u_reg_file\.", "register file"),
    (r"^u_(tb|sq|sl|py|of)\d*\.", "SRAM wrapper"),
]

SRAM = re.compile(r"sky130_sram_")


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return "top"


def is_port(name):
    return "/" not in name


OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM"}


def is_output(pin):
    leaf = pin.split("/")[-1]
    return leaf in OUTPUT_PINS or re.match(r"dout\d", leaf) is not None


def classify(check):
    source = check.get("source_path", [])
    start = check["startpoint"]
    end = check["endpoint"]
    slack = check["slack"]
    clock_source = check.get("source_clock_path") or []
    clock_target = check.get("target_clock_path") or []
    launch = clock_source[-1]["arrival"] if clock_source else 0.0
    capture = clock_target[-1]["arrival"] if clock_target else 0.0
    crpr = check.get("crpr", 0.0)

    # a step into an input pin is wire, a step into an output pin is a cell
    logic = source[0]["arrival"] - launch if source and clock_source else 0.0
    wire = 0.0
    cells = 1 if source and clock_source else 0
    for previous, point in zip(source, source[1:]):
        step = point["arrival"] - previous["arrival"]
        if "/" in point["pin"] and is_output(point["pin"]):
            logic += step
            cells += 1
        else:
            wire += step

    # clock penalty: how much later the launch is than the capture, net of pessimism removal
    if check["path_type"] == "max":
        clock_penalty = launch - capture - crpr
    else:
        clock_penalty = capture - launch - crpr
    sram = any(SRAM.search(point.get("cell", "")) for point in source)
    if is_port(start) or is_port(end):
        cause = "port budget"
    elif sram:
        cause = "SRAM"
    elif slack < 0 and clock_penalty > -slack:
        cause = "clock skew and OCV"
    elif wire > 0.3 * (logic + wire):
        cause = "wire"
    else:
        cause = "logic depth"
    name = start if is_port(end) else end
    return {
        "unit": "top" if is_port(name) else unit_of(name),
        "cause": cause,
        "slack": slack,
        "start": start,
        "end": end,
        "cells": cells,
        "launch": launch,
        "capture": capture,
        "crpr": crpr,
        "logic": logic,
        "wire": wire,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--worst", type=int, default=3)
    args = parser.parse_args()
    # the report may begin with the tool's messages
    with open(args.report) as handle:
        text = handle.read()
    checks = json.loads(text[text.index("{"):])["checks"]
    rows = [classify(check) for check in checks]
    if not rows:
        print("no failing endpoints")
        return 0
    groups = {}
    for row in rows:
        groups.setdefault((row["unit"], row["cause"]), []).append(row)
    ns = 1e9
    print(f"{'unit':20} {'cause':20} {'endpoints':>9} {'worst (ns)':>10} {'total (ns)':>10}")
    for (unit, cause), members in sorted(groups.items(), key=lambda item: min(r["slack"] for r in item[1])):
        worst = min(r["slack"] for r in members)
        total = sum(r["slack"] for r in members)
        print(f"{unit:20} {cause:20} {len(members):9d} {worst * ns:10.3f} {total * ns:10.1f}")
    print()
    for (unit, cause), members in sorted(groups.items(), key=lambda item: min(r["slack"] for r in item[1])):
        print(f"{unit}, {cause}")
        for row in sorted(members, key=lambda r: r["slack"])[: args.worst]:
            print(f"  {row['slack'] * ns:7.3f}  {row['start']} -> {row['end']}  cells {row['cells']}"
                  f"  logic {row['logic'] * ns:.2f}  wire {row['wire'] * ns:.2f}"
                  f"  launch {row['launch'] * ns:.2f}  capture {row['capture'] * ns:.2f}  crpr {row['crpr'] * ns:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

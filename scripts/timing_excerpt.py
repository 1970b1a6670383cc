#!/usr/bin/env python3
"""Worst paths of a sign-off run, as reStructuredText tables for a run record."""

import argparse
import re
import sys
from pathlib import Path

SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"
PIN_LINE = re.compile(r"^\s*(?:(\d+)\s+[-\d.]+\s+)?[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[v^]\s+(\S+)\s+\((\S+)\)")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def read_paths(report):
    """Every path of an OpenSTA report: start, end, group, slack and logic depth."""
    text = report.read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        sys.exit(f"timing_excerpt: no path in {report}")
    paths = []
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (.+)", block)
        slack = [SLACK_LINE.match(line) for line in block.splitlines()]
        slack = [match for match in slack if match]
        if not end or not group or len(slack) != 1:
            sys.exit(f"timing_excerpt: a path in {report} from {start} could not be read")
        end = end.group(1)

        # cells between the launching pin and the endpoint, clock tree left out
        depth = 0
        launched = False
        for line in block.splitlines():
            if "data arrival time" in line:
                sys.exit(f"timing_excerpt: the path from {start} in {report} never reaches {end}")
            match = PIN_LINE.match(line)
            if not match:
                continue
            pin = match.group(2)
            if not launched:
                if pin == start or pin.startswith(start + "/"):
                    launched = pin == start or not pin.endswith("/CLK")
                    if pin.endswith("/CLK"):
                        continue
                continue
            if pin == end or pin.startswith(end + "/"):
                break
            if match.group(1) is not None:
                depth += 1
        if not launched:
            sys.exit(f"timing_excerpt: the path from {start} in {report} has no launching pin")
        paths.append({"start": start, "end": end, "group": group.group(1).strip(),
                      "slack": float(slack[0].group(1)), "depth": depth})
    return paths


def table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "",
             "   * - Start", "     - End", "     - Group", "     - Slack (ns)", "     - Cells"]
    for path in rows:
        lines += [f"   * - ``{path['start']}``", f"     - ``{path['end']}``", f"     - {path['group']}",
                  f"     - {path['slack']:+.3f}", f"     - {path['depth']}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="a sign-off run's folder, such as build/signoff-full")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--hold-count", type=int, default=1)
    args = parser.parse_args()

    for mode in args.modes:
        setup = args.run / "timing" / mode / SLOW / "setup.rpt"
        hold = args.run / "timing" / mode / FAST / "hold.rpt"
        for report in (setup, hold):
            if not report.is_file():
                sys.exit(f"timing_excerpt: {report} is missing")
        worst_setup = sorted(read_paths(setup), key=lambda path: path["slack"])[:args.count]
        worst_hold = sorted(read_paths(hold), key=lambda path: path["slack"])[:args.hold_count]
        print(table(f"{mode}: worst setup paths at {SLOW}", worst_setup))
        print(table(f"{mode}: worst hold {'path' if args.hold_count == 1 else 'paths'} at {FAST}", worst_hold))
    return 0


if __name__ == "__main__":
    sys.exit(main())

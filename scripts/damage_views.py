#!/usr/bin/env python3
"""Damage one view at a time in a copy of the views, and require the view check to fail on each copy."""

import argparse
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path


def move_pin(views, target):
    """pix_tvalid from the west edge to the east edge, on the same layer."""
    text = (views / "sepiolite_enc.lef").read_text()
    width = float(re.search(r"SIZE (\S+) BY", text).group(1))
    pin = re.search(r"^  PIN pix_tvalid\s*$.*?^  END pix_tvalid\s*$", text, re.S | re.M)
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(0))
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    moved = pin.group(0).replace(rect.group(0), f"RECT  {width - (x2 - x1):g} {y1:g} {width:g} {y2:g} ;")
    target.write_text(text[:pin.start()] + moved + text[pin.end():])


def scale_arc(views, target):
    """pix_tready's late rising delay from clk, 1% longer at every point of its table."""
    text = (views / "sepiolite_enc_slow.lib").read_text()
    pin = text.index('pin("pix_tready")')
    for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", text[pin:], re.S):
        if "sdf_cond" not in timing.group(1):
            break
    start = pin + timing.start()
    values = re.search(r"cell_rise\(\w+\) \{\s*values\((.*?)\);", text[start:], re.S)
    scaled = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) * 1.01:.5f}", values.group(1))
    target.write_text(text[:start + values.start(1)] + scaled + text[start + values.end(1):])


def slow_as_fast(views, target):
    """The slow view in place of the fast one, as a session with both corners loaded would leave it."""
    shutil.copyfile(views / "sepiolite_enc_slow.lib", target)


def later_pixel_inputs(text):
    line = re.search(r"^set_input_delay -clock clk -max (\S+) \[get_ports \{pix_tdata.*$", text, re.M)
    later = line.group(0).replace(line.group(1), f"{float(line.group(1)) + 0.1:.4f}", 1)
    return text[:line.start()] + later + text[line.end():]


def late_budget(views, target):
    """The pixel inputs' late delay 0.1 ns later than the budget."""
    target.write_text(later_pixel_inputs((views / "func_slow.sdc").read_text()))


def late_budget_f100(views, target):
    """The same in the 100 MHz grade's constraints."""
    target.write_text(later_pixel_inputs((views / "f100" / "func_slow.sdc").read_text()))


def grade_swapped(views, target):
    """The 80 MHz grade's constraints in place of the 100 MHz grade's, at the slow corner."""
    shutil.copyfile(views / "func_slow.sdc", target)


def small_uncertainty(views, target):
    """The setup uncertainty 0.3 ns in place of 0.375, which moves every path between registers."""
    text = (views / "func_slow.sdc").read_text()
    line = "set_clock_uncertainty -setup 0.375 [all_clocks]"
    if line not in text:
        raise SystemExit(f"damage_views: no '{line}' in func_slow.sdc")
    target.write_text(text.replace(line, "set_clock_uncertainty -setup 0.3 [all_clocks]"))


def group_end(text, start):
    """Index just past the group whose opening brace follows start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("damage_views: unbalanced braces")


def drop_scan_arc(views, target):
    """Every timing group of scan_in[0] taken out of the slow shift view."""
    text = (views / "sepiolite_enc_shift_slow.lib").read_text()
    pin = text.index('pin("scan_in[0]")')
    end = group_end(text, pin)
    body = text[pin:end]
    removed = 0
    while (found := re.search(r"\n\s*timing\(\) \{", body)):
        body = body[:found.start()] + body[group_end(body, found.start()):]
        removed += 1
    if not removed:
        raise SystemExit("damage_views: scan_in[0] has no timing group in the slow shift view")
    target.write_text(text[:pin] + body + text[end:])


FAULTS = [
    ("lef_pin_edge", "sepiolite_enc.lef", move_pin, "lef signal pins"),
    ("liberty_arc_scaled", "sepiolite_enc_slow.lib", scale_arc, "abstract slow"),
    ("fast_view_from_slow", "sepiolite_enc_fast.lib", slow_as_fast, "corner order"),
    ("sdc_budget_moved", "func_slow.sdc", late_budget, "sdc func timing slow"),
    ("sdc_uncertainty_cut", "func_slow.sdc", small_uncertainty, "sdc func timing slow"),
    ("f100_sdc_budget_moved", "f100/func_slow.sdc", late_budget_f100, "sdc func timing slow"),
    ("f100_sdc_from_80_mhz", "f100/func_slow.sdc", grade_swapped, "sdc clocks"),
    ("shift_scan_arc_removed", "sepiolite_enc_shift_slow.lib", drop_scan_arc, "corner order shift"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", help="command with {views} and {out}")
    parser.add_argument("--only", nargs="*", help="names of the faults to plant")
    parser.add_argument("--plant", help="plant this fault alone in OUT/NAME/views, for a check that runs elsewhere")
    args = parser.parse_args()
    if not args.check and not args.plant:
        parser.error("--check or --plant is needed")

    views = Path(args.views).resolve()
    uncaught = []
    for name, damaged, damage, check in FAULTS:
        if args.only and name not in args.only or args.plant and name != args.plant:
            continue
        folder = Path(args.out).resolve() / name
        shutil.rmtree(folder, ignore_errors=True)
        copy = folder / "views"
        copy.mkdir(parents=True)
        for view in views.rglob("*"):
            link = copy / view.relative_to(views)
            if view.is_file() and link != copy / damaged:
                link.parent.mkdir(parents=True, exist_ok=True)
                link.symlink_to(view)
        (copy / damaged).parent.mkdir(parents=True, exist_ok=True)
        damage(views, copy / damaged)
        if args.plant:
            print(f"planted {name} in {copy}")
            return 0

        command = args.check.format(views=copy, out=folder / "check")
        run = subprocess.run(shlex.split(command), capture_output=True, text=True)
        (folder / "check.log").write_text(run.stdout + run.stderr)
        failures = [line for line in run.stdout.splitlines() if line.startswith("FAIL ")]
        caught = run.returncode != 0 and any(line.startswith(f"FAIL {check}:") for line in failures)
        print(f"{'caught' if caught else 'MISSED'} {name}: exit {run.returncode}")
        for line in failures:
            print(f"  {line[:220]}")
        if not caught:
            uncaught.append(name)
    if args.plant:
        raise SystemExit(f"damage_views: no fault {args.plant}")
    print(f"{len(uncaught)} faults missed" + (f": {uncaught}" if uncaught else ""))
    return 1 if uncaught else 0


if __name__ == "__main__":
    sys.exit(main())

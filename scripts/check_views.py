#!/usr/bin/env python3
"""Read the hand-off views of sepiolite_enc back as a parent design would, and compare them with the layout."""

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

import klayout.db as db

from check_floorplan import Report, matches, read_def, read_settings
from liberty import Library

CORNERS = ["slow", "typical", "fast"]
TOP_CORNERS = ["slow", "fast"]
MODES = ["func", "shift"]
EPS = 1e-3

# the printed slacks carry 0.1 ps, so two of them differ by up to 0.2 ps
PRINTED = 0.0002

# stream map of the GDS merge: routing, pin and label datatypes, cuts, outline
STREAM_LAYERS = ({(number, datatype) for number in range(67, 73) for datatype in (5, 16, 20)}
                 | {(number, 44) for number in range(67, 72)} | {(235, 4)})
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
OUTLINE = (235, 4)
GDS_LAYER = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

DELAY_ARCS = {"rising_edge", "falling_edge", "combinational", "max_clock_tree_path", "min_clock_tree_path"}

# common points of every corner's tables, for the ordering of the delay arcs
ORDER_SLEWS = [0.05, 0.2, 0.5]
ORDER_LOADS = [0.005, 0.02, 0.05]


# LEF abstract

def read_abstract(path, top):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"check_views: no MACRO {top} in {path}")
    body = macro.group(1)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    abstract = {"size": (float(size.group(1)), float(size.group(2))), "class": re.search(r"CLASS (\S+)", body).group(1),
                "origin": re.search(r"ORIGIN (\S+) (\S+) ;", body), "pins": {}}
    for name, pin in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.S | re.M):
        use = re.search(r"USE (\S+) ;", pin)
        shapes = []
        for port in re.findall(r"PORT(.*?)END", pin, re.S):
            layer = None
            for word, rest in re.findall(r"(LAYER|RECT)\s+([^;]*);", port):
                if word == "LAYER":
                    layer = rest.split()[0]
                else:
                    shapes.append((layer, tuple(float(value) for value in rest.split()[-4:])))
        abstract["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return abstract


def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    sides = []
    if abs(x1) < EPS:
        sides.append("west")
    if abs(x2 - width) < EPS:
        sides.append("east")
    if abs(y1) < EPS:
        sides.append("south")
    if abs(y2 - height) < EPS:
        sides.append("north")
    return sides


def check_abstract(report, abstract, design, settings, supply_layer):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    origin = abstract["origin"]
    size_ok = (abs(abstract["size"][0] - width) < EPS and abs(abstract["size"][1] - height) < EPS
               and abstract["class"] == "BLOCK" and (origin is None or all(float(value) == 0 for value in origin.groups())))
    report.check("lef outline", size_ok, f"{abstract['class']} of {abstract['size'][0]} x {abstract['size'][1]} um, "
                 f"die {width:.2f} x {height:.2f} um")

    groups = [("west", settings["pins_west"], settings["pin_layer_horizontal"]),
              ("east", settings["pins_east"], settings["pin_layer_horizontal"]),
              ("south", settings["pins_south"], settings["pin_layer_vertical"])]
    signals = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    layout_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    problems = []
    if set(signals) != set(layout_pins):
        problems.append(f"pins only in the LEF {sorted(set(signals) - set(layout_pins))[:4]}, "
                        f"only in the DEF {sorted(set(layout_pins) - set(signals))[:4]}")
    counts = {side: 0 for side, _, _ in groups}
    for name, pin in sorted(signals.items()):
        wanted = [(side, layer) for side, patterns, layer in groups if matches(name, patterns)]
        if not wanted:
            problems.append(f"{name} belongs to no pin group of the floorplan")
            continue
        side, layer = wanted[0]
        if not pin["shapes"]:
            problems.append(f"{name} has no shape")
            continue
        for shape_layer, box in pin["shapes"]:
            edges = edge_of(box, width, height)
            if shape_layer != layer or edges != [side]:
                problems.append(f"{name} on {shape_layer} at the {'/'.join(edges) or 'inside'} edge, not {layer} at the {side}")
        if name in layout_pins and layout_pins[name]["xy"]:
            x, y = layout_pins[name]["xy"]
            centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for _, box in pin["shapes"]]
            if not any(abs(cx - x) < EPS and abs(cy - y) < EPS for cx, cy in centres):
                problems.append(f"{name} at {centres[0]} in the LEF and ({x:.3f}, {y:.3f}) in the DEF")
        counts[side] += 1
    report.check("lef signal pins", not problems,
                 ", ".join(f"{count} {side}" for side, count in counts.items()) + " pins on their edges and layers, where the DEF has them"
                 if not problems else "; ".join(problems[:6]))

    pitch, offset, strap_width = (float(settings[key]) for key in ("strap_met5_pitch", "strap_met5_offset", "strap_met5_width"))
    problems = []
    centres = {}
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = abstract["pins"].get(net)
        if not pin or pin["use"] != use:
            problems.append(f"no {use} pin {net}")
            continue
        straps = [box for layer, box in pin["shapes"] if layer == supply_layer and abs(box[0]) < EPS and abs(box[2] - width) < EPS]
        others = [(layer, box) for layer, box in pin["shapes"]
                  if layer != supply_layer or not any(s[1] - EPS <= box[1] and box[3] <= s[3] + EPS for s in straps)]
        if others:
            problems.append(f"{net} has {len(others)} shapes off its {supply_layer} straps, such as {others[0]}")
        widths = {round(box[3] - box[1], 3) for box in straps}
        if widths != {strap_width}:
            problems.append(f"{net} straps {sorted(widths)} um wide")
        centres[net] = sorted(round((box[1] + box[3]) / 2, 3) for box in straps)
        steps = {round(b - a, 3) for a, b in zip(centres[net], centres[net][1:])}
        if steps != {pitch}:
            problems.append(f"{net} straps step {sorted(steps)} um")
        layout = sorted(round(y, 3) for y, *_ in design["straps"].get(net, []))
        if sorted(set(layout)) != centres[net]:
            problems.append(f"{net} straps differ from the DEF's ({len(centres[net])} against {len(set(layout))})")
    every = sorted(value for values in centres.values() for value in values)
    if every and (abs(every[0] - offset) > EPS or {round(b - a, 3) for a, b in zip(every, every[1:])} != {pitch / 2}):
        problems.append(f"straps start at {every[0]} um and step {sorted({round(b - a, 3) for a, b in zip(every, every[1:])})}")
    report.check("lef supply pins", not problems and bool(every),
                 f"VDD and VSS as {len(every)} {supply_layer} straps, {strap_width} um wide, every {pitch} um on each net from "
                 f"{offset} um, as in the DEF" if not problems else "; ".join(problems[:6]))


# GDS
# Sign-off's drc check holds the GDS to the database, cell by cell and wire by
# wire, and its lvs check the port labels, so only the outline, the layers and
# the pin shapes that a parent's wires land on are read here.

def check_stream(report, path, design, top):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        report.check("gds outline", False, f"top cells {tops}, not {top} alone")
        return
    cell = layout.top_cell()
    dbu = layout.dbu
    die = [round(value / dbu) for value in design["die"]]
    outline = layout.find_layer(*OUTLINE)
    boxes = [shape.bbox() for shape in cell.shapes(outline).each()] if outline is not None else []
    wanted = db.Box(*die)
    bbox = cell.bbox()
    report.check("gds outline", boxes == [wanted] and wanted.contains(bbox.p1) and wanted.contains(bbox.p2),
                 f"outline {boxes[0] if boxes else 'missing'} on {OUTLINE[0]}/{OUTLINE[1]}, shapes within {bbox}, die {wanted} (dbu {dbu})")

    used = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            used.add((info.layer, info.datatype))
    foreign = sorted(used - STREAM_LAYERS)
    report.check("gds layers", not foreign,
                 f"the top cell draws on {len(used)} layers of the stream map" if not foreign
                 else f"the top cell draws on layers outside the stream map: {foreign}")

    regions = {}
    missing = []
    for name, pin in design["pins"].items():
        if pin["special"] or not pin["xy"]:
            continue
        number = GDS_LAYER[pin["layer"]]
        point = db.Box(round(pin["xy"][0] / dbu), round(pin["xy"][1] / dbu), round(pin["xy"][0] / dbu), round(pin["xy"][1] / dbu))
        for datatype in (PIN_DATATYPE, DRAWING_DATATYPE):
            if (number, datatype) not in regions:
                layer = layout.find_layer(number, datatype)
                regions[number, datatype] = db.Region(cell.shapes(layer)) if layer is not None else db.Region()
            if regions[number, datatype].interacting(db.Region(point.enlarged(1))).is_empty():
                missing.append(f"{name} on {number}/{datatype}")
    report.check("gds pins", not missing,
                 "every signal pin of the DEF has its shape on the pin and drawing datatypes" if not missing
                 else f"{len(missing)} pin shapes missing, such as {missing[:4]}")


# Liberty views

def kit_header(path):
    with open(path) as file:
        text = file.read(100000)
    name = re.search(r'^library\s*\(\s*"?([^")]+)"?\s*\)', text, re.M).group(1)
    return name, {key: float(re.search(rf"^\s*{key}\s*:\s*(\S+)\s*;", text, re.M).group(1)) for key in ("nom_voltage", "nom_temperature")}


def check_corners(report, views, kit_libs, netlist_ports, abstract, mode):
    kind = "" if mode == "func" else f"{mode}_"
    suffix = "" if mode == "func" else f" {mode}"
    problems = []
    libraries = {}
    for corner in CORNERS:
        wanted, conditions = kit_header(kit_libs[corner])
        listed = views / f"{kind}{corner}.libraries"
        names = listed.read_text().split() if listed.exists() else []
        cell_libraries = [name for name in names if name.startswith("sky130_fd_sc_hd__")]
        if cell_libraries != [wanted]:
            problems.append(f"the {corner} session timed with {cell_libraries or 'no listed library'}, not {wanted} alone")
        library = Library(views / f"sepiolite_enc_{kind}{corner}.lib")
        for key, value in conditions.items():
            if float(library.group.attributes.get(key, "nan")) != value:
                problems.append(f"the {corner} view has {key} {library.group.attributes.get(key)}, {wanted} {value}")
        libraries[corner] = library
    report.check(f"one corner a session{suffix}", not problems,
                 "each view's session timed with one cell library, and each view states its corner's voltage and temperature"
                 if not problems else "; ".join(problems))

    cells = {corner: library.cells().get("sepiolite_enc") for corner, library in libraries.items()}
    absent = [corner for corner, cell in cells.items() if cell is None]
    if absent:
        raise SystemExit(f"check_views: no cell sepiolite_enc in the {' and '.join(absent)} {mode} view")
    problems = []
    pins = {corner: set(libraries[corner].pins(cell)) for corner, cell in cells.items()}
    lef_pins = {name for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for corner, names in pins.items():
        if names != netlist_ports:
            problems.append(f"{corner} pins differ from the netlist's ports: {sorted(names ^ netlist_ports)[:4]}")
    if netlist_ports != lef_pins:
        problems.append(f"LEF pins differ from the netlist's ports: {sorted(lef_pins ^ netlist_ports)[:4]}")
    report.check(f"liberty pins{suffix}", not problems, f"{len(netlist_ports)} pins, equal in the three {mode} views, the LEF and the netlist"
                 if not problems else "; ".join(problems))

    arcs = {corner: libraries[corner].arcs(cell) for corner, cell in cells.items()}
    keys = set(arcs["slow"])
    problems = [f"the {corner} view has {len(set(found) ^ keys)} arcs that the slow one lacks or adds"
                for corner, found in arcs.items() if set(found) != keys]
    compared = 0
    smallest = None
    for key in sorted(keys & set(arcs["typical"]) & set(arcs["fast"])):
        if key[2] not in DELAY_ARCS:
            continue
        for kind in ("cell_rise", "cell_fall"):
            if kind not in arcs["slow"][key]:
                continue
            tables = [arcs[corner][key][kind] for corner in CORNERS]
            for slew in ORDER_SLEWS:
                for load in ORDER_LOADS if len(tables[0].axes) > 1 else ORDER_LOADS[:1]:
                    point = {"input_net_transition": slew, "total_output_net_capacitance": load}
                    slow, typical, fast = (table.at(point) for table in tables)
                    compared += 1
                    ratio = slow / fast if fast > 0 else 0.0
                    smallest = ratio if smallest is None else min(smallest, ratio)
                    if not slow > typical > fast > 0:
                        problems.append(f"{key[0]} from {key[1] or 'its clock'} ({key[2]}{', early' if key[3] else ''}, {kind}) "
                                        f"at {slew} ns and {load} pF: {slow:.4f}, {typical:.4f}, {fast:.4f} ns")
    report.check(f"corner order{suffix}", not problems and compared > 0,
                 f"{compared} delay values of {len(keys)} arcs fall from slow to typical to fast, slow/fast at least {smallest:.2f}"
                 if not problems and compared else "; ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else ""))
    return libraries


def spef_capacitance(path):
    unit = 1.0
    total = 0.0
    with open(path) as lines:
        for line in lines:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2]) * unit
    return total


def check_parasitics(report, views):
    totals = {corner: spef_capacitance(views / f"sepiolite_enc_{corner}.spef") for corner in CORNERS}
    report.check("parasitics order", totals["slow"] > totals["typical"] > totals["fast"] > 0,
                 "net capacitance " + ", ".join(f"{corner} {value:.2f} pF" for corner, value in totals.items()))


# timing runs

def run_timing(env, timer, script, folder):
    folder.mkdir(parents=True, exist_ok=True)
    results = folder / "results.txt"
    if results.exists():
        results.unlink()
    log = folder / "run.log"
    environment = dict(os.environ, RESULTS=str(results), **env)
    with open(log, "w") as out:
        status = subprocess.run(shlex.split(timer) + [script], env=environment, stdout=out, stderr=subprocess.STDOUT,
                                cwd=os.getcwd(), timeout=1800).returncode
    if status != 0 or not results.exists():
        return None, log
    return parse_results(results), log


def parse_results(path):
    found = {"worst": {}, "inner": {}, "on_memory": {}, "rows": {}, "memories": None}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "worst":
            found["worst"][words[1]] = float(words[2])
            found["on_memory"][words[1]] = words[3] == "1"
        elif words[0] == "inner" and words[2] != "none":
            found["inner"][words[1]] = float(words[2])
        elif words[0] == "memories":
            found["memories"] = int(words[1])
        elif words[0] == "port" and words[5] != "none":
            group, direction, side, edge = words[1:5]
            found["rows"][(group, direction, side, edge)] = {
                "slack": float(words[5]), "start": words[6], "end": words[7], "credit": float(words[8]),
                "memory": words[9] == "1", "clock": words[10], "clock_slew": float(words[11]), "data_slew": float(words[12]),
                "clock_delay": port_delay(words[13]), "data_delay": port_delay(words[14])}
    return found


def port_delay(word):
    return None if word == "none" else float(word)


def constraint_warnings(log):
    text = log.read_text()
    start, end = text.find("constraints: reading"), text.find("constraints: read\n")
    if start < 0 or end < 0:
        return ["the constraints were not read to the end"]
    return [line for line in text[start:end].splitlines() if re.search(r"warning|error", line, re.I)]


def top_netlist(netlist, top, path):
    text = Path(netlist).read_text()
    header = re.search(rf"module {re.escape(top)}\s*\((.*?)\);", text, re.S)
    ports = re.findall(r"[\w\[\]]+", header.group(1))
    declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", text[header.end():text.find("endmodule")], re.M)
    lines = [f"module {top}_top ({', '.join(ports)});"]
    lines += [f"  {declaration}" for declaration in declarations]
    lines.append(f"  {top} u_block ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def netlist_ports(netlist):
    text = Path(netlist).read_text()
    names = set()
    for declaration in re.findall(r"^\s*(?:input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        width, rest = declaration
        for name in rest.replace(",", " ").split():
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                names.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                names.add(name)
    return names


# The top reads the block's constraints of the corner. Its design-wide derates
# reach the model's delay arcs, which the timing model writes without derates,
# while its check arcs already hold them. Derates on the SRAMs' library cells
# name cells that the top does not have.
def top_constraints(view_sdc, path):
    lines = [line for line in Path(view_sdc).read_text().splitlines(keepends=True)
             if not (line.startswith("set_timing_derate") and "get_lib_cells" in line)]
    Path(path).write_text("".join(lines))


# The view was taken with ideal ramps at the ports. The same constraints with
# each driver replaced by the slews that it gave at its port time the flat
# netlist as the view's tables see it.
def ideal_constraints(view_sdc, slews, path):
    lines = Path(view_sdc).read_text().splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith("set_driving_cell")]
    if len(kept) == len(lines):
        raise SystemExit(f"check_views: {view_sdc} sets no driving cell")
    Path(path).write_text("".join(kept) + Path(slews).read_text())


def check_budgets(report, view_sdc, limits, corner):
    """The top's drivers, loads and port budgets, as the block's constraints give them, against the limits."""
    text = Path(view_sdc).read_text()
    entries = [entry for entry in limits["timing"]["port"] if "func" in entry.get("modes", ["func"]) and entry["name"] != "*"]
    fallback = [entry for entry in limits["timing"]["port"] if entry["name"] == "*" and "modes" not in entry][0]
    problems = []
    driver = re.search(r"^set_driving_cell -lib_cell (\S+)", text, re.M)
    if not driver or driver.group(1) != fallback["driver"]:
        problems.append(f"driver {driver.group(1) if driver else 'missing'}, not {fallback['driver']}")
    load = re.search(r"^set_load (\S+) \[all_outputs\]", text, re.M)
    if not load or abs(float(load.group(1)) * 1000 - fallback["load_ff"]) > EPS:
        problems.append(f"load {load.group(1) if load else 'missing'} pF, not {fallback['load_ff']} fF")
    checked = 0
    for budget, command, side, ports in re.findall(
            r"^# (\S+) ns from \S+ \S+ arrival at \S+ \(\S+ ns\)\n(set_input_delay|set_output_delay) -clock \S+ -(max|min) \S+ \[get_ports \{?([^}\]]*)\}?\]",
            text, re.M):
        for entry in entries:
            if any(fnmatch.fnmatchcase(port.replace("[*]", "[0]"), entry["name"]) for port in ports.split()):
                wanted = entry["input_ns" if command == "set_input_delay" else "output_ns"][side == "max"]
                checked += 1
                if abs(float(budget) - wanted) > EPS:
                    problems.append(f"{entry['name']} {command} -{side} budget {budget} ns, not {wanted}")
    if checked != 4 * len(entries):
        problems.append(f"{checked} port budgets found for {len(entries)} interfaces")
    report.check(f"top constraints {corner}", not problems,
                 f"{fallback['driver']} at every input, {fallback['load_ff']} fF at every output, {checked} budgets as the limits state"
                 if not problems else "; ".join(problems))


def check_clocks(report, sdc_views, limits):
    """The clock periods of every constraint view against the limits of its mode."""
    problems = []
    wanted = {}
    for mode in MODES:
        wanted[mode] = {entry["name"]: float(entry["period_ns"]) for entry in limits["timing"]["clock"]
                        if mode in entry.get("modes", [mode])}
        for corner in CORNERS:
            text = (sdc_views / f"{mode}_{corner}.sdc").read_text()
            found = {name: float(period) for name, period in re.findall(r"^create_clock -name (\S+) -period (\S+)", text, re.M)}
            if set(found) != set(wanted[mode]) or any(abs(found[name] - period) > EPS for name, period in wanted[mode].items()):
                problems.append(f"{mode}_{corner}.sdc has {found or 'no clocks'}, the limits {wanted[mode]}")
    report.check("sdc clocks", not problems,
                 "; ".join(f"{mode} " + ", ".join(f"{name} {period:g} ns" for name, period in clocks.items())
                           for mode, clocks in wanted.items()) + f" in the views of {sdc_views}, as the limits state"
                 if not problems else "; ".join(problems[:4]))


def internal_slack(row, direction, side):
    """Slack of a port path less the delays of the drivers at its clock and data ports."""
    sign = 1 if (direction == "input") == (side == "max") else -1
    if row["clock_delay"] is None or (direction == "input" and row["data_delay"] is None):
        raise SystemExit(f"check_views: no port delay on the {direction} path from {row['start']} to {row['end']}")
    slack = row["slack"] - sign * row["clock_delay"]
    if direction == "input":
        slack += sign * row["data_delay"]
    return slack


def row_tolerance(arcs, row, flat_row, ideal_row, direction, side, pin_capacitance, load):
    """Error allowed between the abstract and the flat slack of one port path, with its parts: table
    interpolation, the clock latency on the delay tables' coarse slew axis, the boundary slews, the
    delays of the port drivers, and the port nets, which the flat timing times from a driver and the
    view from an ideal ramp of the same slew."""
    port = row["start"] if direction == "input" else row["end"]
    clock = row["clock"]
    clock_slew, data_slew = row["clock_slew"], row["data_slew"]
    clock_shift = abs(clock_slew - flat_row["clock_slew"])
    data_shift = abs(data_slew - flat_row["data_slew"])

    # drivers of the ports, lumped load at the top against the shielded one in the flat timing
    delays = ["clock_delay", "data_delay"] if direction == "input" else ["clock_delay"]
    missing = [name for name in delays for found in (row, flat_row) if found[name] is None]
    if missing:
        raise SystemExit(f"check_views: no driver delay at the {' and '.join(sorted(set(missing)))} port of {port}")
    drivers = sum(abs(row[name] - flat_row[name]) for name in delays)
    nets = abs(internal_slack(flat_row, direction, side) - internal_slack(ideal_row, direction, side))
    if direction == "input":
        kind = "setup_rising" if side == "max" else "hold_rising"
        tables = [table for (pin, related, timing, _), group in arcs.items() if pin == port and related == clock and timing == kind
                  for table in group.values()]
        point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
        interpolation = max(table.curvature_error(point) for table in tables)
        clock_slope = max(abs(slope(table, point, "related_pin_transition")) for table in tables)
        data_slope = max(abs(slope(table, point, "constrained_pin_transition")) for table in tables)
        boundary = clock_shift * clock_slope + data_shift * data_slope
        return interpolation + boundary + drivers + nets + PRINTED, (interpolation, 0.0, boundary, drivers, nets)
    tables = [table for (pin, related, timing, early), group in arcs.items()
              if pin == port and related == clock and timing == "rising_edge" and early == (side == "min")
              for kind, table in group.items() if kind.startswith("cell_")]
    point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load + pin_capacitance}
    interpolation = max(table.curvature_error(point, axes=[1]) for table in tables)
    tree = [table for (pin, related, timing, _), group in arcs.items()
            if pin == clock and timing == ("max_clock_tree_path" if side == "max" else "min_clock_tree_path")
            for kind, table in group.items() if kind == "cell_rise"]
    latency = 0.0
    clock_slope = 0.0
    # each delay table has its own clock slew axis, and the coarsest one sets the error
    for fine in tree:
        for table in tables:
            if "input_net_transition" not in table.variables:
                continue
            coarse_axis = table.axes[table.variables.index("input_net_transition")]
            low = max(x for x in coarse_axis if x <= clock_slew)
            high = min(x for x in coarse_axis if x >= clock_slew)
            share = 0.0 if high == low else (clock_slew - low) / (high - low)
            coarse = fine.at({"input_net_transition": low}) * (1 - share) + fine.at({"input_net_transition": high}) * share
            latency = max(latency, abs(coarse - fine.at({"input_net_transition": clock_slew}))
                          + fine.curvature_error({"input_net_transition": clock_slew}))
        clock_slope = max(clock_slope, abs(slope(fine, {"input_net_transition": clock_slew}, "input_net_transition")))
    boundary = clock_shift * clock_slope
    return interpolation + latency + boundary + drivers + nets + PRINTED, (interpolation, latency, boundary, drivers, nets)


def slope(table, point, variable, step=0.005):
    lower, upper = dict(point), dict(point)
    lower[variable] = max(point[variable] - step, 0.0)
    upper[variable] = point[variable] + step
    return (table.at(upper) - table.at(lower)) / (upper[variable] - lower[variable])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--sdc-views", help="folder of the constraint views, the views folder unless given")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--sdc", nargs=2, action="append", metavar=("MODE", "FILE"), required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--cell-libs", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"))
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--timer", required=True, help="command line of the timer, which runs a Tcl script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="sepiolite_enc")
    args = parser.parse_args()

    views = Path(args.views)
    sdc_views = Path(args.sdc_views or args.views)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    settings = read_settings(args.settings)
    with open(args.limits, "rb") as file:
        limits = tomllib.load(file)
    design = read_def(args.def_file)
    abstract = read_abstract(views / f"{args.top}.lef", args.top)
    kit_libs = dict(zip(CORNERS, args.cell_libs))
    constraints = dict(args.sdc)
    netlist = views / f"{args.top}.v"
    ports = netlist_ports(netlist)
    groups = [entry["name"] for entry in limits["timing"]["port"] if "func" in entry.get("modes", ["func"]) and entry["name"] != "*"]
    # shift times every port against the tester's clock, scan ports among them
    mode_groups = {"func": groups, "shift": groups + ["scan_*"]}
    report = Report()

    # the views themselves
    check_abstract(report, abstract, design, settings, limits["routing"]["top_supply_layer"])
    check_stream(report, args.gds, design, args.top)
    libraries = {mode: check_corners(report, views, kit_libs, ports, abstract, mode) for mode in MODES}
    check_parasitics(report, views)
    check_clocks(report, sdc_views, limits)

    # timing runs, flat with both constraints and at the top with the abstract
    flat_lefs = " ".join([args.tech_lef, args.cell_lef] + args.macro_lefs)
    top_v = out / "top.v"
    top_netlist(netlist, args.top, top_v)
    sessions = []
    for corner in CORNERS:
        flat_libs = " ".join([kit_libs[corner]] + args.macro_libs)
        for mode in MODES:
            for source, sdc in (("signoff", constraints[mode]), ("view", str(sdc_views / f"{mode}_{corner}.sdc"))):
                sessions.append((f"flat {mode} {corner} {source}", {
                    "LEFS": flat_lefs, "LIBS": flat_libs, "NETLIST": str(netlist), "TOP": args.top,
                    "SPEF": str(views / f"{args.top}_{corner}.spef"), "SDC": sdc,
                    "SOURCE_CONSTRAINTS": "1" if source == "signoff" else "0",
                    "PORT_GROUPS": " ".join(mode_groups[mode]),
                    "PORT_SLEWS": str(out / f"slews_{mode}_{corner}.sdc") if source == "view" and corner in TOP_CORNERS else ""}))
    # each mode at the top through its own Liberty view
    for mode in MODES:
        kind = "" if mode == "func" else f"{mode}_"
        for corner in TOP_CORNERS:
            top_sdc = out / f"top_{mode}_{corner}.sdc"
            top_constraints(sdc_views / f"{mode}_{corner}.sdc", top_sdc)
            if mode == "func":
                check_budgets(report, sdc_views / f"func_{corner}.sdc", limits, corner)
            sessions.append((f"top {mode} {corner}", {
                "LEFS": " ".join([args.tech_lef, args.cell_lef, str(views / f"{args.top}.lef")]),
                "LIBS": " ".join([kit_libs[corner], str(views / f"{args.top}_{kind}{corner}.lib")]),
                "NETLIST": str(top_v), "TOP": f"{args.top}_top", "SPEF": "", "SDC": str(top_sdc),
                "SOURCE_CONSTRAINTS": "0", "PORT_GROUPS": " ".join(mode_groups[mode])}))
    script = str(Path(__file__).with_name("views_timing.tcl"))
    runs = {}
    for name, env in sessions:
        runs[name] = run_timing(env, args.timer, script, out / name.replace(" ", "_"))
    for mode in MODES:
        for corner in TOP_CORNERS:
            slews = out / f"slews_{mode}_{corner}.sdc"
            if runs[f"flat {mode} {corner} view"][0] is None or not slews.exists():
                continue
            ideal_sdc = out / f"ideal_{mode}_{corner}.sdc"
            ideal_constraints(sdc_views / f"{mode}_{corner}.sdc", slews, ideal_sdc)
            row_ports = out / f"row_ports_{mode}_{corner}.txt"
            row_ports.write_text("".join(f"{' '.join(key)} {{{row['start'] if key[1] == 'input' else row['end']}}}\n"
                                         for key, row in runs[f"flat {mode} {corner} view"][0]["rows"].items()))
            name = f"flat {mode} {corner} ideal"
            env = dict(next(env for session, env in sessions if session == f"flat {mode} {corner} view"),
                       SDC=str(ideal_sdc), PORT_SLEWS="", ROW_PORTS=str(row_ports))
            runs[name] = run_timing(env, args.timer, script, out / name.replace(" ", "_"))
    failed = [f"{name} ({log})" for name, (found, log) in runs.items() if found is None]
    failed += [f"flat {mode} {corner} ideal (not run)" for mode in MODES for corner in TOP_CORNERS
               if f"flat {mode} {corner} ideal" not in runs]
    report.check("timing runs", not failed, f"{len(runs)} runs of the timer" if not failed else f"failed: {failed}")
    if failed:
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    # constraints read back
    for corner in CORNERS:
        for mode in MODES:
            view, view_log = runs[f"flat {mode} {corner} view"]
            signoff, _ = runs[f"flat {mode} {corner} signoff"]
            warnings = constraint_warnings(view_log)
            report.check(f"sdc {mode} read back {corner}", not warnings,
                         f"{mode}_{corner}.sdc read on the netlist with no warning" if not warnings else "; ".join(warnings[:3]))
            memories_ok = signoff["memories"] == view["memories"] and view["memories"] > 0
            problems = [] if memories_ok else [f"{view['memories']} SRAMs found on the netlist"]
            worst = []
            for side in ("max", "min"):
                ours, theirs = view["worst"][side], signoff["worst"][side]
                worst.append(f"{side} {theirs:+.4f} / {ours:+.4f}" + (" (estimate)" if signoff["on_memory"][side] else ""))
                # port paths lose their common-path credit with the view's delays, so the
                # paths between registers and macros are the ones that must agree
                inner_ours, inner_theirs = view["inner"].get(side), signoff["inner"].get(side)
                if inner_ours is None or inner_theirs is None:
                    problems.append(f"no worst {side} path between registers")
                elif corner == "slow" and abs(inner_ours - inner_theirs) > PRINTED:
                    problems.append(f"worst {side} slack between registers {inner_ours:+.4f} against {inner_theirs:+.4f} ns")
                if ours > theirs + PRINTED:
                    problems.append(f"worst {side} slack {ours:+.4f} ns is above the sign-off constraints' {theirs:+.4f}")
            for key, row in signoff["rows"].items():
                other = view["rows"].get(key)
                if other is None:
                    problems.append(f"no {key} path with the view")
                    continue
                expected = row["slack"] - row["credit"]
                same = (row["start"], row["end"]) == (other["start"], other["end"])
                if (same and abs(other["slack"] - expected) > PRINTED) or (not same and other["slack"] > expected + PRINTED):
                    problems.append(f"{' '.join(key)} {other['slack']:+.4f} ns against {row['slack']:+.4f} less {row['credit']:.4f}")
            report.check(f"sdc {mode} timing {corner}", not problems,
                         f"worst slack, sign-off constraints / view: {', '.join(worst)} ns"
                         + ("; port paths equal but for the common-path credit" if signoff["rows"] else "")
                         if not problems else "; ".join(problems[:4]))

    for mode in MODES:
        for corner in TOP_CORNERS:
            warnings = constraint_warnings(runs[f"flat {mode} {corner} ideal"][1])
            report.check(f"ideal ramps{'' if mode == 'func' else ' ' + mode} {corner}", not warnings,
                         "the port slews read as ideal ramps with no warning" if not warnings else "; ".join(warnings[:3]))

    # abstract against flat, each mode through its own Liberty view
    table = []
    for mode, corner in [(mode, corner) for mode in MODES for corner in TOP_CORNERS]:
        flat_view = runs[f"flat {mode} {corner} view"][0]["rows"]
        flat_signoff = runs[f"flat {mode} {corner} signoff"][0]["rows"]
        top = runs[f"top {mode} {corner}"][0]["rows"]
        ideal = runs[f"flat {mode} {corner} ideal"][0]["rows"]
        library = libraries[mode][corner]
        cell = library.cells()["sepiolite_enc"]
        pins = library.pins(cell)
        arcs = library.arcs(cell)
        load = float(re.search(r"^set_load (\S+)", (sdc_views / f"{mode}_{corner}.sdc").read_text(), re.M).group(1))
        problems = []
        for key in sorted(flat_signoff):
            group, direction, side, edge = key
            if key not in top or key not in flat_view or key not in ideal:
                problems.append(f"no {' '.join(key)} path at the top")
                continue
            row, flat = top[key], flat_view[key]
            port = row["start"] if direction == "input" else row["end"]
            capacitance = float(pins[port].attributes.get("capacitance", "0"))
            tolerance, parts = row_tolerance(arcs, row, flat, ideal[key], direction, side, capacitance, load)
            difference = row["slack"] - flat["slack"]
            estimate = flat_signoff[key]["memory"]
            ok = abs(difference) <= tolerance
            table.append((mode, corner, group, direction, "setup" if side == "max" else "hold", edge, flat_signoff[key]["slack"],
                          flat["slack"], row["slack"], difference, tolerance, parts, "estimate" if estimate else "", ok))
            if not ok:
                problems.append(f"{group} {direction} {side} {edge}: {row['slack']:+.4f} against {flat['slack']:+.4f} ns, "
                                f"beyond {tolerance * 1000:.1f} ps")
        report.check(f"abstract{'' if mode == 'func' else ' ' + mode} {corner}", not problems,
                     f"port slack at the top within the derived tolerance of the flat timing, {len(flat_signoff)} paths"
                     if not problems else "; ".join(problems[:4]))

    print()
    print(f"{'mode':5s} {'corner':7s} {'interface':10s} {'dir':6s} {'check':5s} {'port':4s} {'flat':>9s} {'flat,view':>9s} {'abstract':>9s} "
          f"{'diff ps':>8s} {'tol ps':>7s} {'table':>6s} {'clock':>6s} {'edge':>6s} {'driver':>6s} {'net':>6s}")
    for mode, corner, group, direction, check, edge, signoff_slack, flat_slack, top_slack, difference, tolerance, parts, estimate, ok in table:
        print(f"{mode:5s} {corner:7s} {group:10s} {direction:6s} {check:5s} {edge:4s} {signoff_slack:+9.4f} {flat_slack:+9.4f} {top_slack:+9.4f} "
              f"{difference * 1000:+8.1f} {tolerance * 1000:7.1f} {parts[0] * 1000:6.1f} {parts[1] * 1000:6.1f} {parts[2] * 1000:6.1f} {parts[3] * 1000:6.1f} {parts[4] * 1000:6.1f}"
              f" {'' if ok else 'FAIL'} {estimate}".rstrip())
    print("Slack in ns: flat with the sign-off constraints (and their common-path credit), flat with the block's own constraints "
          "of the corner, and at the top with the abstract. The tolerance is the sum of the table, clock latency, edge, "
          "driver and port net terms and 0.2 ps of rounding. A slack marked estimate has an SRAM on its path, or a row so marked on one of "
          "its paths, which rest on the SRAM's typical view.")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

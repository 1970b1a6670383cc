#!/usr/bin/env python3
"""Check a placed DEF of sepiolite_enc against the floorplan's requirements."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# requirements
DIE = (3148.24, 1585.76)
CORE_MARGIN = (10.12, 10.88)
UTILIZATION = 0.46
ASPECT = 2.0
NORTH_ROW = ["u_tb0", "u_tb2", "u_py", "u_sq1", "u_sl1"]
SOUTH_ROW = ["u_tb1", "u_tb3", "u_sq0", "u_sl0", "u_of"]
ORIENT = {"north": "N", "south": "FS"}
SETTING_ORIENT = {"R0": "N", "MX": "FS"}
MACRO_LEAF = "u_macro"
MACRO_MASTER = {"u_py": "sky130_sram_1kbyte_1rw1r_8x1024_8"}
MACRO_MASTER_DEFAULT = "sky130_sram_1kbyte_1rw1r_32x256_8"
EDGE_CHANNEL = 40.0
MACRO_SPACING = 60.0
PIN_GAP = 200.0
PIN_GAP_AFTER = "u_tb3"
WEST_STRIP = 250.0
SNAP = 0.46
MACRO_GRID_PITCH = 6.9
MACRO_GRID_OFFSET = 0.8
MACRO_HALO = 10.0
CHANNEL_OCCUPANCY = 0.05
PINS_WEST = ["pix_*"]
PINS_EAST = ["code_*"]
PINS_SOUTH = ["clk", "rst_n", "hk_clk", "hk_rst_n", "reg_*", "test_mode", "scan_en", "scan_in*", "scan_out*"]
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"
STRAP_PITCH = 27.2
STRAP_OFFSET = 13.6
STRAP_WIDTH = 1.6
CHAINS = [("clk", 8), ("hk_clk", 1)]
CHAIN_BALANCE = 0.05
SCAN_ENABLE_FANOUT = 20
SYNC_FIRST = "*stage[[]0[]]*"
SYNC_SECOND = "*stage[[]1[]]*"
FILLER = re.compile(r"__(tap|fill|decap)")
PLAIN_FLOP = re.compile(r"__e?df[a-z]+_\d+$")
PASS_THROUGH = re.compile(r"__(clkbuf|buf|dlygate|clkdlybuf)")
INVERTER = re.compile(r"__(clkinv|inv)")
LAYOUT_BUFFER = re.compile(r"scan_en_l\d+_\d+_buf$")
CLOCK_PATH = re.compile(r"__(clkbuf|clkinv|buf|inv|dlclkp|sdlclkp|clkdlybuf)")
SPARE = re.compile(r"spare_(\d+)_(\w+?)(?:_(\d+))?$")
EPS = 1e-3


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def plain(name):
    return name.replace("\\", "")


def tcl_words(text):
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(path):
    settings = {}
    lines = iter(open(path))
    for line in lines:
        match = re.match(r"set\s+(\w+)\s+(.*)$", line.strip())
        if not match:
            continue
        value = match.group(2).strip()
        # a braced list may run over several lines
        while value.startswith("{") and value.count("{") > value.count("}"):
            value += " " + next(lines).strip()
        if value.startswith("{"):
            settings[match.group(1)] = tcl_words(value[1:-1])
        else:
            settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        for site, width, height in re.findall(r"^SITE (\S+).*?SIZE (\S+) BY (\S+) ;", open(path).read(), re.S | re.M):
            sites[site] = (float(width), float(height))
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters, sites


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count_x), int(count_y), float(step_x) / units))

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            components[name] = {"master": master, "status": status, "x": float(x) / units,
                                "y": float(y) / units, "orient": orient}
        else:
            components[name] = {"master": master, "status": "UNPLACED"}
        source = re.search(r"\+ SOURCE (\S+)", rest)
        components[name]["source"] = source.group(1) if source else "NETLIST"

    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \)", rest)
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        pins[name] = {"net": net, "layer": layer.group(1) if layer else None,
                      "direction": direction.group(1) if direction else None,
                      "xy": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
                      "special": "+ SPECIAL" in rest}

    blockages = []
    for match in re.finditer(r"- PLACEMENT(.*?)RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section(text, "BLOCKAGES")):
        soft = "SOFT" in match.group(1) or "PARTIAL" in match.group(1)
        blockages.append(([float(v) / units for v in match.groups()[1:]], soft))

    nets = {}
    routed_layers = set()
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
        # a segment of one point is a via from its layer, which every pin on li1 needs
        for layer, body in re.findall(r"(?:ROUTED|NEW) (met\d|li1)\b(.*?)(?=\bNEW\b|$)", rest, re.S):
            if len(re.findall(r"\(", body.split("RECT")[0])) > 1 or "RECT" in body:
                routed_layers.add(layer)

    straps = defaultdict(list)
    for entry in section(text, "SPECIALNETS").split(";"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", match.group(2)):
            if layer == SUPPLY_LAYER and y1 == y2:
                straps[match.group(1)].append((float(y1) / units, float(width) / units,
                                               float(x1) / units, float(x2) / units))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "nets": nets, "routed_layers": routed_layers, "straps": straps}


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


class Netlist:
    def __init__(self, design, masters):
        self.masters = masters
        self.components = design["components"]
        self.nets = design["nets"]
        self.pin_net = {}
        self.port_net = {}
        for net, terms in self.nets.items():
            for component, pin in terms:
                if component == "PIN":
                    self.port_net[pin] = net
                else:
                    self.pin_net[(component, pin)] = net

    def master(self, component):
        return self.components[component]["master"]

    def direction(self, component, pin):
        return self.masters.get(self.master(component), {"pins": {}})["pins"].get(pin, "INPUT")

    def driver(self, net):
        for component, pin in self.nets.get(net, []):
            if component == "PIN":
                return ("PIN", pin)
            if self.direction(component, pin) == "OUTPUT":
                return (component, pin)
        return None

    def clock_root(self, component):
        net = self.pin_net.get((component, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            if not CLOCK_PATH.search(self.master(driver[0])):
                return None
            net = self.pin_net.get((driver[0], "CLK"), self.pin_net.get((driver[0], "A")))
        return None

    def reached(self, net, pin_name):
        """Pins named pin_name and ports reached from net through buffers and inverters, with inversion count."""
        found, ports, seen = [], [], set()
        stack = [(net, 0)]
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in self.nets.get(net, []):
                if component == "PIN":
                    ports.append((pin, inversions))
                elif pin == pin_name:
                    found.append((component, inversions))
                elif pin == "A" and self.direction(component, pin) == "INPUT":
                    master = self.master(component)
                    if PASS_THROUGH.search(master) or INVERTER.search(master):
                        for output in ("X", "Y"):
                            out_net = self.pin_net.get((component, output))
                            if out_net:
                                stack.append((out_net, inversions + (1 if output == "Y" else 0)))
        return found, ports


def check_settings(report, settings):
    expected = {
        "die_width": DIE[0], "die_height": DIE[1], "core_margin_x": CORE_MARGIN[0], "core_margin_y": CORE_MARGIN[1],
        "core_utilization": UTILIZATION, "macro_edge_channel": EDGE_CHANNEL,
        "macro_spacing": MACRO_SPACING, "macro_pin_gap": PIN_GAP, "west_strip": WEST_STRIP,
        "macro_grid_pitch": MACRO_GRID_PITCH, "macro_grid_offset": MACRO_GRID_OFFSET,
        "strap_met5_pitch": STRAP_PITCH, "strap_met5_offset": STRAP_OFFSET, "strap_met5_width": STRAP_WIDTH,
        "scan_balance": CHAIN_BALANCE,
    }
    wrong = [f"{key} {settings.get(key)} (not {value})" for key, value in expected.items()
             if key not in settings or abs(float(settings[key]) - value) > EPS]
    for key, value in {"macro_north": NORTH_ROW, "macro_south": SOUTH_ROW,
                       "macro_pin_gap_after": PIN_GAP_AFTER, "signal_layer_min": SIGNAL_LAYERS[0],
                       "signal_layer_max": SIGNAL_LAYERS[-1], "macro_leaf": MACRO_LEAF}.items():
        if settings.get(key) != value:
            wrong.append(f"{key} {settings.get(key)} (not {value})")
    for row in ("north", "south"):
        if SETTING_ORIENT.get(settings.get(f"macro_{row}_orient")) != ORIENT[row]:
            wrong.append(f"macro_{row}_orient {settings.get(f'macro_{row}_orient')}")
    for clock, count in CHAINS:
        if settings.get(f"scan_chains_{clock}") != str(count):
            wrong.append(f"scan_chains_{clock} {settings.get(f'scan_chains_{clock}')} (not {count})")
    report.check("settings", not wrong, "flow settings agree with the requirements" if not wrong else "; ".join(wrong))


def check_outline(report, design, sites, settings):
    die = design["die"]
    rows = design["rows"]
    core = (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + r[3] * r[5] for r in rows), max(r[2] + r[4] * sites[r[0]][1] for r in rows))
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    wanted = (CORE_MARGIN[0], CORE_MARGIN[1], CORE_MARGIN[0], CORE_MARGIN[1])
    setting = (float(settings.get("die_width", 0)), float(settings.get("die_height", 0)))
    ok = (all(abs(die_w - frozen[0]) <= EPS and abs(die_h - frozen[1]) <= EPS for frozen in (DIE, setting))
          and all(abs(m - w) <= EPS for m, w in zip(margins, wanted)))
    report.check("outline", ok,
                 f"die {die_w:.2f} x {die_h:.2f} um (frozen {DIE[0]:.2f} x {DIE[1]:.2f}, setting {setting[0]:.2f} x "
                 f"{setting[1]:.2f}), core {core_w:.2f} x "
                 f"{core_h:.2f} um (aspect {core_w / core_h:.4f}), margins "
                 + " ".join(f"{m:.2f}" for m in margins))
    return core


def check_utilization(report, design, masters, core):
    cells = added = taps = macros = spares = 0.0
    plain_flops = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif SPARE.match(plain(name)):
            spares += area
        elif FILLER.search(component["master"]) or master["class"] in ("CORE WELLTAP", "CORE SPACER"):
            if "tap" in component["master"]:
                taps += area
        elif component["source"] == "TIMING" or LAYOUT_BUFFER.match(plain(name)):
            added += area
        else:
            cells += area
            if PLAIN_FLOP.search(component["master"]):
                plain_flops.append(name)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cells + macros) / core_area
    placed = (cells + added + spares + macros) / core_area
    with_taps = (cells + added + spares + taps + macros) / core_area
    # the outline is frozen, so the formula's figure is printed and not held to a band;
    # it counts the synthesized design, so the spares stand apart
    print(f"FIGURE utilization: {100 * utilization:.2f}% by the floorplan formula on the frozen core "
          f"(target {100 * UTILIZATION:.0f}% at RTL freeze); netlist cells {cells:.0f} um2, macros {macros:.0f} um2, "
          f"core {core_area:.0f} um2; {100 * placed:.2f}% with {added:.0f} um2 of cells added in placement and "
          f"{spares:.0f} um2 of spares, {100 * with_taps:.2f}% with {taps:.0f} um2 of taps as well")
    report.check("scan swap", not plain_flops,
                 "every flop is a scan flop" if not plain_flops
                 else f"{len(plain_flops)} plain flops, such as {plain(plain_flops[0])}")


def find_macros(design):
    found = {}
    for name, component in design["components"].items():
        for wrapper in NORTH_ROW + SOUTH_ROW:
            if plain(name) in (f"{wrapper}.{MACRO_LEAF}", f"{wrapper}/{MACRO_LEAF}"):
                found[wrapper] = name
    return found


def on_grid(value, pitch, offset):
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) * pitch <= EPS


def check_macros(report, design, masters, core):
    components = design["components"]
    found = find_macros(design)
    missing = [w for w in NORTH_ROW + SOUTH_ROW if w not in found]
    report.check("macro instances", not missing, "ten macros found" if not missing else f"missing {missing}")
    if missing:
        return {}
    boxes = {}
    problems = []
    for row, wrappers in (("north", NORTH_ROW), ("south", SOUTH_ROW)):
        previous = None
        for wrapper in wrappers:
            component = components[found[wrapper]]
            master = MACRO_MASTER.get(wrapper, MACRO_MASTER_DEFAULT)
            if component["master"] != master:
                problems.append(f"{wrapper} is {component['master']}, not {master}")
            if component["status"] != "FIXED":
                problems.append(f"{wrapper} is {component['status']}, not FIXED")
            if component.get("orient") != ORIENT[row]:
                problems.append(f"{wrapper} faces {component.get('orient')}, not {ORIENT[row]}")
            box = box_of(component, masters)
            boxes[wrapper] = box
            if not on_grid(box[3], MACRO_GRID_PITCH, MACRO_GRID_OFFSET):
                problems.append(f"{wrapper} upper edge {box[3]:.3f} is off the {MACRO_GRID_PITCH} um grid")
            channel = core[3] - box[3] if row == "north" else box[1] - core[1]
            if not EDGE_CHANNEL - EPS <= channel < EDGE_CHANNEL + MACRO_GRID_PITCH:
                problems.append(f"{wrapper} stands {channel:.2f} um off the core edge")
            if previous is None:
                west = box[0] - core[0]
                if not WEST_STRIP - EPS <= west < WEST_STRIP + SNAP:
                    problems.append(f"{wrapper} leaves a west strip of {west:.2f} um")
            else:
                gap = box[0] - boxes[previous][2]
                wanted = PIN_GAP if previous == PIN_GAP_AFTER else MACRO_SPACING
                if not wanted - EPS <= gap < wanted + SNAP:
                    problems.append(f"{previous} to {wrapper} is {gap:.2f} um, not {wanted:.0f}")
            if box[0] < core[0] - EPS or box[1] < core[1] - EPS or box[2] > core[2] + EPS or box[3] > core[3] + EPS:
                problems.append(f"{wrapper} is not inside the core")
            previous = wrapper
    rows = [(NORTH_ROW, "north"), (SOUTH_ROW, "south")]
    summary = ", ".join(f"{row} {ORIENT[row]} upper edge {boxes[wrappers[0]][3]:.2f}" for wrappers, row in rows)
    report.check("macro placement", not problems, summary if not problems else "; ".join(problems))
    return boxes


def channel_spans(boxes):
    spans = []
    for box in boxes:
        if spans and box[0] - spans[-1][1] <= MACRO_SPACING + 1.0:
            spans[-1][1] = box[2]
        else:
            spans.append([box[0], box[2]])
    return spans


def check_keepouts(report, design, masters, boxes, core):
    north = [boxes[w] for w in NORTH_ROW]
    south = [boxes[w] for w in SOUTH_ROW]
    channels = [(lx - MACRO_HALO, max(b[3] for b in north), ux + MACRO_HALO, core[3]) for lx, ux in channel_spans(north)]
    channels += [(lx - MACRO_HALO, core[1], ux + MACRO_HALO, min(b[1] for b in south)) for lx, ux in channel_spans(south)]
    uncovered = [c for c in channels if not any(
        b[0] <= c[0] + EPS and b[1] <= c[1] + EPS and b[2] >= c[2] - EPS and b[3] >= c[3] - EPS
        for b, soft in design["blockages"])]
    report.check("channel blockages", not uncovered,
                 f"{len(channels)} edge channel spans lie under placement blockages" if not uncovered
                 else f"{len(uncovered)} channels without a blockage")

    halos = {w: (b[0] - MACRO_HALO, b[1] - MACRO_HALO, b[2] + MACRO_HALO, b[3] + MACRO_HALO) for w, b in boxes.items()}
    inside_halo = []
    channel_area = sum((c[2] - c[0]) * (c[3] - c[1]) for c in channels)
    occupied = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["status"] == "UNPLACED":
            continue
        box = box_of(component, masters)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if any(h[0] < x < h[2] and h[1] < y < h[3] for h in halos.values()):
            inside_halo.append(name)
        elif any(c[0] < x < c[2] and c[1] < y < c[3] for c in channels) and not FILLER.search(component["master"]):
            occupied += master["size"][0] * master["size"][1]
    report.check("macro keep-out", not inside_halo,
                 f"no cell centre within {MACRO_HALO:.0f} um of a macro" if not inside_halo
                 else f"{len(inside_halo)} cells, such as {plain(inside_halo[0])}")
    report.check("channel occupancy", occupied <= CHANNEL_OCCUPANCY * channel_area,
                 f"cells fill {100 * occupied / channel_area:.1f}% of the edge channels "
                 f"(at most {100 * CHANNEL_OCCUPANCY:.0f}%)")


def check_pins(report, design, boxes):
    die = design["die"]
    band = (max(boxes[w][3] for w in SOUTH_ROW), min(boxes[w][1] for w in NORTH_ROW))
    gap_index = SOUTH_ROW.index(PIN_GAP_AFTER)
    gap = (boxes[SOUTH_ROW[gap_index]][2], boxes[SOUTH_ROW[gap_index + 1]][0])
    problems = []
    counts = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["special"]:
            if pin["layer"] != SUPPLY_LAYER:
                problems.append(f"supply pin {name} on {pin['layer']}")
            continue
        if pin["xy"] is None:
            problems.append(f"{name} is not placed")
            continue
        x, y = pin["xy"]
        side = ("west" if x - die[0] < 1.0 else "east" if die[2] - x < 1.0
                else "south" if y - die[1] < 1.0 else "north" if die[3] - y < 1.0 else "inside")
        if pin["layer"] not in SIGNAL_LAYERS:
            problems.append(f"{name} on {pin['layer']}")
        if matches(name, PINS_WEST):
            wanted, inside = "west", band[0] <= y <= band[1]
        elif matches(name, PINS_EAST):
            wanted, inside = "east", band[0] <= y <= band[1]
        elif matches(name, PINS_SOUTH):
            wanted, inside = "south", gap[0] <= x <= gap[1]
        else:
            problems.append(f"{name} belongs to no pin group")
            continue
        counts[wanted] += 1
        if side != wanted or not inside:
            problems.append(f"{name} at ({x:.2f}, {y:.2f}) on the {side} side")
    summary = (f"{counts['west']} west and {counts['east']} east in the band {band[0]:.1f} to {band[1]:.1f}, "
               f"{counts['south']} south in the gap {gap[0]:.1f} to {gap[1]:.1f}")
    report.check("pins", not problems, summary if not problems else "; ".join(problems[:8]))


def check_layers(report, design, settings):
    routed = sorted(design["routed_layers"] - set(SIGNAL_LAYERS))
    ok = (settings.get("signal_layer_min") == SIGNAL_LAYERS[0]
          and settings.get("signal_layer_max") == SIGNAL_LAYERS[-1] and not routed)
    report.check("routing layers", ok,
                 f"signals on {settings.get('signal_layer_min')} to {settings.get('signal_layer_max')}"
                 + (f", wires on {routed}" if routed else ""))

    straps = design["straps"]
    problems = []
    centres = []
    for net in ("VDD", "VSS"):
        ys = sorted({round(y, 3) for y, width, x1, x2 in straps.get(net, [])})
        widths = {round(width, 3) for y, width, x1, x2 in straps.get(net, [])}
        if not ys:
            problems.append(f"no {SUPPLY_LAYER} straps on {net}")
            continue
        steps = {round(b - a, 3) for a, b in zip(ys, ys[1:])}
        if steps - {STRAP_PITCH}:
            problems.append(f"{net} straps step {sorted(steps)}")
        if widths != {STRAP_WIDTH}:
            problems.append(f"{net} straps {sorted(widths)} wide")
        centres += ys
    centres.sort()
    if centres and (abs(centres[0] - design["die"][1] - STRAP_OFFSET) > EPS
                    or any(not on_grid(y - design["die"][1], STRAP_PITCH / 2, 0.0) for y in centres)):
        problems.append(f"straps start at {centres[0]:.3f} um")
    report.check("supply straps", not problems,
                 f"{len(centres)} {SUPPLY_LAYER} straps, {STRAP_WIDTH} um wide, every {STRAP_PITCH} um on each net "
                 f"from {STRAP_OFFSET} um" if not problems else "; ".join(problems))


def check_chains(report, design, masters):
    netlist = Netlist(design, masters)
    components = design["components"]
    # spare flops join no chain until a change uses them
    flops = {name for name, c in components.items()
             if "SCD" in masters[c["master"]]["pins"] and "SCE" in masters[c["master"]]["pins"]
             and not SPARE.match(plain(name))}
    first_stages = {}
    for name in flops:
        if fnmatch.fnmatchcase(plain(name), SYNC_FIRST):
            loads = netlist.nets.get(netlist.pin_net.get((name, "Q")), [])
            for component, pin in loads:
                if pin == "D" and fnmatch.fnmatchcase(plain(component), SYNC_SECOND):
                    first_stages[name] = component

    chained = set()
    lengths = {}
    problems = []
    index = 0
    for clock, count in CHAINS:
        for _ in range(count):
            chain = []
            net = netlist.port_net.get(f"scan_in[{index}]")
            end = None
            inversions = 0
            while net is not None and len(chain) <= len(flops):
                found, ports = netlist.reached(net, "SCD")
                found = [(c, i) for c, i in found if c in flops]
                outs = [(p, i) for p, i in ports if p.startswith("scan_out")]
                if len(found) > 1:
                    problems.append(f"chain {index} forks after {len(chain)} flops")
                    break
                if not found:
                    if outs:
                        end, extra = outs[0]
                        inversions += extra
                    break
                flop, extra = found[0]
                inversions += extra
                chain.append(flop)
                net = netlist.pin_net.get((flop, "Q"))
            if end != f"scan_out[{index}]":
                problems.append(f"chain {index} ends at {end}, not scan_out[{index}]")
            domains = {netlist.clock_root(flop) for flop in chain}
            if domains != {clock}:
                problems.append(f"chain {index} is clocked by {sorted(str(d) for d in domains)}, not {clock}")
            if chain and chain[-1] in first_stages:
                problems.append(f"chain {index} ends on the first stage {plain(chain[-1])}")
            for position, flop in enumerate(chain[:-1]):
                if flop in first_stages and chain[position + 1] != first_stages[flop]:
                    problems.append(f"chain {index} leaves the first stage {plain(flop)} for another flop")
            if inversions % 2:
                problems.append(f"chain {index} inverts")
            repeated = chained.intersection(chain)
            if repeated:
                problems.append(f"chain {index} repeats {len(repeated)} flops")
            chained.update(chain)
            lengths[index] = len(chain)
            index += 1
    unchained = flops - chained
    if unchained:
        problems.append(f"{len(unchained)} scan flops in no chain, such as {plain(sorted(unchained)[0])}")
    report.check("scan chains", not problems,
                 f"{index} chains hold all {len(flops)} scan flops, lengths {[lengths[i] for i in sorted(lengths)]}, "
                 f"{len(first_stages)} synchronizers whole" if not problems else "; ".join(problems[:8]))

    clk_lengths = [lengths[i] for i in range(CHAINS[0][1]) if i in lengths]
    balanced = bool(clk_lengths) and min(clk_lengths) > 0 and max(clk_lengths) <= (1 + CHAIN_BALANCE) * min(clk_lengths)
    report.check("scan balance", balanced,
                 f"{CHAINS[0][0]} chains hold {min(clk_lengths, default=0)} to {max(clk_lengths, default=0)} flops "
                 f"(within {100 * CHAIN_BALANCE:.0f}%)")

    # repair may turn a buffer of the tree into a pair of inverters
    enable = netlist.port_net.get("scan_en")
    found, ports = netlist.reached(enable, "SCE") if enable else ([], [])
    reached = {c for c, i in found if i % 2 == 0} & flops
    missing = flops - reached
    fanouts = []
    stack = [enable] if enable else []
    while stack:
        net = stack.pop()
        loads = [(c, p) for c, p in netlist.nets.get(net, []) if c != "PIN" and netlist.direction(c, p) == "INPUT"]
        fanouts.append(len(loads))
        for component, pin in loads:
            if pin == "A" and PASS_THROUGH.search(netlist.master(component)):
                stack.append(netlist.pin_net.get((component, "X")))
            elif pin == "A" and INVERTER.search(netlist.master(component)):
                stack.append(netlist.pin_net.get((component, "Y")))
    widest = max(fanouts, default=0)
    report.check("scan enable tree", not missing and widest <= SCAN_ENABLE_FANOUT and len(fanouts) > 1,
                 f"scan_en reaches {len(reached)} of {len(flops)} scan flops through {len(fanouts) - 1} buffers, "
                 f"at most {widest} loads a net")


def read_used_spares(path):
    """Spare cells that a metal-only change wired, from its ECO stage's report."""
    used = set()
    with open(path) as report:
        for line in report:
            match = re.match(r"eco: spare \S+ \(\w+\) is (\S+) at ", line)
            if match:
                used.add(plain(match.group(1)))
    return used


def check_spares(report, design, masters, settings, used=frozenset()):
    mix = settings.get("spare_mix", [])
    wanted = {kind: (master, int(count)) for kind, master, count in zip(mix[0::3], mix[1::3], mix[2::3])}
    tie = settings.get("spare_tie")
    reach = float(settings.get("spare_reach", 0))
    netlist = Netlist(design, masters)
    groups = defaultdict(lambda: defaultdict(list))
    for name, component in design["components"].items():
        match = SPARE.match(plain(name))
        if match:
            groups[match.group(1)][match.group(2)].append(name)
    problems = []
    if not wanted or not tie or reach <= 0:
        problems.append("the settings give no spare mix, tie cell or reach")
    centres = []
    seen_used = set()
    for group, kinds in sorted(groups.items()):
        label = f"spare_{group}"
        if len(kinds.get("tie", [])) != 1 or design["components"][kinds["tie"][0]]["master"] != tie:
            problems.append(f"{label} has no single {tie}")
            continue
        tie_name = kinds["tie"][0]
        tied = {netlist.pin_net.get((tie_name, "LO")), netlist.pin_net.get((tie_name, "HI"))} - {None}
        for kind, (master, count) in wanted.items():
            cells = kinds.get(kind, [])
            if len(cells) != count or any(design["components"][c]["master"] != master for c in cells):
                problems.append(f"{label} holds {len(cells)} {kind}, not {count} {master}")
        extra = set(kinds) - set(wanted) - {"tie"}
        if extra:
            problems.append(f"{label} holds unknown kinds {sorted(extra)}")
        xs, ys = [], []
        for kind, cells in kinds.items():
            for cell in cells:
                box = box_of(design["components"][cell], masters)
                xs.append((box[0] + box[2]) / 2)
                ys.append((box[1] + box[3]) / 2)
                if kind == "tie":
                    continue
                if plain(cell) in used:
                    # a change wired it: its output must drive, its inputs are the change's
                    outputs = [p for p, d in masters[design["components"][cell]["master"]]["pins"].items()
                               if d == "OUTPUT"]
                    if not any(netlist.pin_net.get((cell, p)) is not None for p in outputs):
                        problems.append(f"{plain(cell)} is named as used but drives no net")
                    seen_used.add(plain(cell))
                    continue
                for pin, direction in masters[design["components"][cell]["master"]]["pins"].items():
                    if direction == "INPUT" and netlist.pin_net.get((cell, pin)) not in tied:
                        problems.append(f"{plain(cell)} pin {pin} is not on its group's tie net")
                    if direction == "OUTPUT" and netlist.pin_net.get((cell, pin)) is not None:
                        problems.append(f"{plain(cell)} pin {pin} drives a net")
        centres.append((sum(xs) / len(xs), sum(ys) / len(ys)))
    worst, worst_name, beyond = 0.0, "", 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if (master["class"].startswith("BLOCK") or FILLER.search(component["master"])
                or master["class"] in ("CORE WELLTAP", "CORE SPACER") or SPARE.match(plain(name))
                or component["status"] == "UNPLACED" or not centres):
            continue
        box = box_of(component, masters)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres)
        if nearest > worst:
            worst, worst_name = nearest, plain(name)
        if nearest > reach:
            beyond += 1
    if beyond:
        problems.append(f"{beyond} logic cells lie beyond {reach:.0f} um of a group, such as {worst_name}")
    if not groups:
        problems.append("no spare groups")
    for name in sorted(used - seen_used):
        problems.append(f"used spare {name} is not a cell of a spare group")
    wired = f", but for the {len(used)} spares that the change wired" if used else ""
    report.check("spare groups", not problems,
                 f"{len(groups)} groups of {sum(c for m, c in wanted.values()) + 1} cells, inputs tied and outputs "
                 f"open{wired}; every logic cell within {worst:.1f} um of a group (at most {reach:.0f})"
                 if not problems else "; ".join(problems[:8]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="the flow's settings (Tcl)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--used-spares", help="report of a metal-only change's ECO stage, naming the spares it wired")
    args = parser.parse_args()
    used = read_used_spares(args.used_spares) if args.used_spares else set()
    if args.used_spares and not used:
        sys.exit(f"check_floorplan: {args.used_spares} names no used spare")

    masters, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {unknown[:5]}")

    report = Report()
    check_settings(report, settings)
    core = check_outline(report, design, sites, settings)
    check_utilization(report, design, masters, core)
    boxes = check_macros(report, design, masters, core)
    if boxes:
        check_keepouts(report, design, masters, boxes, core)
        check_pins(report, design, boxes)
    check_layers(report, design, settings)
    check_chains(report, design, masters)
    check_spares(report, design, masters, settings, used)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

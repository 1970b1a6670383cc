#!/usr/bin/env python3
import argparse
import os
import re
import sys

from liberty import Library

EDGES = ("west", "east", "south", "north")

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
PIN_LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def micrometres(value, units):
    text = "%.4f" % (value / units)
    whole, fraction = text.split(".")
    return whole + "." + fraction.rstrip("0").ljust(2, "0")


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no PINS section")

    pins = []
    for block in re.split(r"\n(?=\s*-\s)", section.group(1)):
        start = PIN_START.match(block.splitlines()[0])
        if not start or re.search(r"USE\s+(POWER|GROUND)", block):
            continue
        layers = PIN_LAYER.findall(block)
        place = PIN_PLACE.search(block)
        if len(layers) != 1 or not place:
            raise ValueError(f"{path}: pin {start.group(1)} has {len(layers)} shapes or no placement")
        if place.group(3) != "N":
            raise ValueError(f"{path}: pin {start.group(1)} is placed in orientation {place.group(3)}")
        layer, x1, y1, x2, y2 = layers[0]
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        box = (origin_x + int(x1), origin_y + int(y1), origin_x + int(x2), origin_y + int(y2))
        touches = {"west": box[0] <= die[0], "east": box[2] >= die[2], "south": box[1] <= die[1], "north": box[3] >= die[3]}
        edges = [edge for edge in EDGES if touches[edge]]
        if len(edges) != 1:
            raise ValueError(f"{path}: pin {start.group(1)} touches {len(edges)} die edges")
        direction = re.search(r"DIRECTION\s+(\w+)", block).group(1).lower()
        pins.append({"name": start.group(1), "direction": direction, "edge": edges[0], "layer": layer,
                     "x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2})
    return pins, units


def pin_table(pins, units):
    along = {"west": "y", "east": "y", "south": "x", "north": "x"}
    ordered = sorted(pins, key=lambda pin: (EDGES.index(pin["edge"]), pin[along[pin["edge"]]]))
    lines = [".. csv-table:: Signal pins, by edge and position along it",
             "   :header: Pin, Direction, Edge, Layer, x (um), y (um)",
             "   :widths: 30, 12, 10, 10, 14, 14",
             ""]
    for pin in ordered:
        lines.append("   ``%s``, %s, %s, %s, %s, %s" % (pin["name"], pin["direction"], pin["edge"], pin["layer"],
                                                    micrometres(pin["x"], units), micrometres(pin["y"], units)))
    return lines


# a bus is one row for each clock, with the worst figure over its bits
def port_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def bus_label(bits):
    indices = sorted(int(re.search(r"\[(\d+)\]$", bit).group(1)) for bit in bits if bit.endswith("]"))
    if len(bits) == 1:
        return bits[0]
    return "%s[%d:%d]" % (port_of(bits[0]), indices[-1], indices[0])


def driver_slews(kit, driver, capacitance):
    cell = kit.cells()[driver]
    arcs = kit.arcs(cell)
    tables = next(tables for (pin, related, kind, early), tables in arcs.items() if pin == "X" and not early)
    point = {"input_net_transition": 0.0, "total_output_net_capacitance": capacitance}
    return tables["rise_transition"].at(point), tables["fall_transition"].at(point)


def constraints(view, kit, driver):
    cell = next(iter(view.cells().values()))
    pins = view.pins(cell)
    arcs = view.arcs(cell)
    clock_slew = {}
    for name, group in pins.items():
        if group.attributes.get("clock") == "true":
            clock_slew[name] = driver_slews(kit, driver, float(group.attributes["capacitance"]))[0]

    found = {}
    for (pin, related, kind, early), tables in arcs.items():
        if kind not in ("setup_rising", "hold_rising", "rising_edge") or early and kind != "rising_edge":
            continue
        group = pins[pin]
        rise_slew, fall_slew = driver_slews(kit, driver, float(group.attributes["capacitance"]))
        entry = found.setdefault(pin, {"related": related, "direction": group.attributes["direction"]})
        if kind == "rising_edge":
            load = 0.02 + float(group.attributes["capacitance"])
            point = {"input_net_transition": clock_slew[related], "total_output_net_capacitance": load}
            delays = [tables[table].at(point) for table in ("cell_rise", "cell_fall") if table in tables]
            side = "output_min" if early else "output_max"
            entry[side] = min(delays) if early else max(delays)
            continue
        values = []
        for table, data_slew in (("rise_constraint", rise_slew), ("fall_constraint", fall_slew)):
            if table in tables:
                point = {"related_pin_transition": clock_slew[related], "constrained_pin_transition": data_slew}
                values.append(tables[table].at(point))
        entry["setup" if kind == "setup_rising" else "hold"] = max(values)
    return found


def port_rows(views, kits, driver):
    corners = [constraints(Library(view), Library(kit), driver) for view, kit in zip(views, kits)]
    ports = {}
    for pin, entry in corners[0].items():
        ports.setdefault((port_of(pin), entry["related"]), []).append(pin)

    def worst(corner, bits, key, pick):
        values = [corner[bit][key] for bit in bits if key in corner[bit]]
        return "%.3f" % pick(values) if values else ""

    inputs, outputs = [], []
    for port, bits in sorted(ports.items()):
        first = corners[0][bits[0]]
        row = ["``%s``" % bus_label(bits), "``%s``" % first["related"]]
        if first["direction"] == "input":
            for corner in corners:
                row += [worst(corner, bits, "setup", max), worst(corner, bits, "hold", max)]
            inputs.append(row)
        else:
            for corner in corners:
                row += [worst(corner, bits, "output_max", max), worst(corner, bits, "output_min", min)]
            outputs.append(row)
    return inputs, outputs


def csv_table(title, header, rows):
    lines = [".. csv-table:: " + title, "   :header: " + ", ".join(header), ""]
    for row in rows:
        lines.append("   " + ", ".join(row))
    return lines


def budget_tables(views, kits, corner_names, driver):
    inputs, outputs = port_rows(views, kits, driver)
    input_header = ["Port", "Clock"]
    output_header = ["Port", "Clock"]
    for corner in corner_names:
        input_header += ["Setup at %s (ns)" % corner, "Hold at %s (ns)" % corner]
        output_header += ["Latest at %s (ns)" % corner, "Earliest at %s (ns)" % corner]
    return (csv_table("Input constraints at the pins, from the clock pin's rising edge", input_header, inputs)
            + [""]
            + csv_table("Output delays at the pins, from the clock pin's rising edge", output_header, outputs))


# the document keeps each generated table between two comment lines
def replace_region(text, name, lines):
    begin = ".. generated %s" % name
    end = ".. end of generated %s" % name
    pattern = re.compile(r"^%s\n.*?^%s$" % (re.escape(begin), re.escape(end)), re.M | re.S)
    if not pattern.search(text):
        raise ValueError(f"no lines '{begin}' and '{end}' in the document")
    return pattern.sub(lambda match: "\n".join([begin, ""] + lines + ["", end]), text, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--views", nargs="+", required=True, help="Liberty views, one a corner")
    parser.add_argument("--kit-libs", nargs="+", required=True, help="the kit's cell Liberty of the same corners")
    parser.add_argument("--corners", nargs="+", required=True, help="names of the corners in the tables")
    parser.add_argument("--driver", default="sky130_fd_sc_hd__buf_4")
    parser.add_argument("--doc", help="document whose generated regions are rewritten; without it the tables are printed")
    args = parser.parse_args()

    if not len(args.views) == len(args.kit_libs) == len(args.corners):
        parser.error("give one view, one kit library and one name for each corner")
    for path in [args.def_path] + args.views + args.kit_libs:
        if not os.path.isfile(path):
            parser.error(f"{path} does not exist")

    pins, units = read_pins(args.def_path)
    pin_lines = pin_table(pins, units)
    budget_lines = budget_tables(args.views, args.kit_libs, args.corners, args.driver)

    if not args.doc:
        print("\n".join(pin_lines + [""] + budget_lines))
        return 0
    text = open(args.doc).read()
    text = replace_region(text, "pin table", pin_lines)
    text = replace_region(text, "port constraints", budget_lines)
    with open(args.doc, "w") as out:
        out.write(text)
    print(f"{args.doc}: {len(pins)} signal pins, port constraints at {', '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Anchor the clock-to-output tables of a block's timing model to the flat timing.

The timing model's late clock-to-output tables read up to about 11 ps above the
flat timing, by an amount that is the same at every index point of one table,
while its early tables agree. The model writer thins each table's axes and
raises the late table by the largest miss of interpolation at a dropped point.
Each table is shifted so that its value at an ideal clock edge and at the pin's
own capacitance, which stands for no outside load, equals the flat arrival that
the view session measured there.
"""

import argparse
import re
import sys

from liberty import Table, numbers, parse

LIMIT_NS = 0.05


def read_anchors(path):
    anchors = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            raise SystemExit(f"liberty_anchor: cannot read '{line.strip()}' in {path}")
        port, clock, edge, side, arrival = words
        anchors[(port, clock, edge, side)] = float(arrival)
    return anchors


def templates(path):
    library = parse(path).find("library")[0]
    found = {}
    for template in library.find("lu_table_template"):
        variables = [template.attributes[key] for key in sorted(template.attributes) if key.startswith("variable_")]
        axes = [numbers(template.attributes[key][0][0]) for key in sorted(template.attributes) if key.startswith("index_")]
        found[template.args[0]] = (variables, axes)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty view as the timing model wrote it")
    parser.add_argument("anchors", help="flat arrivals: port, clock, edge, max or min, arrival in ns")
    parser.add_argument("target")
    args = parser.parse_args()

    anchors = read_anchors(args.anchors)
    table_templates = templates(args.model)
    lines = open(args.model).readlines()
    out = []
    pin = capacitance = related = None
    early = False
    shifts = []
    used = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        match = re.match(r'\s*pin\("(.*)"\)\s*\{', line)
        if match:
            pin, capacitance = match.group(1), None
        elif re.match(r"\s*rise_capacitance\s*:", line) and pin is not None:
            capacitance = float(line.split(":")[1].strip(" ;\n"))
        elif re.match(r"\s*timing\(\)\s*\{", line):
            related, early = None, False
        elif re.match(r'\s*related_pin\s*:', line):
            related = line.split(":")[1].strip(' ;"\n')
        elif re.match(r"\s*sdf_cond\s*:", line):
            early = True
        table = re.match(r"\s*cell_(rise|fall)\((\w+)\)\s*\{", line)
        key = table and (pin, related, table.group(1), "min" if early else "max")
        if not table or key not in anchors:
            out.append(line)
            continue

        # the values block: one quoted row a line, up to ');'
        out.append(line)
        block = []
        while True:
            block.append(lines[index])
            index += 1
            if block[-1].rstrip().endswith(");"):
                break
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', "".join(block))]
        variables, axes = table_templates[table.group(2)]
        if capacitance is None or variables != ["input_net_transition", "total_output_net_capacitance"]:
            raise SystemExit(f"liberty_anchor: {pin} {table.group(1)} has axes {variables} and capacitance {capacitance}")
        value = Table(variables, axes, rows).at({"input_net_transition": 0.0, "total_output_net_capacitance": capacitance})
        shift = anchors[key] - value
        if abs(shift) > LIMIT_NS:
            raise SystemExit(f"liberty_anchor: {' '.join(key)} would move by {shift * 1000:.1f} ps")
        shifts.append((abs(shift), shift, key))
        used.add(key)
        indent = re.match(r"\s*", block[0]).group(0)
        text = [f'"{",".join(f"{number + shift:.5f}" for number in row)}"' for row in rows]
        out.append(f"{indent}values(" + ",\\\n".join(f"{indent if n else ''}{row}" for n, row in enumerate(text)) + ");\n")

    missing = sorted(set(anchors) - used)
    if missing or not shifts:
        raise SystemExit(f"liberty_anchor: {len(missing)} measured arcs not found in {args.model}, such as {missing[:3]}")
    start = next(n for n, line in enumerate(out) if line.lstrip().startswith("library"))
    out.insert(start + 1, "  /* Clock-to-output tables shifted to the flat timing's arrival at an ideal clock edge and no outside load. */\n")
    with open(args.target, "w") as file:
        file.writelines(out)
    largest = max(shifts)
    late = [shift for _, shift, key in shifts if key[3] == "max"]
    print(f"{args.target}: {len(shifts)} clock-to-output tables anchored, late ones moved by "
          f"{min(late) * 1000:+.1f} to {max(late) * 1000:+.1f} ps, the largest move {largest[1] * 1000:+.1f} ps "
          f"({' '.join(largest[2])})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

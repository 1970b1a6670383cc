"""GDS of the block from its final DEF and the kit's cell and macro layouts."""

import argparse
import os
import sys

import re

import klayout.db as db

# sky130 routing layers: GDS layer number of each LEF layer
ROUTING_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
VIA_LAYERS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
LABEL_DATATYPE = 5
VIA_REFERENCE = re.compile(r"\)\s+([A-Za-z_][\w.]*)")


def write_layer_map(path):
    lines = []
    for name, number in ROUTING_LAYERS.items():
        lines.append(f"{name} NET,SPNET,VIA,FILL {number} {DRAWING_DATATYPE}")
        lines.append(f"{name} PIN,LEFPIN {number} {PIN_DATATYPE}")
        lines.append(f"NAME {name}/PIN {number} {LABEL_DATATYPE}")
    for name, (number, datatype) in VIA_LAYERS.items():
        lines.append(f"{name} NET,SPNET,VIA {number} {datatype}")
    lines.append("DIEAREA ALL 235 4")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def def_vias(path):
    """Names of the vias that the DEF's wiring places."""
    names = set()
    routing = False
    with open(path) as lines:
        for line in lines:
            if line.startswith(("NETS", "SPECIALNETS")):
                routing = True
            elif line.startswith("END "):
                routing = False
            elif routing:
                for name in VIA_REFERENCE.findall(line):
                    if name not in ("RECT", "NEW", "MASK", "VIRTUAL"):
                        names.add(name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the cells' own layouts stand in for their LEF views
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)

    config = db.LEFDEFReaderConfiguration()
    map_file = args.out + ".map"
    write_layer_map(map_file)
    config.map_file = os.path.abspath(map_file)
    config.create_other_layers = False
    config.dbu = 0.001
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 2
    config.produce_net_names = False
    config.produce_inst_names = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_fills = True
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_labels = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # every placed cell needs its own layout
    empty = []
    placed = set()
    for instance in top.each_inst():
        placed.add(instance.cell.name)
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.bbox().empty():
            empty.append(name)
    if empty:
        print(f"gds: no layout for {len(empty)} cells: {' '.join(empty[:10])}", file=sys.stderr)
        return 1

    # block pins onto the drawing datatype
    copied = 0
    for number in ROUTING_LAYERS.values():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(pin_layer).each():
            top.shapes(drawing_layer).insert(shape)
            copied += 1

    # every via that the routing names must have become a cell, which needs the technology LEF
    used_vias = def_vias(args.def_file)
    missing = sorted(name for name in used_vias if not layout.has_cell(f"VIA_{name}"))
    if missing:
        print(f"gds: {len(missing)} vias of the routing have no layout: {' '.join(missing[:10])}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"gds: {len(placed)} cell types placed, {copied} pin shapes copied to datatype {DRAWING_DATATYPE}, "
          f"{len(used_vias)} via types")
    print(f"gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

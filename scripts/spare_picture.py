#!/usr/bin/env python3
"""Picture of a finished layout's spare groups and decap, drawn from its DEF."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import box_of, plain, read_def, read_lefs  # noqa: E402

SPARE = re.compile(r"spare_\d+_")
DECAP = re.compile(r"__decap_")
FILL = re.compile(r"__(fill|tapvpwrvgnd)_")

# layer, colour, and whether it is filled
STYLES = {
    "logic": (1, 0x5a5a5a, True),
    "decap": (2, 0x1f7a3a, True),
    "macro": (3, 0x2a3f6a, True),
    "spare": (4, 0xff3030, True),
    "die": (5, 0xc0c0c0, False),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600, help="pixels across")
    args = parser.parse_args()

    masters, _ = read_lefs(args.lef)
    design = read_def(args.def_file)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in STYLES.items()}

    def draw(kind, box):
        top.shapes(layers[kind]).insert(db.DBox(*box))

    counts = {"spare": 0, "decap": 0, "logic": 0}
    for name, component in design["components"].items():
        if component["status"] == "UNPLACED" or component["master"] not in masters:
            continue
        box = box_of(component, masters)
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            draw("macro", box)
        elif SPARE.match(plain(name)):
            # a spare cell is drawn 6 um wide around its centre, so that a group shows at this scale
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            draw("spare", (x - 3.0, y - 3.0, x + 3.0, y + 3.0))
            counts["spare"] += 1
        elif DECAP.search(component["master"]):
            draw("decap", box)
            counts["decap"] += 1
        elif not FILL.search(component["master"]):
            draw("logic", box)
            counts["logic"] += 1
    if not counts["spare"] or not counts["decap"]:
        sys.exit(f"spare_picture: {args.def_file} holds {counts['spare']} spares and {counts['decap']} decap cells")
    die = design["die"]
    top.shapes(layers["die"]).insert(db.DBox(*die))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    drawing = Path(args.out).with_suffix(".oas")
    layout.write(str(drawing))
    index = view.load_layout(str(drawing), True)
    view.max_hier()
    view.clear_layers()
    # drawn in this order, so spares lie over decap and logic
    for kind in ("decap", "logic", "macro", "die", "spare"):
        number, colour, filled = STYLES[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(*die).enlarged(20.0, 20.0))
    height = round(args.width * (die[3] - die[1] + 40.0) / (die[2] - die[0] + 40.0))
    view.save_image(args.out, args.width, height)
    print(f"spare_picture: {counts['spare']} spare cells, {counts['decap']} decap cells, "
          f"{counts['logic']} other cells, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

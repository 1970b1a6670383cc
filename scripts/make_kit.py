#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
from pathlib import Path

# Only these macros get views, so an instance of any other macro of the kit,
# the withdrawn 512x32 one among them, finds none and fails the build.
MACROS = [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
]

# The macros' own limit on address and mask pins, which no cell meets, is
# replaced by the views' default on every input, since the tables stop at
# 0.04 ns and the timing at any slower input is extrapolated.
MACRO_PIN_SLEW = "0.04"
MACRO_INPUT_SLEW = "0.5"

ANTENNA_LINE = "      ANTENNAGATEAREA 0.06 ;\n"

CELL_CORNERS = {
    "slow": "ss_100C_1v60",
    "typical": "tt_025C_1v80",
    "fast": "ff_n40C_1v95",
}


def antenna_lef(text):
    """Add a gate area to each input pin, after its DIRECTION line."""
    out = []
    in_pin = False
    added = 0
    for line in text.splitlines(keepends=True):
        if re.match(r"\s*PIN\s+\S+", line):
            in_pin = True
        elif re.match(r"\s*END\s+\S+", line) and in_pin:
            in_pin = False
        out.append(line)
        if in_pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            out.append(ANTENNA_LINE)
            added += 1
    if added == 0:
        raise SystemExit("no input pin found in macro LEF")

    # antenna areas need LEF 5.5 or later, which drops NAMESCASESENSITIVE
    text = re.sub(r"^VERSION\s+[\d.]+\s*;", "VERSION 5.7 ;", "".join(out), count=1, flags=re.M)
    text = re.sub(r"^NAMESCASESENSITIVE.*\n", "", text, flags=re.M)
    return text, added


def input_slew_limit(text):
    pattern = re.compile(r"^\s*max_transition\s*:\s*" + re.escape(MACRO_PIN_SLEW) + r"\s*;\s*\n", re.M)
    text, removed = pattern.subn("", text)
    if removed == 0:
        raise SystemExit("no pin slew limit of %s ns found in macro Liberty" % MACRO_PIN_SLEW)
    if re.search(r"default_max_transition\s*:\s*" + re.escape(MACRO_INPUT_SLEW) + r"\s*;", text) is None:
        raise SystemExit("macro Liberty has no default slew limit of %s ns" % MACRO_INPUT_SLEW)
    text, limited = re.subn(r"^(\s*)(direction\s*:\s*input\s*;.*\n)",
                            r"\1\2\1max_transition : %s ;\n" % MACRO_INPUT_SLEW, text, flags=re.M)
    return text, removed, limited


def copy(source, target):
    shutil.copyfile(source, target)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit_dir")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    kit = Path(args.kit_dir)
    if kit.exists():
        shutil.rmtree(kit)
    kit.mkdir(parents=True)

    sky130 = Path(args.pdk_root) / "sky130A" / "libs.ref"
    sram = sky130 / "sky130_sram_macros"
    cells = sky130 / "sky130_fd_sc_hd"
    platform = Path(args.flow_home) / "platforms" / "sky130hd"

    # macros
    for name in MACROS:
        lef, pins = antenna_lef((sram / "lef" / (name + ".lef")).read_text())
        (kit / (name + ".lef")).write_text(lef)

        lib_name = name + "_TT_1p8V_25C.lib"
        lib, removed, limited = input_slew_limit((sram / "lib" / lib_name).read_text())
        (kit / lib_name).write_text(lib)

        copy(sram / "gds" / (name + ".gds"), kit / (name + ".gds"))
        print("%s: %d input pins with antenna area, %d slew limits of %s ns removed, %d inputs held to %s ns"
              % (name, pins, removed, MACRO_PIN_SLEW, limited, MACRO_INPUT_SLEW))

    # cells and technology
    copy(platform / "lef" / "sky130_fd_sc_hd.tlef", kit / "sky130_fd_sc_hd.tlef")
    copy(platform / "lef" / "sky130_fd_sc_hd_merged.lef", kit / "sky130_fd_sc_hd_merged.lef")
    copy(platform / "gds" / "sky130_fd_sc_hd.gds", kit / "sky130_fd_sc_hd.gds")
    for corner in CELL_CORNERS.values():
        lib_name = "sky130_fd_sc_hd__%s.lib" % corner
        copy(cells / "lib" / lib_name, kit / lib_name)

    (kit / "macros.txt").write_text("".join(name + "\n" for name in MACROS))
    return 0


if __name__ == "__main__":
    sys.exit(main())

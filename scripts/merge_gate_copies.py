#!/usr/bin/env python3
"""Merge the clock gate copies of a routed netlist back into their originals."""

import argparse
import re
import sys

GATE = re.compile(r"__sdlclkp_\d+$")
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv)_\d+$")
COPY = re.compile(r"^clone_\d+_(.+)$")
INPUTS = ("CLK", "GATE", "SCE")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    return name.strip().lstrip("\\")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = {}
    spans = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        instances[name] = (master, {pin: plain(net) for pin, net in PIN.findall(body)})
        spans[name] = match.span()

    # each buffer's and inverter's output net, with the net at its input
    through = {}
    for master, pins in instances.values():
        if BUFFER.search(master) and "A" in pins and "X" in pins:
            through[pins["X"]] = (pins["A"], 0)
        elif INVERTER.search(master) and "A" in pins and "Y" in pins:
            through[pins["Y"]] = (pins["A"], 1)

    def root(net):
        seen = set()
        inversions = 0
        while net in through and net not in seen:
            seen.add(net)
            net, inverted = through[net]
            inversions += inverted
        return (net, inversions % 2)

    gates = {name: pins for name, (master, pins) in instances.items() if GATE.search(master)}
    by_flat_name = {re.sub(r"[.\[\]]", "_", name): name for name in gates if not COPY.match(name)}
    merged = {}
    for name, pins in sorted(gates.items()):
        match = COPY.match(name)
        if not match:
            continue
        original = by_flat_name.get(match.group(1))
        if original is None:
            sys.exit(f"merge_gate_copies: {name} has no original gate")
        for pin in INPUTS:
            ours, theirs = root(pins.get(pin)), root(gates[original].get(pin))
            if ours[0] is None or ours != theirs:
                sys.exit(f"merge_gate_copies: {name} pin {pin} is on {ours}, {original} on {theirs}")
        merged[pins["GCLK"]] = gates[original]["GCLK"]
        print(f"{name}: merged into {original}, GCLK {pins['GCLK']} joins {gates[original]['GCLK']}")

    # drop the copies, then move their loads onto the originals' outputs
    pieces = []
    last = 0
    for name in sorted((n for n in gates if COPY.match(n)), key=lambda n: spans[n][0]):
        start, end = spans[name]
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)
    for old, new in merged.items():
        old_token = re.escape(old if old.isidentifier() else "\\" + old + " ")
        new_token = new if new.isidentifier() else "\\" + new + " "
        text = re.sub(rf"(\.\w+\(\s*){old_token}(\s*\))", lambda m: m.group(1) + new_token + m.group(2), text)
    open(args.out, "w").write(text)
    print(f"{len(merged)} copies merged")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Scan shift simulation of the chains in the layout's netlist."""

import argparse
import os
import re
import subprocess
import sys

CHAINS = 9
BUFFERS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\d?s|clkdlybuf4s\d+)_\d+$")
INVERTERS = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
STITCH_LINE = re.compile(r"^scan: chain (\d+) in (\S+), (\d+) flops")
CELL_FILES = ("primitives.v", "sky130_fd_sc_hd.v")


SPARE = re.compile(r"spare_\d+_")


def parse_netlist(path):
    """Cells by instance name, with their master and pin-to-net map, and the assigns."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    cells = {}
    aliases = {}
    statement = re.compile(r"(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
    for item in text.split(";"):
        item = item.strip()
        if item.startswith("assign"):
            left, right = item[len("assign"):].split("=", 1)
            aliases[left.strip()] = right.strip()
            continue
        match = statement.match(item)
        if match:
            master, name, body = match.groups()
            cells[name] = (master, {pin: net for pin, net in connection.findall(body) if net})
    return cells, aliases


def build_loads(cells):
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "SCD"):
                loads.setdefault(net, []).append((name, pin))
    return loads


def is_scan_flop(pins):
    return "SCD" in pins and "SCE" in pins


def endpoints(net, cells, loads, ports):
    """SCD pins and scan outputs reached from a net through buffers and inverters, with the inversion."""
    found = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        current, inverted, depth = pending.pop()
        if current in seen or depth > 12:
            continue
        seen.add(current)
        if current in ports:
            found.append(("port", ports[current], inverted))
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if pin == "SCD" and is_scan_flop(pins):
                found.append(("flop", name, inverted))
            elif pin == "A" and BUFFERS.match(master) and "X" in pins:
                pending.append((pins["X"], inverted, depth + 1))
            elif pin == "A" and INVERTERS.match(master) and "Y" in pins:
                pending.append((pins["Y"], inverted ^ 1, depth + 1))
    return found


def trace_chain(index, cells, loads, ports):
    """Flop names along chain index and whether its output is inverted."""
    chain = []
    inverted = 0
    starts = [(f"scan_in[{index}]", 0)]
    while True:
        found = []
        for net, polarity in starts:
            found += [(kind, name, inv ^ polarity) for kind, name, inv in endpoints(net, cells, loads, ports)]
        if len(found) != 1:
            where = chain[-1] if chain else f"scan_in[{index}]"
            names = ", ".join(name for _, name, _ in found) or "nothing"
            raise ValueError(f"chain {index} forks or breaks after {where}: it reaches {names}")
        kind, name, step = found[0]
        inverted ^= step
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise ValueError(f"chain {index} ends at {name}")
            return chain, inverted
        if name in chain:
            raise ValueError(f"chain {index} loops at {name}")
        chain.append(name)
        pins = cells[name][1]
        starts = [(pins[pin], polarity) for pin, polarity in (("Q", 0), ("Q_N", 1)) if pins.get(pin)]


def stitched_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = STITCH_LINE.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    if sorted(lengths) != list(range(CHAINS)):
        raise ValueError(f"{path} gives chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def reference(name):
    """A hierarchical reference to a net of the netlist, below the instance dut."""
    return f"dut.{name} " if name.startswith("\\") else f"dut.{name}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top} and {out} in it, for a file list and the bench's top")
    parser.add_argument("--chains", help="the stitching step's log, whose lengths become the expected ones")
    parser.add_argument("--sync", default=r"^\\u_\w*rst\.stage\[\d\]",
                        help="names of the reset-synchronizer flops")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cells, aliases = parse_netlist(args.netlist)
    loads = build_loads(cells)
    ports = {net: port for port, net in aliases.items() if port.startswith("scan_out[")}
    ports.update({f"scan_out[{index}]": f"scan_out[{index}]" for index in range(CHAINS)})

    failures = []
    traced = []
    on_chain = set()
    for index in range(CHAINS):
        try:
            chain, inverted = trace_chain(index, cells, loads, ports)
        except ValueError as error:
            failures.append(str(error))
            chain, inverted = [], 0
        traced.append((chain, inverted))
        on_chain.update(chain)
        print(f"scan shift: chain {index} traced, {len(chain)} flops{', inverted' if inverted else ''}")

    # spare flops join no chain until a metal change uses them, and then only
    # if the change stitches them in, so they are held to their tie nets instead
    flops = [name for name, (_, pins) in cells.items() if is_scan_flop(pins)]
    spares = [name for name in flops if SPARE.match(name)]
    stray = [name for name in flops if name not in on_chain and name not in spares]
    if stray:
        failures.append(f"{len(stray)} scan flops are on no chain, such as {stray[0]}")
    for name in spares:
        _, pins = cells[name]
        if name in on_chain or pins.get("SCE") != pins.get("SCD") or not pins.get("SCE", "").startswith(name.rsplit("_", 2)[0]):
            failures.append(f"the spare flop {name} is not held to its group's tie net")
    print(f"scan shift: {len(spares)} spare flops off the chains, their scan pins tied")

    lengths = [len(chain) for chain, _ in traced]
    if args.chains:
        expected = stitched_lengths(args.chains)
        for index in range(CHAINS):
            if expected[index] != lengths[index]:
                failures.append(f"chain {index}: {lengths[index]} flops traced, {expected[index]} stitched")
        lengths = [expected[index] for index in range(CHAINS)]

    sync_flops = [name for name in on_chain if re.match(args.sync, name)]
    if not sync_flops:
        failures.append(f"no reset-synchronizer flop matches {args.sync}")
    sync_nets = sorted(cells[name][1]["Q"] for name in sync_flops)

    include = os.path.join(args.out, "scan_shift_chains.svh")
    with open(include, "w") as out:
        out.write(f"// generated by scripts/scan_shift.py from {os.path.basename(args.netlist)}\n")
        fields = ", ".join(f"32'd{length}" for length in reversed(lengths))
        out.write(f"localparam logic [{CHAINS * 32 - 1}:0] LENGTHS = {{{fields}}};\n")
        out.write(f"localparam int LONGEST = {max(lengths)};\n")
        polarity = "".join(str(inv) for _, inv in reversed(traced))
        out.write(f"localparam logic [{CHAINS - 1}:0] INVERTED = {CHAINS}'b{polarity};\n")
        out.write(f"localparam int SYNC_FLOPS = {len(sync_nets)};\n")
        out.write(f"wire [SYNC_FLOPS-1:0] sync_q = {{{', '.join(reference(net) for net in sync_nets)}}};\n")

    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        out.write("+define+FUNCTIONAL\n+define+UNIT_DELAY=#1\n")
        out.write(f"+incdir+{os.path.abspath(args.out)}\n")
        for name in CELL_FILES:
            out.write(os.path.join(args.cells, name) + "\n")
        for path in args.models + [args.netlist, args.bench]:
            out.write(os.path.abspath(path) + "\n")

    for failure in failures:
        print(f"scan shift: {failure}")

    command = args.simulator.format(files=file_list, top="scan_shift_tb", out=args.out)
    log_path = os.path.join(args.out, "sim.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        lines = [line.rstrip() for line in log if "SCAN" in line]
    for line in lines:
        print(line)
    passed = status == 0 and lines and lines[-1] == "SCAN SHIFT PASS" and not failures

    with open(os.path.join(args.out, "result.txt"), "w") as out:
        out.write("pass\n" if passed else "fail\n")
    print(f"scan shift: {'pass' if passed else 'FAIL'} ({log_path})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

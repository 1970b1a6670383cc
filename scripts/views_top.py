#!/usr/bin/env python3
"""Time sepiolite_enc at a stand-in top level through its hand-off views, and give every port's worst slack."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
CHECKS = {"slow": ["setup"], "typical": ["setup", "hold"], "fast": ["hold"]}
SIDE = {"setup": "max", "hold": "min"}
MODE_TITLE = {"func": "functional mode", "shift": "shift mode"}

# commands of a constraint view that leave the ports' status alone
NEUTRAL = {
    "set_propagated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_clock_groups",
    "create_generated_clock", "set_driving_cell", "set_input_transition", "set_load", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_timing_derate", "set_multicycle_path",
}


# abstract and stand-in top

def read_pins(lef, top):
    text = Path(lef).read_text()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"views_top: no MACRO {top} in {lef}")
    pins = []
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.S | re.M):
        use = re.search(r"^\s*USE (\S+) ;", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION (\S+) ;", body, re.M)
        if not direction or direction.group(1) not in ("INPUT", "OUTPUT"):
            raise SystemExit(f"views_top: pin {name} of {lef} has no input or output direction")
        pins.append((name, direction.group(1).lower()))
    if not pins:
        raise SystemExit(f"views_top: no signal pins in {lef}")
    return pins


def write_top(pins, top, path):
    buses = {}
    for name, direction in pins:
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        entry = buses.setdefault(base, {"direction": direction, "bits": []})
        if entry["direction"] != direction:
            raise SystemExit(f"views_top: bus {base} has bits of both directions")
        entry["bits"].append(index)
    lines = [f"module {top}_top ({', '.join(buses)});"]
    for base, entry in buses.items():
        bits = entry["bits"]
        if bits == [None]:
            lines.append(f"  {entry['direction']} {base};")
        elif None in bits or sorted(bits) != list(range(len(bits))):
            raise SystemExit(f"views_top: bus {base} has bits {sorted(bit for bit in bits if bit is not None)}")
        else:
            lines.append(f"  {entry['direction']} [{len(bits) - 1}:0] {base};")
    lines.append(f"  {top} u_block ({', '.join(f'.{base}({base})' for base in buses)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# constraint views

def split_words(text):
    words, word, depth, quoted = [], "", 0, False
    for character in text:
        if character in "[{" and not quoted:
            depth += 1
        elif character in "]}" and not quoted:
            depth -= 1
        elif character == '"' and depth == 0:
            quoted = not quoted
        if character.isspace() and depth == 0 and not quoted:
            if word:
                words.append(word)
            word = ""
            continue
        word += character
    if depth != 0 or quoted:
        raise ValueError("unbalanced brackets or quotes")
    if word:
        words.append(word)
    return words


def commands(path):
    command, start = "", 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not command and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not command:
            start = number
        if line.endswith("\\"):
            command += line[:-1] + " "
            continue
        yield start, command + line
        command = ""
    if command:
        yield start, command


def glob_pattern(pattern):
    return re.compile("".join(".*" if part == "*" else "." if part == "?" else re.escape(part)
                              for part in re.split(r"([*?])", pattern)))


# the ports that an object word names, or None for objects of another kind
def port_names(word, ports):
    if word == "[all_inputs]":
        return {name for name, direction in ports.items() if direction == "input"}
    if word == "[all_outputs]":
        return {name for name, direction in ports.items() if direction == "output"}
    query = re.fullmatch(r"\[get_ports\s+(\{([^{}]*)\}|(\S+))\]", word)
    if not query:
        if word.startswith("[get_ports") or word.startswith("[all_"):
            raise ValueError(f"port query {word} not understood")
        return None
    names = set()
    for pattern in (query.group(2) if query.group(2) is not None else query.group(3)).split():
        found = {name for name in ports if glob_pattern(pattern).fullmatch(name)}
        if not found:
            raise ValueError(f"no port matches {pattern}")
        names |= found
    return names


def options(words, flags, valued):
    found, values = {}, []
    index = 1
    while index < len(words):
        word = words[index]
        if word in valued:
            if index + 1 >= len(words):
                raise ValueError(f"{word} without a value")
            found[word] = words[index + 1]
            index += 2
            continue
        if word in flags:
            found[word] = True
        elif word.startswith("-") and not re.fullmatch(r"-[0-9.]+", word):
            raise ValueError(f"option {word} not understood")
        else:
            values.append(word)
        index += 1
    return found, values


def sides(found):
    picked = [check for check, flag in (("setup", "-max"), ("hold", "-min")) if flag in found]
    picked += [check for check, flag in (("setup", "-setup"), ("hold", "-hold")) if flag in found]
    return picked or ["setup", "hold"]


# Each port's status for setup and hold under one constraint view: the clock
# that it carries, a case value, a false path, constrained, or none of these.
def port_status(path, ports):
    clocks, cases, disabled = set(), {}, {}
    false_paths = {"setup": {}, "hold": {}}
    constrained = {"setup": set(), "hold": set()}
    problems = []
    for number, text in commands(path):
        try:
            words = split_words(text)
            command = words[0]
            if command == "create_clock":
                found, values = options(words, {"-add"}, {"-name", "-period", "-waveform"})
                for word in values:
                    clocks |= port_names(word, ports) or set()
            elif command == "set_case_analysis":
                value, objects = words[1], words[2]
                for name in port_names(objects, ports) or set():
                    cases[name] = (value, number)
            elif command == "set_disable_timing":
                for name in port_names(words[-1], ports) or set():
                    disabled[name] = number
            elif command in ("set_input_delay", "set_output_delay"):
                found, values = options(words, {"-max", "-min", "-add_delay", "-clock_fall", "-rise", "-fall",
                                                "-network_latency_included", "-source_latency_included"},
                                        {"-clock", "-reference_pin"})
                names = port_names(values[-1], ports)
                if names is None:
                    raise ValueError("port delay on objects that are not ports")
                wrong = {name for name in names if ports[name] != ("input" if command == "set_input_delay" else "output")}
                if wrong:
                    raise ValueError(f"{command} on {' '.join(sorted(wrong))}")
                for check in sides(found):
                    constrained[check] |= names
            elif command in ("set_max_delay", "set_min_delay", "set_false_path"):
                found, values = options(words, {"-setup", "-hold", "-rise", "-fall", "-ignore_clock_latency"},
                                        {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to"})
                ends = [port_names(found[option], ports) for option in ("-from", "-to") if option in found]
                names = set().union(*[end for end in ends if end is not None])
                if command == "set_false_path":
                    # only an exception on the port alone takes it out of timing
                    if len(ends) == 1 and names and len(found.keys() - {"-setup", "-hold"}) == 1:
                        for check in sides(found):
                            false_paths[check].update(dict.fromkeys(names, number))
                else:
                    constrained["setup" if command == "set_max_delay" else "hold"] |= names
            elif command not in NEUTRAL:
                raise ValueError(f"command {command} not understood")
        except (ValueError, IndexError) as error:
            problems.append(f"{path}:{number}: {error}")
    # a port that the view leaves untimed is named with the line that cuts it
    status = {}
    where = Path(path).name
    for name in ports:
        for check in ("setup", "hold"):
            if name in clocks:
                status[name, check] = "clock"
            elif name in cases:
                status[name, check] = f"case analysis {cases[name][0]} ({where} line {cases[name][1]})"
            elif name in disabled:
                status[name, check] = f"timing disabled ({where} line {disabled[name]})"
            elif name in false_paths[check]:
                status[name, check] = f"false path ({where} line {false_paths[check][name]})"
            elif name in constrained[check]:
                status[name, check] = "constrained"
            else:
                status[name, check] = "none"
    return status, problems


# The top holds no SRAM, and a derate on library cells that it does not
# hold would be read as a warning.
def top_constraints(view, path):
    lines = [line for line in Path(view).read_text().splitlines(keepends=True)
             if not (line.startswith("set_timing_derate") and "get_lib_cells" in line)]
    Path(path).write_text("".join(lines))


def view_heading(view, mode, corner_name, grade):
    problems = []
    text = Path(view).read_text()
    first = text.splitlines()[0] if text else ""
    if MODE_TITLE[mode] not in first or f"at {corner_name}," not in first:
        problems.append(f"{view} begins '{first}', not with {MODE_TITLE[mode]} at {corner_name}")
    if mode == "func":
        period = re.search(r"^create_clock -name clk -period (\S+) ", text, re.M)
        if not period or abs(float(period.group(1)) - 1000.0 / grade) > 1e-6:
            problems.append(f"{view} sets clk's period {period.group(1) if period else 'nowhere'}, not {1000.0 / grade:g} ns")
    return problems


# Input ports whose net in the block's parasitics reaches no cell, which the
# block leaves unused and the Liberty view gives no arc.
def unconnected_ports(spef):
    text = Path(spef).read_text()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS", 1)[0], re.M))
    found = set()
    for connections in re.findall(r"^\*CONN\n(.*?)^\*(?:CAP|RES|END)", text, re.S | re.M):
        words = [line.split() for line in connections.splitlines() if line.strip()]
        if words and all(line[0] == "*P" for line in words):
            found |= {names.get(line[1], line[1]) for line in words}
    return found


# timer sessions

def run_session(timer, script, env, folder):
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "run.log"
    report = Path(env["REPORT"])
    environment = dict(os.environ, **env)
    with open(log, "w") as out:
        try:
            status = subprocess.run(shlex.split(timer) + [script], env=environment, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    problems = []
    if status != 0:
        problems.append(f"the timer ended with {status} ({log})")
    text = log.read_text()
    start, end = text.find("constraints: reading"), text.find("constraints: read\n")
    if start < 0 or end < 0:
        problems.append(f"the constraints were not read to the end ({log})")
    else:
        problems += [f"{line.strip()} ({log})" for line in text[start:end].splitlines() if re.search(r"warning|error", line, re.I)]
    return status == 0, problems


def read_report(path, ports):
    rows, problems = {}, []
    if not path.exists():
        return rows, [f"no report {path}"]
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        problems.append(f"{path} does not end")
    for line in lines[:-1]:
        words = line.split()
        try:
            if words[0] != "port" or words[2] not in ("input", "output") or words[3] not in ("max", "min"):
                raise ValueError
            name, direction, side = words[1:4]
            if words[4] == "none" and len(words) == 5:
                rows[name, side] = None
            elif len(words) == 8:
                rows[name, side] = {"slack": float(words[4]), "start": words[5], "end": words[6], "clock": words[7]}
            else:
                raise ValueError
            if ports.get(name) != direction:
                problems.append(f"{path}: port {name} is an {direction} at the top, not as in the abstract")
        except (ValueError, IndexError):
            problems.append(f"{path}: line not understood: {line}")
    missing = [f"{name} {side}" for name in ports for side in ("max", "min") if (name, side) not in rows]
    if missing:
        problems.append(f"{path}: no row for {len(missing)} port checks, first {missing[0]}")
    extra = {name for name, side in rows if name not in ports}
    if extra:
        problems.append(f"{path}: ports that the abstract does not have: {' '.join(sorted(extra))}")
    return rows, problems


def port_verdict(state, path, unused):
    if state == "constrained":
        if path is None:
            return "exempt, unused in the block" if unused else "FAIL no timed path"
        return "FAIL negative slack" if path["slack"] < 0 else "met"
    if state == "none":
        return "FAIL no constraint in the view"
    if state == "clock":
        return "clock"
    if path is not None:
        return f"FAIL timed under {state}"
    return f"exempt, {state}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the abstract and the Liberty views")
    parser.add_argument("--grade", nargs=2, action="append", required=True, metavar=("MHZ", "FOLDER"),
                        help="a speed grade and the folder of its constraint views, inside the views folder")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-libs", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"))
    parser.add_argument("--timer", required=True, help="command line of the timer, which runs a Tcl script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="sepiolite_enc")
    parser.add_argument("--functional-views-only", action="store_true",
                        help="views that predate the shift views, timed in shift through the functional view")
    args = parser.parse_args()

    views = Path(args.views)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report_path = out / "report.txt"
    if report_path.exists():
        report_path.unlink()
    kit_libs = dict(zip(CORNERS, args.cell_libs))
    script = str(Path(__file__).with_name("views_top.tcl"))
    lef = views / f"{args.top}.lef"
    problems = []

    if not lef.exists():
        raise SystemExit(f"views_top: no abstract {lef}")
    pins = read_pins(lef, args.top)
    ports = dict(pins)
    top_v = out / "top.v"
    write_top(pins, args.top, top_v)

    rows = []
    sessions = 0
    unconnected = {}
    for grade, folder in args.grade:
        grade = int(grade)
        for mode in MODES:
            for corner in CORNERS:
                name = f"{grade}_{mode}_{corner}"
                view = views / folder / f"{mode}_{corner}.sdc"
                # each mode through its own Liberty view
                kind = "" if mode == "func" or args.functional_views_only else f"{mode}_"
                library = views / f"{args.top}_{kind}{corner}.lib"
                missing = [str(path) for path in (view, library, Path(kit_libs[corner]), Path(args.tech_lef)) if not path.exists()]
                if missing:
                    problems.append(f"{name}: missing {' '.join(missing)}")
                    continue
                corner_name = re.sub(r"^.*__", "", Path(kit_libs[corner]).stem)
                problems += view_heading(view, mode, corner_name, grade)
                status, found = port_status(view, ports)
                problems += found
                session = out / name
                session.mkdir(parents=True, exist_ok=True)
                top_sdc = session / "top.sdc"
                top_constraints(view, top_sdc)
                report = session / "ports.txt"
                if report.exists():
                    report.unlink()
                status_ok, found = run_session(args.timer, script, {
                    "TECH_LEF": args.tech_lef, "BLOCK_LEF": str(lef), "CELL_LIB": kit_libs[corner],
                    "BLOCK_LIB": str(library), "NETLIST": str(top_v), "TOP": f"{args.top}_top",
                    "SDC": str(top_sdc), "REPORT": str(report)}, session)
                problems += found
                timed, found = read_report(report, ports)
                problems += found
                if not status_ok or found:
                    continue
                sessions += 1
                for check in CHECKS[corner]:
                    for port, direction in pins:
                        state = status[port, check]
                        path = timed.get((port, SIDE[check]))
                        slack = "-" if path is None else f"{path['slack']:+.4f}"
                        if state == "constrained" and path is None and corner not in unconnected:
                            spef = views / f"{args.top}_{corner}.spef"
                            if spef.exists():
                                unconnected[corner] = unconnected_ports(spef)
                            else:
                                unconnected[corner] = set()
                                problems.append(f"{name}: missing {spef}")
                        verdict = port_verdict(state, path, port in unconnected.get(corner, ()))
                        rows.append((port, direction, grade, mode, corner, check, slack, verdict, path))

    order = {port: index for index, (port, _) in enumerate(pins)}
    rows.sort(key=lambda row: (order[row[0]], row[2], MODES.index(row[3]), CORNERS.index(row[4]), row[5]))
    failing = [row for row in rows if row[7].startswith("FAIL")]
    negative = sum(row[7] == "FAIL negative slack" for row in failing)
    untimed = len(failing) - negative

    lines = [f"{'port':14s} {'direction':9s} {'grade':5s} {'mode':5s} {'corner':7s} {'check':5s} {'slack':>8s}  status"]
    lines += [f"{port:14s} {direction:9s} {grade:<5d} {mode:5s} {corner:7s} {check:5s} {slack:>8s}  {verdict}"
              for port, direction, grade, mode, corner, check, slack, verdict, _ in rows]

    # worst constrained port of each session and check
    summary = ["", f"{'grade':5s} {'mode':5s} {'corner':7s} {'check':5s} {'timed':>5s} {'exempt':>6s} {'worst':>8s}  port"]
    for grade, _ in args.grade:
        for mode in MODES:
            for corner in CORNERS:
                for check in CHECKS[corner]:
                    group = [row for row in rows if row[2:6] == (int(grade), mode, corner, check)]
                    if not group:
                        continue
                    timed = [row for row in group if row[8] is not None and row[7] != "clock" and not row[7].startswith("exempt")]
                    exempt = sum(row[7] == "clock" or row[7].startswith("exempt") for row in group)
                    worst = min(timed, key=lambda row: row[8]["slack"], default=None)
                    summary.append(f"{grade:5s} {mode:5s} {corner:7s} {check:5s} {len(timed):5d} {exempt:6d} "
                                   f"{worst[6] if worst else '-':>8s}  {worst[0] if worst else 'none'}")
    summary += [""] + [f"problem: {problem}" for problem in problems]
    summary += [f"sessions: {sessions}", f"negative: {negative}", f"untimed: {untimed}", f"problems: {len(problems)}"]
    report_path.write_text("\n".join(lines + summary) + "\n")

    for row in failing:
        print(f"{row[0]:14s} {row[1]:9s} {row[2]:<5d} {row[3]:5s} {row[4]:7s} {row[5]:5s} {row[6]:>8s}  {row[7]}")
    print("\n".join(summary))
    if failing or problems:
        print(f"views top-level check failed: {negative} port checks with negative slack, {untimed} without a timed path "
              f"or constraint, {len(problems)} problems; every port in {report_path}")
        return 1
    print(f"views top-level check passed: {len(rows)} port checks in {sessions} sessions; every port in {report_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

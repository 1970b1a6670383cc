#!/usr/bin/env python3
"""Digest of what a metal-only change must keep in a routed DEF."""

import argparse
import hashlib
import re
import sys

import pin_table

# layers below the first metal, and their cut to it
BASE_LAYERS = {"li1", "mcon"}
PHYSICAL_ONLY = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
SECTIONS = ["outline", "cells", "fill", "pins", "base_layers"]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", text, re.S | re.M)
    return match.group(1) if match else None


def words(text):
    return " ".join(text.split())


def entries(body):
    # an entry starts with '-' at the start of a line and ends with ';'
    for entry in re.split(r";\s*(?=^\s*-|\Z)", body, flags=re.M):
        entry = words(entry)
        if entry.startswith("- "):
            yield entry[2:]


def routing(rest):
    # segments of a net's wiring, each led by its layer
    match = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b(.*)", rest)
    if not match:
        return []
    segments = re.split(r"\s(?:NEW|\+ (?:ROUTED|FIXED|COVER|NOSHIELD))\s", " " + match.group(1))
    return [words(segment) for segment in segments if segment.strip()]


def records(path):
    text = open(path).read()
    found = {name: [] for name in SECTIONS}

    for key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS DISTANCE MICRONS", "DIEAREA"):
        match = re.search(rf"^{key} (.*?);", text, re.M)
        if not match:
            sys.exit(f"def_digest: {path} has no {key}")
        found["outline"].append(f"{key} {words(match.group(1))}")
    for match in re.finditer(r"^ROW (.*?);", text, re.M):
        found["outline"].append("ROW " + words(match.group(1)))

    components = section(text, "COMPONENTS")
    pins = section(text, "PINS")
    nets = section(text, "NETS")
    special = section(text, "SPECIALNETS")
    for name, body in (("COMPONENTS", components), ("PINS", pins), ("NETS", nets), ("SPECIALNETS", special)):
        if body is None:
            sys.exit(f"def_digest: {path} has no {name} section")

    for entry in entries(components):
        match = re.match(r"(\S+) (\S+)(.*)", entry)
        if not match:
            sys.exit(f"def_digest: unread component '{entry[:80]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (\S+) (\S+) \) (\S+))?", rest)
        if not place:
            sys.exit(f"def_digest: component {name} has no placement status")
        kind = "fill" if PHYSICAL_ONLY.search(master) else "cells"
        found[kind].append(" ".join([name, master] + [value for value in place.groups() if value]))

    for entry in entries(pins):
        found["pins"].append(entry)

    vias = section(text, "VIAS") or ""
    for entry in entries(vias):
        if set(re.findall(r"\b(li1|mcon)\b", entry)) & BASE_LAYERS:
            found["base_layers"].append("VIA " + entry)

    for label, body in (("NET", nets), ("SPECIALNET", special)):
        for entry in entries(body):
            name = entry.split()[0]
            for segment in routing(entry):
                if segment.split()[0] in BASE_LAYERS:
                    found["base_layers"].append(f"{label} {name} {segment}")

    return {name: sorted(found[name]) for name in SECTIONS}


def digest(lines):
    hasher = hashlib.sha256()
    for line in lines:
        hasher.update(line.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()


def summary(found):
    lines = [f"{name} {len(found[name])} {digest(found[name])}" for name in SECTIONS]
    return lines + [f"all {digest(lines)}"]


def read_summary(path):
    return [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]


def table_pins(path):
    lines = open(path).read().splitlines()
    if len(lines) < 3 or not lines[0].startswith("# generated ") or lines[1].split(",") != pin_table.COLUMNS:
        sys.exit(f"def_digest: {path} is not a pin table")
    pins = {}
    for line in lines[2:]:
        row = line.split(",")
        if len(row) != len(pin_table.COLUMNS):
            sys.exit(f"def_digest: unread line '{line}' in {path}")
        pins.setdefault(row[0], []).append(row)
    return pins


def differing_pins(def_file, table_file):
    # a digest cannot tell which pin moved, so each pin is compared with its rows in the table
    text = open(def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    found = {}
    for entry in pin_table.pin_entries(text):
        for row in pin_table.pin_rows(entry, units):
            found.setdefault(row[0], []).append(row)
    expected = table_pins(table_file)
    return [(name, sorted(expected.get(name, [])), sorted(found.get(name, [])))
            for name in sorted(set(expected) | set(found))
            if sorted(expected.get(name, [])) != sorted(found.get(name, []))]


def compare_sections(lines, expect, chosen):
    expected = {}
    for line in read_summary(expect):
        fields = line.split()
        if fields[0] not in SECTIONS + ["all"] or len(fields) not in (2, 3) or fields[0] in expected:
            sys.exit(f"def_digest: unread line '{line}' in {expect}")
        expected[fields[0]] = line
    if sorted(expected) != sorted(SECTIONS + ["all"]):
        sys.exit(f"def_digest: {expect} is not a digest of sections {SECTIONS}")
    found = {line.split()[0]: line for line in lines}
    return [name for name in chosen if expected[name] != found[name]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--expect", help="a digest that this one must equal")
    parser.add_argument("--out", help="file for the digest")
    parser.add_argument("--note", action="append", default=[], help="comment line for --out")
    parser.add_argument("--dump", help="file for the sorted records, to compare two layouts by diff")
    parser.add_argument("--sections", help="comma-separated sections that --expect compares, instead of all")
    parser.add_argument("--pin-table", help="table of the expected pins, to name the pins that differ")
    args = parser.parse_args()
    chosen = args.sections.split(",") if args.sections else None
    if chosen and (not set(chosen) <= set(SECTIONS) or not args.expect):
        parser.error(f"--sections takes names of {SECTIONS} and needs --expect")

    found = records(args.def_file)
    lines = summary(found)
    for line in lines:
        if not chosen or line.split()[0] in chosen:
            print(line)
    if args.dump:
        with open(args.dump, "w") as out:
            for name in SECTIONS:
                for record in found[name]:
                    out.write(f"{name}: {record}\n")
    if args.out:
        with open(args.out, "w") as out:
            for note in args.note:
                out.write(f"# {note}\n")
            out.write("\n".join(lines) + "\n")
    if args.expect and chosen:
        differ = compare_sections(lines, args.expect, chosen)
        pins = differing_pins(args.def_file, args.pin_table) if args.pin_table and "pins" in chosen else []
        for name, table_rows, def_rows in pins:
            print(f"FAIL pin {name} differs from {args.pin_table}")
            for row in table_rows:
                print(f"  table: {','.join(row)}")
            for row in def_rows:
                print(f"  def:   {','.join(row)}")
        if "pins" in differ and args.pin_table and not pins:
            print(f"FAIL pins: every pin equals {args.pin_table}, but the PINS entries differ from the digest")
        if differ or pins:
            print(f"FAIL digest: {', '.join(differ) or 'no section'} differ from {args.expect}")
            return 1
        print(f"PASS digest: {', '.join(chosen)} equal to {args.expect}")
    elif args.expect:
        expected = read_summary(args.expect)
        if len(expected) != len(lines) or any(len(line.split()) not in (2, 3) for line in expected):
            sys.exit(f"def_digest: {args.expect} is not a digest of sections {SECTIONS}")
        differ = [new.split()[0] for old, new in zip(expected, lines) if old != new and new.split()[0] != "all"]
        if not differ and expected != lines:
            differ = ["all"]
        if differ:
            print(f"FAIL base digest: {', '.join(differ)} differ from {args.expect}")
            return 1
        print(f"PASS base digest: equal to {args.expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

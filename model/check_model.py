#!/usr/bin/env python3
import argparse
import filecmp
import os
import sys
import tempfile
import time

import bound
import decoder
import gen_cases
import tables
import transform
from decoder import Header, ListSource, RecordError, SetDecoder
from set_engine import DECISION_CAP
from transform import SIZE

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLIPPED_RECORD = "smooth0_b63_p00.rec"
FLIPPED_WORD = 1
FLIPPED_BIT = 20

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_hex(path):
    with open(path) as source:
        return [int(line, 16) for line in source.read().split()]


def signed(word):
    return -(word & 0x7FFF) if word >> 15 else word


def node_idx(coefficients, side, nx, ny):
    return max(abs(coefficients[y][x]) for y in range(side * ny, side * ny + side)
               for x in range(side * nx, side * nx + side)).bit_length()


def expected_pyramid(coefficients):
    data = []
    for y4 in range(8):
        for x4 in range(8):
            for j in range(2):
                low = node_idx(coefficients, 2, 2 * x4, 2 * y4 + j)
                high = node_idx(coefficients, 2, 2 * x4 + 1, 2 * y4 + j)
                data.append(low | high << 4)
    for side in (4, 8, 16):
        count = SIZE // side
        data.extend(node_idx(coefficients, side, n % count, n // count) for n in range(count * count))
    return data


def check_decisions(decisions, coefficients, min_plane, top):
    if len(decisions) > DECISION_CAP:
        raise RecordError(f"{len(decisions)} decisions")
    header = Header(0, min_plane, top, 0, len(decisions))
    engine = SetDecoder(ListSource(decisions), header)
    engine.run()
    if len(decisions) < DECISION_CAP and not engine.finished:
        raise RecordError(f"sequence stops after {len(decisions)} decisions, before its last plane")
    decoder.check_coefficients(engine, coefficients)


def check_record(words, budget, min_plane, coefficients, decisions, top):
    header, engine = decoder.decode_record(words)
    if (header.budget, header.min_plane, header.top, header.seq) != (budget, min_plane, top, 0):
        raise RecordError(f"header {header}")
    if engine.decisions != decisions[:header.decisions]:
        raise RecordError("decoded decisions differ from the set engine's")
    if header.decisions < len(decisions) and decoder.budget_allows(engine, header, header.decisions + 1):
        raise RecordError(f"record stops at {header.decisions} decisions, within its budget")
    decoder.check_coefficients(engine, coefficients)
    return header


def load_case(cases, name):
    pixels = read_hex(os.path.join(cases, name + ".pix"))
    words = read_hex(os.path.join(cases, name + ".coef"))
    coefficients = [[signed(words[SIZE * y + x]) for x in range(SIZE)] for y in range(SIZE)]
    return pixels, coefficients


def check_case(cases, name, stored_bounds):
    pixels, coefficients = load_case(cases, name)
    if len(pixels) != SIZE * SIZE or max(pixels) > 4095:
        fail(f"{name}.pix")
        return 0
    if transform.forward(pixels) != coefficients:
        fail(f"{name}.coef differs from the transform of {name}.pix")
    if read_hex(os.path.join(cases, name + ".pyr")) != expected_pyramid(coefficients):
        fail(f"{name}.pyr")
    check_stored_values(name, pixels, stored_bounds)
    top = max(abs(v) for row in coefficients for v in row).bit_length()

    sequences = {}
    for plane in gen_cases.DECISION_PLANES:
        values = read_hex(os.path.join(cases, f"{name}_p{plane:02d}.dec"))
        sequences[plane] = values[1:]
        try:
            if values[0] != len(values) - 1:
                raise RecordError("count line")
            check_decisions(sequences[plane], coefficients, plane, top)
        except RecordError as error:
            fail(f"{name}_p{plane:02d}.dec: {error}")

    count = 0
    for budget, plane in gen_cases.CONFIGURATIONS:
        file_name = f"{name}_b{budget:02d}_p{plane:02d}.rec"
        values = read_hex(os.path.join(cases, file_name))
        length = values[0]
        try:
            if len(values) != gen_cases.RECORD_LINES or not 1 <= length <= 64 or any(values[1 + length:]):
                raise RecordError("record file layout")
            check_record(values[1:1 + length], budget, plane, coefficients, sequences[plane], top)
            count += 1
        except RecordError as error:
            fail(f"{file_name}: {error}")
    return count


def stored_values(pixels):
    array = transform.level_shift(pixels)
    for level in range(transform.LEVELS):
        length = SIZE >> level
        for name, pass_function in (("rows", transform.rows_pass), ("columns", transform.columns_pass)):
            pass_function(array, length, transform.forward_1d)
            for y in range(length):
                for x in range(length):
                    yield level + 1, name, x, y, array[y][x]


def check_stored_values(name, pixels, stored_bounds):
    for level, pass_name, x, y, value in stored_values(pixels):
        if abs(value) > stored_bounds[(level, pass_name, x, y)]:
            fail(f"{name}: level {level} {pass_name} value {value} at ({x}, {y}) exceeds its bound")
            return


def check_bounds(cases):
    final, stored, best, candidates = bound.peak_tile()
    largest = max(stored)
    print(f"bound: largest {float(largest[0]):.3f} at level {largest[1]} {largest[2]} ({largest[3]}, {largest[4]}), "
          f"peak tile gives {candidates[-1][3]}")
    if largest[0] > transform.MAGNITUDE_LIMIT:
        fail("a stored value may need more than 15 magnitude bits")
    if candidates[-1][0] > best[0]:
        fail("the peak tile exceeds its own bound")
    peak_pixels, _ = load_case(cases, "peak")
    if peak_pixels != candidates[-1][2]:
        fail("peak.pix is not the maximizing tile")
    return {(level, name, x, y): value for value, level, name, x, y in stored}


def check_corruption(cases):
    name = FLIPPED_RECORD.split("_b")[0]
    budget = int(FLIPPED_RECORD.split("_b")[1][:2])
    plane = int(FLIPPED_RECORD.split("_p")[-1][:2])
    _, coefficients = load_case(cases, name)
    decisions = read_hex(os.path.join(cases, f"{name}_p{plane:02d}.dec"))[1:]
    values = read_hex(os.path.join(cases, FLIPPED_RECORD))
    words = values[1:1 + values[0]]
    top = max(abs(v) for row in coefficients for v in row).bit_length()
    words[FLIPPED_WORD] ^= 1 << FLIPPED_BIT
    try:
        check_record(words, budget, plane, coefficients, decisions, top)
    except RecordError as error:
        print(f"corrupted record: rejected ({error})")
        return
    fail(f"{FLIPPED_RECORD} with bit {FLIPPED_BIT} of word {FLIPPED_WORD} flipped passes the record check")


def compare_trees(expected, actual, label):
    names = sorted(os.listdir(expected))
    present = sorted(os.listdir(actual))
    if names != present:
        fail(f"{label}: file lists differ ({sorted(set(names) ^ set(present))[:5]})")
    _, mismatch, errors = filecmp.cmpfiles(expected, actual, names, shallow=False)
    for file_name in mismatch + errors:
        fail(f"{label}: {file_name} differs from a fresh generation")
    return len(names)


def check_generated(cases, scratch):
    tab = tables.build_tab()
    mps_next = tables.build_mps_next()
    lps_next = tables.build_lps_next()
    tables.write_package(os.path.join(scratch, "coder_tables_pkg.sv"), tab, mps_next, lps_next)
    tables.write_python(os.path.join(scratch, "coder_tables.py"), tab, mps_next, lps_next)
    for folder, file_name in (("rtl", "coder_tables_pkg.sv"), ("model", "coder_tables.py")):
        if not filecmp.cmp(os.path.join(scratch, file_name), os.path.join(ROOT, folder, file_name), shallow=False):
            fail(f"{folder}/{file_name} differs from a fresh generation")

    fresh = os.path.join(scratch, "cases")
    gen_cases.generate(fresh, quiet=True)
    return compare_trees(fresh, cases, "cases")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()
    start = time.time()

    with tempfile.TemporaryDirectory() as scratch:
        count = check_generated(args.cases, scratch)
    print(f"regeneration: {count} files compared")

    stored_bounds = check_bounds(args.cases)

    names = [name for name, _ in gen_cases.tiles.all_tiles()]
    records = sum(check_case(args.cases, name, stored_bounds) for name in names)
    print(f"round trip: {records} records of {len(names)} tiles decoded and checked")

    check_corruption(args.cases)

    print(f"check_model: {len(failures)} failures, {time.time() - start:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import sys
import time
from fractions import Fraction

import transform
from transform import LEVELS, SIZE, mirror

# linear weights are kept as integers scaled by 2^36, which every weight of
# the three levels divides exactly (2^-6 per one-dimensional pass)
SCALE_BITS = 36
SCALE = 1 << SCALE_BITS
HALF_RANGE = 2048


class Form:
    __slots__ = ("weights", "error")

    def __init__(self, weights, error):
        self.weights = weights
        self.error = error

    def bound(self):
        total = sum(abs(w) for w in self.weights.values())
        return Fraction(total * HALF_RANGE, SCALE) + self.error


def combine(terms, divisor):
    weights = {}
    for factor, form in terms:
        for key, value in form.weights.items():
            weights[key] = weights.get(key, 0) + factor * value
    result = {}
    for key, value in weights.items():
        assert value % divisor == 0
        if value:
            result[key] = value // divisor
    error = sum(abs(factor) * form.error for factor, form in terms) / divisor + 1
    return Form(result, error)


def forward_1d(signal):
    length = len(signal)
    half = length // 2
    high = []
    for j in range(half):
        terms = [
            (16, signal[2 * j + 1]),
            (-9, signal[mirror(2 * j, length)]),
            (-9, signal[mirror(2 * j + 2, length)]),
            (1, signal[mirror(2 * j - 2, length)]),
            (1, signal[mirror(2 * j + 4, length)]),
        ]
        high.append(combine(terms, 16))
    low = []
    for j in range(half):
        previous = high[j - 1] if j > 0 else high[0]
        low.append(combine([(4, signal[2 * j]), (1, previous), (1, high[j])], 4))
    return low + high


def band_name(x, y):
    level = transform.band_level(x, y)
    if level == 0:
        return "LL3"
    side = 32 >> (4 - level)
    horizontal = "H" if x >= side else "L"
    vertical = "H" if y >= side else "L"
    return f"{horizontal}{vertical}{4 - level}"


def stored_bounds():
    array = [[Form({SIZE * y + x: SCALE}, Fraction(0)) for x in range(SIZE)] for y in range(SIZE)]
    stored = []
    for level in range(LEVELS):
        length = SIZE >> level
        for name, pass_function in (("rows", transform.rows_pass), ("columns", transform.columns_pass)):
            pass_function(array, length, forward_1d)
            for y in range(length):
                for x in range(length):
                    stored.append((array[y][x].bound(), level + 1, name, x, y))
    return array, stored


def sign_tile(weights, polarity):
    pixels = []
    for index in range(SIZE * SIZE):
        weight = weights.get(index, 0) * polarity
        pixels.append(4095 if weight > 0 else 0)
    return pixels


def peak_tile():
    final, stored = stored_bounds()
    best = max(((final[y][x].bound(), x, y) for y in range(SIZE) for x in range(SIZE)))
    _, x, y = best
    candidates = []
    for polarity in (1, -1):
        pixels = sign_tile(final[y][x].weights, polarity)
        value = transform.forward(pixels)[y][x]
        candidates.append((abs(value), polarity, pixels, value))
    candidates.sort(key=lambda item: (item[0], item[1]))
    return final, stored, best, candidates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--all", action="store_true", help="also drive the sign tile of every final position")
    args = parser.parse_args()

    start = time.time()
    final, stored, best, candidates = peak_tile()

    largest = max(stored)
    print(f"largest stored bound {float(largest[0]):.3f} ({largest[0]}) at level {largest[1]} {largest[2]} pass, x {largest[3]} y {largest[4]}")
    print("largest stored bound by pass:")
    passes = {}
    for value, level, name, x, y in stored:
        passes[(level, name)] = max(passes.get((level, name), (0, 0, 0)), (value, x, y))
    for (level, name), (value, x, y) in passes.items():
        print(f"  level {level} {name:7s} {float(value):10.3f}  at x {x} y {y}")
    print(f"largest final bound {float(best[0]):.3f} at x {best[1]} y {best[2]} ({band_name(best[1], best[2])})")

    print("largest final bound by band:")
    bands = {}
    for y in range(SIZE):
        for x in range(SIZE):
            name = band_name(x, y)
            bands[name] = max(bands.get(name, (0, 0, 0)), (final[y][x].bound(), x, y))
    for name in sorted(bands, key=lambda item: -bands[item][0]):
        value, x, y = bands[name]
        total = sum(abs(w) for w in final[y][x].weights.values()) / SCALE
        print(f"  {name:4s} {float(value):10.3f}  A {total:.6f}  R {float(final[y][x].error):.4f}  at x {x} y {y}")

    for magnitude, polarity, pixels, value in candidates:
        high = sum(1 for p in pixels if p == 4095)
        print(f"sign tile, polarity {polarity:+d}: coefficient ({best[1]}, {best[2]}) = {value}, {high} pixels at 4095")

    if args.all:
        peak = (0, 0, 0, 0)
        for y in range(SIZE):
            for x in range(SIZE):
                for polarity in (1, -1):
                    value = transform.forward(sign_tile(final[y][x].weights, polarity))[y][x]
                    peak = max(peak, (abs(value), x, y, polarity))
        print(f"largest coefficient over every position's sign tile: {peak[0]} at x {peak[1]} y {peak[2]}, polarity {peak[3]:+d}")

    print(f"time {time.time() - start:.1f} s")
    return 0 if largest[0] <= transform.MAGNITUDE_LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())

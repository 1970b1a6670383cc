import random

import arith
import bound
import encoder
import transform
from set_engine import SetEngine
from transform import SIZE

PIXEL_MAX = 4095


def clip(value):
    return min(PIXEL_MAX, max(0, value))


def smooth(seed):
    rng = random.Random(seed)

    # gradient
    base = rng.randint(1200, 2800)
    slope_x = rng.randint(-30, 30)
    slope_y = rng.randint(-30, 30)
    image = [[base + slope_x * (x - 16) + slope_y * (y - 16) for x in range(SIZE)] for y in range(SIZE)]

    # blobs, a smooth quartic bump each
    for _ in range(rng.randint(2, 4)):
        cx = rng.randint(-4, 35)
        cy = rng.randint(-4, 35)
        radius2 = rng.randint(6, 18) ** 2
        amplitude = rng.randint(-900, 900)
        for y in range(SIZE):
            for x in range(SIZE):
                distance2 = (x - cx) ** 2 + (y - cy) ** 2
                if distance2 < radius2:
                    image[y][x] += amplitude * (radius2 - distance2) ** 2 // radius2 ** 2

    # texture from a coarse grid, bilinear
    grid = [[rng.randint(-70, 70) for _ in range(5)] for _ in range(5)]
    for y in range(SIZE):
        for x in range(SIZE):
            gx, fx = divmod(x, 8)
            gy, fy = divmod(y, 8)
            total = (grid[gy][gx] * (8 - fx) * (8 - fy) + grid[gy][gx + 1] * fx * (8 - fy)
                     + grid[gy + 1][gx] * (8 - fx) * fy + grid[gy + 1][gx + 1] * fx * fy)
            image[y][x] += total // 64

    # noise
    return [clip(image[y][x] + rng.randint(-6, 6)) for y in range(SIZE) for x in range(SIZE)]


def flat_detail():
    pixels = [3000] * (SIZE * SIZE)
    pixels[SIZE * 9 + 13] += 6
    return pixels


def ramp():
    return [(PIXEL_MAX * x + 15) // 31 for y in range(SIZE) for x in range(SIZE)]


def checker():
    return [PIXEL_MAX if (x + y) & 1 else 0 for y in range(SIZE) for x in range(SIZE)]


def noise():
    rng = random.Random(7)
    return [rng.randrange(PIXEL_MAX + 1) for _ in range(SIZE * SIZE)]


def from_coefficients(coefficients):
    pixels = transform.inverse(coefficients)
    assert all(0 <= p <= PIXEL_MAX for p in pixels), (min(pixels), max(pixels))
    assert transform.forward(pixels) == coefficients
    return pixels


# magnitude of the single coefficient of a 4x4 block, by band level
SPARSE_MAGNITUDES = {0: 1024, 1: 512, 2: 512, 3: 256}


def sparse():
    rng = random.Random(11)
    coefficients = [[0] * SIZE for _ in range(SIZE)]
    for by in range(8):
        for bx in range(8):
            x = 4 * bx + rng.randrange(4)
            y = 4 * by + rng.randrange(4)
            magnitude = SPARSE_MAGNITUDES[transform.band_level(x, y)]
            coefficients[y][x] = magnitude if rng.randrange(2) else -magnitude
    return from_coefficients(coefficients)


def scattered(seed, side, count, magnitude):
    rng = random.Random(seed)
    coefficients = [[0] * SIZE for _ in range(SIZE)]
    for by in range(0, SIZE, side):
        for bx in range(0, SIZE, side):
            for place in rng.sample(range(side * side), count):
                x = bx + place % side
                y = by + place // side
                value = magnitude(rng, transform.band_level(x, y))
                coefficients[y][x] = value if rng.randrange(2) else -value
    return from_coefficients(coefficients)


# more tiles that reach the decision cap at lowest plane 0 within a budget of 63
def pairs():
    return scattered(21, 4, 2, lambda rng, level: SPARSE_MAGNITUDES[level])


def scatter():
    return scattered(37, 2, 1, lambda rng, level: 1 << rng.randint(3, 9))


# a smooth tile about mid-scale, its magnitudes cut to whole multiples of 2^shift and scaled up
def coarse(seed, shift, scale):
    pixels = smooth(seed)
    mean = sum(pixels) // len(pixels)
    coefficients = transform.forward([p - mean + 2048 for p in pixels])
    for row in coefficients:
        for x, value in enumerate(row):
            magnitude = (abs(value) >> shift) << (shift + scale)
            row[x] = -magnitude if value < 0 else magnitude
    return from_coefficients(coefficients)


# one 4x4 block of HH1, all significant at the top plane
FULL_BLOCK_ORIGIN = 16
FULL_BLOCK_MAGNITUDE = 1000


def full_block():
    coefficients = [[0] * SIZE for _ in range(SIZE)]
    for y in range(FULL_BLOCK_ORIGIN, FULL_BLOCK_ORIGIN + 4):
        for x in range(FULL_BLOCK_ORIGIN, FULL_BLOCK_ORIGIN + 4):
            coefficients[y][x] = -FULL_BLOCK_MAGNITUDE if (x + y) & 1 else FULL_BLOCK_MAGNITUDE
    return from_coefficients(coefficients)


# a coefficient of random size in a level 1 band, or in a level 2 band for one in four
def band_coefficient(rng, coefficients):
    if rng.randrange(4) == 0:
        x, y = rng.choice([(rng.randrange(8, 16), rng.randrange(8)), (rng.randrange(8), rng.randrange(8, 16)),
                           (rng.randrange(8, 16), rng.randrange(8, 16))])
    else:
        x, y = rng.choice([(rng.randrange(16, 32), rng.randrange(16)), (rng.randrange(16), rng.randrange(16, 32)),
                           (rng.randrange(16, 32), rng.randrange(16, 32))])
    coefficients[y][x] = rng.choice((-1, 1)) * (1 << rng.randint(4, 9))


# a few coefficients of random size in the level 1 and level 2 bands
def bands(seed):
    rng = random.Random(seed)
    while True:
        coefficients = [[0] * SIZE for _ in range(SIZE)]
        for _ in range(rng.randint(3, 14)):
            band_coefficient(rng, coefficients)
        if rng.randrange(3) == 0:
            coefficients[rng.randrange(16)][rng.randrange(16, 32)] = 1024
        try:
            return from_coefficients(coefficients)
        except AssertionError:
            continue


# The same pattern, one coefficient added at a time until the tile reaches the
# decision cap at lowest plane 0. A coefficient that takes a pixel out of range
# is drawn again.
def bands_capped(seed):
    rng = random.Random(seed)
    coefficients = [[0] * SIZE for _ in range(SIZE)]
    if rng.randrange(3) == 0:
        coefficients[rng.randrange(16)][rng.randrange(16, 32)] = 1024
    while True:
        kept = [row[:] for row in coefficients]
        band_coefficient(rng, coefficients)
        try:
            pixels = from_coefficients(coefficients)
        except AssertionError:
            coefficients = kept
            continue
        if encoder.decision_sequence(coefficients, 0)[1]:
            return pixels


# Every 8x8 node but node 0 has its top two 4x4 quadrants filled and its
# bottom two empty, so Q4 holds 34 sets at plane 4, and one more coefficient
# at (1, 21) makes 4x4 node 40 split after a long run of sets that do not.
def late_split(seed, magnitude, extra):
    rng = random.Random(seed)
    coefficients = [[0] * SIZE for _ in range(SIZE)]
    for y8 in range(4):
        for x8 in range(4):
            if x8 == 0 and y8 == 0:
                continue
            for qx in range(2):
                for y in range(4):
                    for x in range(4):
                        value = rng.randint(magnitude // 4, magnitude)
                        coefficients[8 * y8 + y][8 * x8 + 4 * qx + x] = value if rng.randrange(2) else -value
    coefficients[21][1] = extra
    return from_coefficients(coefficients)


# LL3 and the three level-3 bands significant at the top plane
def ll3_bands():
    coefficients = [[0] * SIZE for _ in range(SIZE)]
    for x, y in ((0, 0), (4, 0), (0, 4), (4, 4)):
        coefficients[y][x] = 1000
    return from_coefficients(coefficients)


def peak():
    _, _, _, candidates = bound.peak_tile()
    return candidates[-1][2]


def coder_copy(coder):
    copy = arith.Encoder()
    copy.state = coder.state[:]
    copy.mps = coder.mps[:]
    copy.low = coder.low
    copy.range = coder.range
    copy.first = coder.first
    copy.outstanding = coder.outstanding
    return copy


# the coder after one more bin, or None if a renormalization writes a bit
def coder_kept(coder, bin_value, context):
    trial = coder_copy(coder)
    trial.encode(bin_value, context)
    return trial if trial.outstanding == coder.outstanding + trial.renorms else None


# the most bins, up to depth, that leave every renormalization outstanding
def outstanding_depth(coder, context, depth):
    best = 0
    for bin_value in (0, 1):
        trial = coder_kept(coder, bin_value, context) if depth > 0 else None
        if trial is not None:
            best = max(best, 1 + outstanding_depth(trial, context, depth - 1))
    return best


# Positive coefficients of idx 7 in the level-1 bands. Their bit 5, refined in one run of
# plane 5, is chosen so that the coder's interval straddles its midpoint until CARRY_RUN
# renormalizations are outstanding, and then so that every bin writes bits. The packer spends
# about ten cycles on the long event while an event a cycle queues up behind it.
CARRY_COUNT = 340
CARRY_PLANE = 5
CARRY_RUN = 300
CARRY_LOOK_AHEAD = 8


def carry(seed):
    rng = random.Random(seed)
    coefficients = [[0] * SIZE for _ in range(SIZE)]
    places = rng.sample([(x, y) for y in range(SIZE) for x in range(SIZE) if x >= 16 or y >= 16], CARRY_COUNT)
    for x, y in places:
        coefficients[y][x] = rng.randint(1 << (CARRY_PLANE + 1), (1 << (CARRY_PLANE + 2)) - 1)

    engine = SetEngine(coefficients, 0)
    decisions = engine.run()
    refined = [(x, y) for x, y, added in engine.lsp if added == CARRY_PLANE + 1]
    start = [number for number, decision in enumerate(decisions) if decision & 0xF == 9][0]
    coder = arith.Encoder()
    for decision in decisions[:start]:
        coder.encode(decision >> 4, decision & 0xF)

    reached = False
    for x, y in refined:
        reached = reached or coder.outstanding >= CARRY_RUN
        choices = []
        for bin_value in (0, 1):
            trial = coder_kept(coder, bin_value, 9)
            if reached:
                choices.append((int(trial is None), bin_value))
            else:
                choices.append((-1 if trial is None else outstanding_depth(trial, 9, CARRY_LOOK_AHEAD), bin_value))
        _, bin_value = max(choices)
        coder.encode(bin_value, 9)
        coefficients[y][x] = coefficients[y][x] & ~(1 << CARRY_PLANE) | bin_value << CARRY_PLANE
    return from_coefficients(coefficients)


def all_tiles():
    tiles = [(f"smooth{n}", smooth(100 + n)) for n in range(4)]
    tiles += [
        ("flat", [2048] * (SIZE * SIZE)),
        ("flat_detail", flat_detail()),
        ("high", [PIXEL_MAX] * (SIZE * SIZE)),
        ("low", [0] * (SIZE * SIZE)),
        ("checker", checker()),
        ("ramp", ramp()),
        ("noise", noise()),
        ("sparse", sparse()),
        ("peak", peak()),
        ("full_block", full_block()),
        ("pairs", pairs()),
        ("scatter", scatter()),
        ("coarse2", coarse(102, 3, 2)),
        ("coarse3", coarse(103, 3, 1)),
        ("bands", bands(509)),
        ("bands_capped", bands_capped(509)),
        ("late_split", late_split(0, 255, 16)),
        ("late_split2", late_split(2, 296, 2)),
        ("ll3_bands", ll3_bands()),
        ("carry", carry(0)),
    ]
    return tiles

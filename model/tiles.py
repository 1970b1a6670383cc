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


# Two tiles at the cap, typed in as pixels. In stripes the energy sits in
# whole bands as horizontal stripes, and only three bins are refined at plane
# 9. In top_split only LL3 splits at the top plane, so its top planes hold few
# decisions.
STRIPES = """\
528 528 528 528 528 528 528 528 528 529 52a 52b 52b 52a 524 531 505 500 502 50d 514 508 4f9 4ea 4f1 4ff 582 4ca 4cf 4c9 4da 4db
8c6 8c8 8cb 8dd 8c6 8cc 8cb 8cc 8cc 8cd 8ce 8ce 8cf 8d2 8d8 8c5 8f3 900 8e3 8cf 8ba 8ae 8a6 8a0 8a4 89a 8dd 8a6 8d3 8ae 894 88c
518 520 529 54b 51d 521 527 528 527 528 529 52a 52b 52b 528 52c 510 529 503 50f 51a 515 50d 510 510 4fa 4e6 4ee 4fc 504 509 50b
8e1 8e7 8dc 8ea 8cb 8a8 8d2 8d3 8cc 8c5 8cf 8cf 8cf 8d0 8cf 8d2 8c4 8c9 8ac 8b8 8c4 8b9 8ab 8ad 8b2 8b0 8a4 8a8 8a1 8c8 89e 89e
50c 52f 53d 53b 534 4f2 536 52e 527 527 52a 52b 52c 52d 52d 52e 52c 520 515 51d 524 515 504 502 508 51c 529 514 4fa 53c 4ed 4eb
8f1 8b9 8c5 8d3 8e1 8c0 8e4 8b2 8c5 904 8bc 8c8 8d4 8d1 8cf 8c6 8c7 8ce 8d7 8ca 8bc 8bd 8bf 8b7 8a6 8b3 8c7 8c0 8b6 8b7 8c7 8c9
556 534 4f5 515 542 54b 546 4f6 51e 58e 50a 51d 531 52e 525 51a 517 532 548 52f 513 521 52f 523 4ff 507 515 511 510 533 539 53e
8e1 8d9 8c3 8a8 8e8 8eb 8e0 8b8 8d2 908 8c2 8c9 8d0 8e2 8c0 8d9 8bd 8ce 8d7 8b5 896 8b0 8ce 8a7 8ae 8cd 8b6 8be 8c6 8c8 8d0 8d1
518 530 54e 4fd 542 534 529 52c 532 533 532 52c 524 548 514 54b 51e 519 51a 537 54e 534 513 518 50e 546 517 526 530 516 514 511
8b1 8cb 8e5 890 89f 8a6 8b2 8a4 89f 8f0 8c8 8c7 8c1 8d4 8c0 8e4 8ca 8c6 8c1 8bd 8bd 8d0 8e5 8b0 8f4 905 8d6 8c7 8c0 8fb 8dd 8e1
506 513 524 51d 52a 514 4f7 4cb 4ca 56b 51b 51b 513 51a 523 529 52c 529 529 537 54a 55c 56e 503 588 56d 549 532 51f 50d 4ff 4fb
8a5 8a4 8a5 8d7 8b2 8ca 8e7 90a 8d6 924 8e8 8c4 8a0 8cd 8ba 8b9 8d5 8d8 8da 8dd 8ed 8f8 902 8c0 90c 8f6 8e2 8d5 8c9 88a 8af 8ad
4fa 4fb 4fe 4f9 511 507 50b 4f9 50e 546 56e 531 4ec 536 506 505 534 53c 540 538 549 54a 549 547 543 53b 531 526 51a 51b 503 500
865 87a 890 894 8a2 8c5 8b5 89c 8c5 905 915 8e2 8a3 8bb 894 8f2 8c2 8d0 8da 900 8e5 8f4 905 931 90a 8ff 8ea 8c2 8a2 8b5 8c0 8c0
4e0 4dd 4dd 4eb 4fd 509 522 504 52a 57c 565 544 51a 50d 50e 509 538 53f 542 536 552 568 57e 5c2 593 579 55c 55a 559 543 52d 51f
882 85f 872 883 899 8a6 8bd 8f2 8fc 865 8d5 8d1 8cf 8ba 8b2 8b7 8d7 8d9 8d8 8f5 8ea 90f 929 981 944 929 8ff 8cf 8a7 89f 8a3 8bb
4dd 4a3 4c8 4d9 4f0 4fe 509 551 51f 565 549 547 53a 51f 50b 51b 530 532 531 557 540 56d 584 596 5a6 57f 54b 522 501 4ee 4e5 4d9
873 879 8b6 8a8 892 894 899 8c2 8a5 8d2 8d1 8ec 8ed 8c2 89d 8bd 8e2 8e0 8d8 92e 8e9 8d0 8ed 87d 8a9 8b6 8c7 8b1 898 89a 89c 8bf
4c6 4d1 4e1 4eb 4f1 4ef 4ec 4ea 4ee 501 51a 53d 54f 521 4f7 51a 546 542 534 59b 533 51d 4f9 4a7 545 528 500 4f3 4f4 507 51b 565
87e 887 88e 897 8a1 8a7 8ab 8ab 8b6 8c0 8d1 8b6 8e5 8ac 876 885 8a6 8ba 8ca 90c 8d4 8bc 89e 879 8dc 8d5 8af 89f 89d 8ab 8e7 917
4f3 4f1 4f2 4fc 50a 518 526 532 53b 543 546 4e7 533 558 574 549 516 510 519 525 52c 519 509 51c 530 53d 519 504 4fd 502 55b 567
8a7 8a4 8a2 8b1 8b6 8c1 8cc 8d8 8e2 8e8 8ea 8b9 8e2 8df 8de 8de 8e3 8d2 8c4 8bd 8c8 8cb 8d5 8fc 909 8b3 8c1 8a0 899 8a3 8de 8e8
510 50e 50c 51f 518 51d 523 52b 533 538 53d 547 547 51b 4fb 52e 563 549 521 51d 51b 501 4e9 4eb 4f3 507 4f0 4e9 4e7 4f8 50b 510
8c5 8c1 8cd 8a8 8cd 8ca 8c7 8c8 8c1 8cc 8d4 8df 8da 8cd 8c3 8f8 8e1 8cf 89a 8a9 8bb 8a3 892 889 884 889 87c 89a 87f 8b5 8e4 8c2
528 527 525 52e 51d 524 528 519 50c 517 525 523 523 53e 551 573 50d 50a 4d6 4f0 50d 503 4ee 4df 4d2 4c7 4c1 500 4c7 4d1 4da 486
8b4 8fd 8bf 8d9 8e3 8e0 8e2 8d7 92c 8f4 8cb 8c4 8c6 8b9 8ad 8cd 8aa 8bf 8aa 8a0 890 8b6 874 871 86d 85e 84f 868 83e 836 831 833
4fd 581 511 517 521 53d 552 4df 524 50d 52c 528 527 538 543 529 510 528 539 509 4d1 51b 4b5 4be 4c6 4b5 49d 489 479 471 46d 45e
89a 8f2 8c2 8c0 8c2 8e0 8f6 8a3 8b0 8f4 8b7 8c3 8ce 8d9 8de 8d2 8cb 8b4 8c9 8a8 8a0 899 8b7 894 86b 859 84d 839 834 82f 831 80f
53e 538 52e 51f 518 532 549 53e 523 50c 52a 52b 52c 52f 532 539 538 505 504 4ec 502 4ff 4ce 4c9 4c9 4c0 4b7 4b0 4ad 4b2 4b8 481
8e3 8d4 8d6 8dd 8e5 8e6 8e2 8dd 8c8 8be 8cf 8cb 8d3 8d7 8d6 8c8 8b1 919 873 8c5 893 88e 88d 87e 86d 861 857 863 849 85c 853 835
537 538 533 519 506 51b 533 52e 525 527 52c 522 530 535 535 525 512 56b 504 4ec 504 4ec 4ff 4e5 4c8 4b7 4ab 4c8 496 4b5 49d 49e
8da 8d6 8d8 8f8 911 8f7 8d4 8cb 8ca 8ca 8c5 8ea 8c9 8bc 8af 8af 8b1 920 8a8 88b 890 89c 82a 847 86c 860 84d 87d 854 804 85a 862
"""

TOP_SPLIT = """\
025 041 136 2e4 3df 530 65e 743 7eb 85a 892 889 868 860 855 802 811 796 873 830 7e4 7e6 7fc 7e0 809 807 803 802 802 802 802 802
0a4 144 1e4 287 450 53a 601 70d 7f0 83c 853 87f 894 871 841 7e1 81d 80f 7f8 7fc 807 818 822 83e 800 806 810 812 811 818 80e 80e
1f1 20f 2b3 3c6 48f 591 686 755 7f9 85b 896 8c6 8d0 88c 843 73f 858 8b4 779 7c0 82d 86a 884 849 827 823 82b 830 836 832 82d 82c
2ae 2d4 36b 497 527 59f 6c7 778 801 868 898 86e 81a 79f 74e 79b 826 880 7d6 7fd 816 7f5 7df 80e 83c 849 84e 86e 871 81f 85d 85b
37a 3b5 43b 56b 5d1 5d9 713 79f 812 85b 88e 8d1 8e2 84b 7b9 7bd 833 838 84d 81c 7fe 85b 8b7 896 861 866 87b 897 8ad 820 896 893
48f 50d 558 5df 673 6f5 7bc 7f1 83a 84e 85d 887 891 813 79d 7bf 80c 856 838 7fd 86d 8c5 8c6 84f 8b3 8b6 8bf 84f 8db 892 8e0 8e1
5bc 666 67a 664 70f 799 786 7c7 861 853 82c 83e 842 7ec 7a1 7cd 810 80d 828 79f 83e 8c8 8ca 81f 8fc 8fb 8f3 828 8f4 906 917 91b
6f5 72a 6f7 70f 7a7 7f2 7b0 830 792 82c 8a5 890 84c 813 7e2 7dc 7fc 872 8e6 871 84d 8a4 8be 848 8ae 8c0 8d3 929 8d3 907 90e 915
800 813 82b 828 823 82f 842 82b 875 86f 836 84b 860 847 823 808 7f1 7d8 7d5 846 859 885 8ab 8dc 8fd 8e9 8cc 99e 8d0 8fb 8ee 8f2
898 83a 88b 87c 864 85e 86b 863 889 825 856 844 836 822 828 806 804 80c 825 7ad 89d 89d 89c 8ce 8e4 8cf 8d2 961 8eb 8a1 8f4 8f5
8db 834 8b0 896 882 87f 880 878 86b 86e 83d 81c 803 7df 814 818 819 811 814 836 870 881 88c 8a3 8b9 8c4 8c9 8ca 8c8 8de 8bd 8bc
8bd 85e 8a3 896 88d 890 88e 890 866 888 7db 7c2 7bd 7f0 7cd 865 813 812 813 836 86a 86d 87a 874 86e 8ff 87f 885 8a1 8ae 89a 897
87d 87e 880 882 886 893 899 887 866 8d7 7ff 7e5 7d9 733 7dd 8c2 80b 807 808 831 85c 854 866 848 829 91b 82e 84f 86f 874 870 870
861 86d 869 85f 873 899 8b7 859 883 89b 800 7e8 7e1 78a 7ed 876 814 808 7fd 814 82e 876 839 826 80c 896 813 828 83c 83c 83b 84d
846 847 849 846 851 88f 8c6 82d 898 84d 807 7fa 800 802 807 813 819 804 7f2 808 824 821 83c 81d 7fc 7fb 804 809 80d 80b 808 82a
821 815 808 86c 80f 7d1 7a9 802 85b 89a 8c6 890 847 835 81c 801 803 7fc 7f0 7af 783 7da 82a 7f9 7dd 7c1 7e5 7db 7ea 7f8 805 7a2
800 7ef 7da 872 7e4 826 864 84a 84a 810 7ed 839 885 864 828 804 7eb 7e7 7e8 7da 7d7 822 827 7d9 7d3 7b8 7d3 7d6 7d9 7d6 7d3 7f5
7f2 7e7 7c4 8f8 7e6 806 832 826 832 894 8d8 862 7e6 7f9 824 80f 7ee 7e7 7c6 7d6 80d 7d9 839 879 7c7 80d 7d3 840 7e8 7f8 7fc 811
7ed 81b 82e 813 85f 82f 7fd 809 81d 805 7f8 836 86d 84c 817 805 7f4 7f2 7ac 7d3 80e 864 86b 83c 84d 835 818 8c0 814 828 83d 842
818 7e5 829 7ed 818 8ac 8a3 862 809 7f4 7fb 83a 835 81c 7fd 802 809 77d 7e2 86c 80d 85f 891 89a 8b5 869 88e 8df 872 84b 884 884
7f6 80a 7ee 7dc 7c5 81f 790 7be 7f5 7f9 7f3 834 7fa 7f7 7f0 7e2 7d7 801 7df 8ce 80b 859 8a5 8be 8c2 8fa 8b9 8bd 8c2 870 8be 8be
801 801 7e3 7d9 7c8 7ff 7b3 7bd 7e1 7f8 80d 764 816 811 81d 812 80a 830 82d 8a8 823 814 82f 858 86b 83b 89a 8a0 8b8 894 8c9 8cd
80d 7f9 7df 7da 7dc 7df 7e0 7c8 7cc 7b9 7ab 7e7 7bf 806 849 844 836 856 871 852 830 843 851 817 7e2 820 831 863 891 8ad 8bc 8c1
81b 7f7 7cb 7d2 7e0 7d2 7d9 7ee 7a6 79b 796 7b0 791 851 83c 7b7 741 7c7 86a 843 801 82e 772 786 865 809 870 86d 872 88c 8aa 8a2
81b 7f8 7cd 7cf 7d9 7dc 7d6 7ad 7a2 79a 794 789 76f 86a 81f 801 7dc 818 84e 80f 7d8 917 888 82a 8f4 7fd 8b8 883 85b 86b 887 86e
7e2 7fe 817 7ee 7b6 7d6 77f 779 79a 7b9 7cc 76e 789 822 80a 7de 7b3 80b 83f 81d 7f9 8b6 872 84a 8c7 842 8a5 887 863 878 813 864
7b4 804 853 806 79a 7d0 73a 759 78f 7c8 7ea 7cd 78a 7ba 7ec 7c0 79b 807 831 833 827 83b 855 86a 87a 884 888 883 86e 8a5 7f9 7cb
7e2 7ff 819 7ec 7b1 7d3 779 793 769 7c1 815 7e3 78b 795 7a4 810 871 802 847 83a 836 832 854 873 87e 857 8a2 88d 86f 897 844 81f
81b 7f8 7cc 7c9 7cf 7d7 7cd 7cc 742 7bc 831 7e8 780 7a8 77a 79b 7c7 816 816 82d 83e 84b 859 86f 888 834 8b7 892 86d 882 8a1 886
821 7f7 7c4 7d4 7d2 755 6ed 724 737 7ea 821 7e5 79c 724 810 80c 7fa 80d 805 829 84b 855 858 86a 86a 844 7e4 81f 86e 87e 88b 8f4
81a 7f8 7cc 7c7 7ce 7e2 7e0 77f 736 802 809 7a4 744 7f1 83e 846 828 809 7f8 824 855 85c 856 84e 84a 920 866 869 86f 88a 8a4 889
81a 7f8 7cc 7c7 7ce 7e4 7e3 775 735 80b 804 79c 73d 7fb 857 84e 834 88d 8db 87d 811 82e 856 81d 7ea 90c 85c 869 86f 88b 8a4 889
"""


# A sparse tile whose decision queue runs empty for two cycles in a row
# (plane 6, Q16 step) when it is coded into an idle coder, typed in as pixels.
QUEUE_GAP = """\
816 814 812 811 810 7fd 809 807 800 7ea 7d5 879 7d5 7ea 7ff 802 800 800 800 800 800 800 800 800 800 800 800 800 800 800 7ff 7ff
815 814 811 80c 806 816 800 801 800 7f4 7e7 843 7e7 7f3 7ff 801 800 800 800 800 800 800 800 800 800 800 800 801 801 7fd 801 801
812 811 80f 80e 80c 802 807 803 800 7ff 7ff 7ff 7ff 7ff 7ff 800 800 800 800 800 800 800 800 800 800 800 800 801 802 7fb 803 803
80f 80e 80d 80c 80a 805 805 802 800 801 802 7f7 802 800 7ff 7ff 800 800 800 800 800 800 800 800 800 800 800 800 801 7fe 802 802
80c 80b 80a 809 807 805 803 801 800 7ff 7ff 7ff 7ff 7ff 7ff 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800
808 808 807 806 805 805 802 801 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 801 800 800
805 805 804 804 803 802 801 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800
802 802 802 802 801 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800
800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800
7ff 7ff 7ff 7ff 7ff 800 800 800 800 801 801 7fe 801 801 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800
7ff 7ff 7ff 7ff 7ff 800 800 800 800 801 801 7fc 801 801 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800
7ff 7ff 7ff 7ff 7ff 800 800 800 800 801 801 7fe 801 801 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800
7ff 7ff 7ff 7ff 7ff 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800
7ff 7ff 7ff 7ff 7ff 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800
7ff 7ff 7ff 7ff 7ff 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800
800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 802 803 802 800 800 800 800 800 800
800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800
800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 802 800 7f1 7e6 7f1 800 802 800 800 800 800
800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 803 800 7e3 7cc 7e3 800 803 800 800 800 800
7ff 7ff 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 7f7 800 855 897 855 800 7f7 800 800 800 800
800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 803 800 7e3 7cc 7e3 800 803 800 800 800 800
80a 806 800 7ff 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 802 800 7f1 7e6 7f1 800 802 800 800 800 800
814 80b 800 7ff 800 800 800 800 800 800 800 800 800 800 800 800 800 7ff 800 800 800 800 800 800 800 800 800 800 800 800 800 800
7c8 7e1 800 804 800 800 800 800 800 800 800 800 800 800 800 800 800 802 800 800 800 800 800 802 803 802 800 800 801 7ff 801 801
814 80b 800 7ff 800 800 800 800 800 800 800 800 800 800 800 800 800 7ff 800 800 800 800 800 800 800 800 800 801 801 7fd 801 801
80a 806 800 7ff 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 7ff 7fd 80b 7fd 7fd
800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 801 801 7fd 801 801
7ff 7ff 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 801 801 7ff 801 801
800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800
800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 801 801 801 800 800 800 800 800 800 800 800 800 800
800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 801 801 801 800 800 800 800 800 800 800 800 800 800
800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 800 7ff 7fe 7ff 800 800 800 800 800 800 800 800 800 800
"""


# Two more tiles at the cap, typed in as pixels. In turn_quad a walk of
# plane 6 splits a 4x4 set just as the step turns to refinement, while the
# next plane's Q2 sets are read ahead. stop_lead has few decisions in its top
# planes, and its supply leaves the decision queue without an item in two of
# its first twenty cycles.
TURN_QUAD = """\
6c4 6d6 6ed 6ea 6e5 6ef 6fd 709 710 706 6fa 733 704 707 708 706 703 715 702 704 707 709 70a 6ff 70a 709 707 707 707 707 707 707
70c 708 712 719 721 72d 734 73d 742 73c 734 752 736 755 73f 73e 739 743 737 738 739 737 734 741 733 734 736 736 736 736 736 736
6f1 6d2 6d0 6e0 6f5 702 703 707 709 708 706 703 700 730 6fc 704 707 707 705 703 701 700 6ff 6f8 6fc 6fb 6fa 6fa 6fa 6fa 6fa 6fa
707 72c 707 716 728 729 73b 73a 737 737 73a 736 738 755 739 733 740 736 739 735 731 72d 72c 726 727 727 727 726 72a 72b 72b 72b
6e6 6e0 6f7 6f1 6ec 6f9 6ff 700 700 702 705 707 708 70a 70b 70e 70a 6fe 705 701 6fc 6f5 6f5 6f1 6ee 6ee 6ef 6ee 6f6 6f7 6f7 6f7
71f 720 730 72f 72b 72b 729 731 739 740 73c 73d 73d 737 735 73a 73c 738 738 734 730 736 72a 729 727 727 725 72e 717 714 712 711
6f3 6f7 6fc 701 703 6f7 6ee 6fb 70a 715 70a 709 708 70e 710 70c 707 70b 704 704 703 6fe 6ff 6fd 6fc 6fe 701 702 70c 70c 70a 70a
735 733 730 736 73b 735 730 734 73f 744 73e 73f 73e 732 731 738 741 72f 740 73c 738 738 73a 737 739 73e 73f 743 74a 74a 748 74a
70b 704 6fd 700 706 70b 70e 706 70b 70a 709 708 708 70f 70c 70a 707 70d 708 707 706 709 70c 709 70d 715 712 716 719 71a 71a 71d
721 72d 73c 739 734 73b 742 753 737 739 73e 73e 73f 739 740 73c 738 74a 73b 745 74e 746 740 74f 746 739 749 743 73f 74c 751 747
703 70b 712 706 6fb 708 717 70b 70a 709 709 709 708 70b 707 704 701 71d 705 707 70a 70b 713 710 712 715 70a 6ff 6f9 710 719 719
73d 740 741 736 732 73a 743 740 741 740 73e 742 73b 73e 73c 73b 739 748 739 743 73a 74a 744 746 747 73c 72a 726 723 73d 74e 76b
710 70b 704 701 701 703 706 70c 710 70e 70b 714 707 707 708 70a 70b 708 705 717 709 70a 713 714 712 70c 702 6f9 6e9 707 729 72a
746 73a 732 759 745 740 73a 741 747 747 744 747 73e 73d 73f 739 734 739 742 74b 73f 741 746 745 743 740 73d 71e 734 741 757 757
713 705 6fb 729 6f3 6fc 707 70f 715 715 713 710 70d 709 70c 70f 710 706 6fe 704 70d 70f 70f 70e 70c 707 701 700 6f5 6fe 71a 71f
746 74a 732 74b 72e 73a 747 74c 74a 74b 74a 743 73e 745 73c 73f 741 73b 735 738 73e 73f 73f 73e 73d 73b 739 73c 739 72c 74a 74c
720 713 70a 704 702 704 709 70e 716 717 716 712 70d 709 70b 70a 709 708 707 707 707 707 707 707 707 707 709 70e 712 6f5 712 712
720 72c 73d 737 734 738 73c 733 747 743 73e 73e 740 741 743 73f 73a 73d 741 73d 739 738 738 73b 73d 740 73c 742 747 736 743 743
71d 714 707 6ff 6fb 701 70a 6e5 711 707 6fe 703 70c 711 712 70d 703 70a 711 70c 704 701 702 708 70e 70c 709 70d 712 711 70f 70f
74f 73f 73c 732 72d 730 73d 700 73f 736 72e 737 73e 72a 719 721 73a 73e 73e 744 73a 735 735 744 753 72d 749 747 746 747 744 744
717 701 709 701 6fa 6ee 6f3 6fd 6f1 6f6 6fc 702 708 70d 70f 713 701 700 702 711 708 703 702 714 725 6e6 71c 717 714 714 714 714
745 739 73e 735 72d 742 728 732 72e 73f 74b 73d 72f 739 746 737 748 73e 734 738 735 73b 73f 738 72f 712 72d 742 758 75e 75e 75f
70c 70b 709 709 709 702 70a 709 709 70e 712 70f 70a 708 706 70a 700 700 700 6fc 6fb 70a 712 6f3 6d6 6f4 6fc 717 72e 737 739 73a
73e 73f 73f 73e 740 740 748 747 749 750 754 747 73c 74f 75f 74f 735 731 733 742 732 73b 740 733 726 739 737 743 74d 751 752 753
708 70b 70e 70b 70c 713 71a 71b 71c 724 728 717 706 708 70e 70a 705 702 700 71f 704 703 704 70e 717 714 70d 707 702 700 6ff 6ff
73d 73c 73f 755 75c 755 748 747 74a 750 753 74a 740 743 747 746 742 73c 738 74a 73c 73a 73a 745 74f 74e 740 73a 735 733 732 732
70a 70c 70c 703 6ff 703 709 70a 70b 70d 70e 70e 70e 711 714 716 716 70f 708 709 70b 70a 70a 711 717 71b 70a 708 707 706 705 705
725 732 73f 736 72d 72f 734 736 73b 74e 75b 749 734 738 73c 724 710 724 73e 740 740 741 743 74b 751 74e 740 73e 740 73d 73c 73c
708 709 708 6ff 6f6 6f4 6f6 6fb 6fd 6f1 6e6 6e9 6f0 6f5 6fc 70c 718 713 70b 70a 70b 70d 711 717 71b 713 70a 70b 70e 70d 70c 70c
743 73b 730 72f 72e 726 719 704 6f5 6fc 70a 716 721 728 72f 73b 745 744 740 73e 73d 73b 739 735 72f 729 728 73e 73e 749 743 744
717 706 6f1 6f8 6fe 6ed 6d7 6c7 6be 6c0 6ca 6db 6ed 6f6 6fd 704 70a 70d 70d 70b 707 702 6f9 6ea 6da 6d8 6df 709 706 71c 713 715
74d 739 722 72b 733 71f 707 6f9 6f2 6f3 6fb 70e 721 72b 731 737 73c 740 741 73f 73b 735 72c 713 708 706 70e 73d 739 752 747 749
"""

STOP_LEAD = """\
c6d bb8 a76 8cb 801 ab7 d16 b28 897 81d 81c 7a8 765 6d9 68d 61a 606 712 824 7ce 735 71c 742 729 6f7 6a1 63e 5dd 58d 56b 560 55a
c34 bee b63 a90 a0e b08 bc6 9f8 7cd 74f 747 765 7b1 790 790 7b4 7fa 8a7 8ef 80d 703 6d6 700 708 705 6e1 6b2 684 65d 64d 647 644
bbc bef c2b c47 c05 af3 984 803 6c8 649 635 726 834 869 88e 95a a0c a11 993 81f 6aa 677 6b0 6ea 729 748 757 758 753 755 758 759
b25 b21 afa aa2 a0f 936 838 727 65b 5df 5dc 73c 889 82b 78e 805 88e 894 83e 71b 63c 64c 6ac 703 755 78d 7a1 76b 729 720 726 726
a7d a11 949 869 7a0 783 77b 6eb 67f 61d 638 7d3 91f 7f2 662 65a 6a8 6ad 695 641 5fb 652 6d7 74c 7a9 7d6 7c8 749 6c4 6a8 6ac 6a9
9dd 970 8ae 7ef 77b 793 7da 7df 7f2 7f2 845 9cd ae2 960 797 6fc 6d4 651 60f 6a0 755 79e 7ed 840 869 81f 7aa 726 6c7 696 681 678
93d 8ea 85c 80c 7df 807 864 8ce 935 98b a05 b3b bf4 aa6 8dd 7ef 76a 669 5e4 6fc 855 89f 8db 91c 921 88e 7cf 721 6b7 67f 669 65f
8ab 85d 822 806 7fc 814 81a 830 870 8a7 8f2 993 9e7 93a 847 7bf 750 6a9 642 691 72b 7c2 87a 922 996 9b0 942 7ae 624 5bb 5b5 5a4
7fc 80b 80c 812 80b 7dd 7b0 784 75d 76f 792 7bb 7c9 7c3 7ab 79b 754 725 6e1 639 5dc 6ac 7c6 8a5 966 a48 a5d 817 595 50a 518 502
758 7c7 857 82f 7cd 7a7 798 78e 798 7dc 833 873 8cd 8dc 8c2 87e 80f 7e9 78d 6c9 63b 69a 745 74f 770 88c 930 770 594 534 54e 559
6c1 79e 8c1 84f 77b 771 79b 7b8 7f3 86d 8fe 9a4 a14 a24 9f1 97d 8f6 8ba 83b 78c 703 721 72d 657 5ba 6bc 7ae 6da 5b4 577 588 57d
627 786 924 86e 74c 756 7a9 7e2 81c 85f 8af 929 979 9c3 9f1 9fe 9dc 97e 8da 82e 7a1 814 86e 77f 69a 72a 7b8 6e4 5dc 5af 596 57d
5e7 79c 976 872 708 730 7b7 811 848 855 854 873 87b 8f3 97d 9f7 a32 9d9 944 884 81e 8f3 9b6 8f4 801 80b 80c 710 60a 5c2 5c9 5a9
6a8 822 9aa 88a 72c 741 7b4 7d7 822 88f 8c0 86e 809 86b 8fd 970 9ca 996 92a 881 825 8ff 9d2 952 88f 851 7f8 6d9 5dd 5ea 640 63f
77e 88c 997 8ad 764 75b 79f 7a9 7d0 8ce 963 89b 7af 7c1 825 889 902 8f4 8b3 83c 7fa 8a8 956 914 896 832 7ae 6ac 5e8 64d 6ea 70a
764 83f 91d 896 795 77d 794 768 77d 8fb a09 8c6 732 6ec 71d 778 7fc 844 863 81a 7ce 7f7 81e 7ed 77a 733 6e1 648 5e4 6af 79a 7d3
754 7d7 86b 836 7e2 7ba 798 739 739 905 a6a 8d8 6d7 66d 68c 6d3 73c 7af 809 7dd 78b 757 723 6d9 6a0 67c 666 646 656 786 8b7 903
862 7c6 744 7b8 84b 834 7dc 746 73e 8b0 9db 87e 6e9 729 7c3 7c2 79f 799 77e 79b 7b6 7a2 783 780 781 761 73e 6f8 729 931 b3c bbb
940 7ba 654 75b 8aa 889 7f7 770 734 85f 95a 842 71e 7e7 8e2 8b6 830 791 72a 76c 7dc 812 845 89c 8dd 8c9 89a 826 858 acb d47 ddf
886 7dc 741 7b9 844 7e5 79d 70b 6ee 8bd a33 8ea 748 767 7c7 759 6e6 71f 77c 778 78f 80c 8cc 97c a11 a42 a49 a20 a40 b79 cb8 d18
793 80f 885 834 7b3 74d 725 694 69c 8f7 ad5 96f 766 6cd 688 5f5 5b6 6bd 7cf 791 755 800 921 a00 ac9 b37 b77 ba5 baf b77 b3f b2b
78c 835 8fa 867 794 741 704 6d0 705 88f 9bd 8d5 77f 707 6cb 661 668 6e6 776 79e 7a8 830 8f9 9c7 a51 aad ae7 b32 b37 a76 993 95f
7ad 872 92c 888 7a2 72f 70e 743 79a 7ef 818 7b2 74a 77b 7be 797 77f 723 6f6 77e 832 87d 8b0 8e5 927 966 9a0 9f0 9f4 905 813 7dc
7f5 8d0 993 8b1 786 700 6e2 777 7ec 717 64f 659 6ef 875 9b3 920 816 6f8 657 766 8a9 8b1 85f 81d 802 805 812 83b 835 7d5 76d 747
7dd 8ca 9a4 8c1 795 71c 710 7eb 870 6be 538 56d 69b 925 b2b a3e 86f 6d1 5ec 757 8f6 8c4 810 770 709 6d6 6b8 6b6 6a8 6e5 719 72c
63b 73d 8a3 89e 855 862 89c 98d a03 83a 671 656 722 936 ae7 a17 882 706 62b 76b 8ce 88d 7d6 73a 6c7 67c 670 673 679 695 6e1 6f1
4fb 613 79e 85e 8e6 960 9c7 a9a af3 992 808 7a9 7ec 916 a0a 963 845 740 6ac 78d 877 83a 7a8 72f 6c7 69f 688 67a 67d 692 6c3 6cc
6ba 731 7d3 817 842 848 87a 8cd 8ff 886 827 837 895 90b 943 8bc 805 790 75b 7a8 820 7e8 783 72c 6e2 6c6 6b7 6af 6b2 6ba 6d2 6d6
8d9 8a5 842 7d3 763 70e 6c2 69a 6b2 732 816 8bc 956 930 8b5 835 7c7 7ac 7b2 7c8 7c5 79e 768 732 705 6f3 6ed 6ec 6ed 6ec 6ea 6ea
926 8ca 832 7c8 745 6db 67e 62f 638 754 8bd 9bd a7e 9db 900 835 7b7 7b4 7d5 7cc 7a7 783 75a 72e 70a 6f8 6f7 6f7 6f8 6f0 6e6 6e4
8f8 89e 80f 7cf 758 6f0 69b 660 678 7b5 961 ab4 b60 aa6 966 853 7b8 7b1 7d8 7c9 7a0 77b 753 729 707 6f3 6f5 6f5 6f5 6e9 6dd 6da
8fc 89d 809 7cf 756 6e9 68e 665 659 7b9 98b af5 ba1 ad4 97b 856 7b5 7b4 7e3 7b7 7a1 779 750 724 700 705 6ef 6f1 6f6 6f8 6fa 6fb
"""


def typed(text):
    return [int(value, 16) for value in text.split()]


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
        ("stripes", typed(STRIPES)),
        ("top_split", typed(TOP_SPLIT)),
        ("queue_gap", typed(QUEUE_GAP)),
        ("turn_quad", typed(TURN_QUAD)),
        ("stop_lead", typed(STOP_LEAD)),
    ]
    return tiles

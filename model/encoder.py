import argparse
from dataclasses import dataclass

import arith
import transform
from set_engine import DECISION_CAP, SetEngine

MARGIN_BITS = 21
FLUSH_BITS = 9


@dataclass
class Coded:
    words: list
    decisions: int
    renorms: int
    cause: str
    top: int


def header(budget, min_plane, top, seq, decisions):
    assert 0 <= budget < 64 and 0 <= min_plane < 16 and 0 <= top < 16
    assert 0 <= seq < 32 and 0 <= decisions <= DECISION_CAP
    return budget << 26 | min_plane << 22 | top << 18 | seq << 13 | decisions


def pack(bits):
    words = []
    for start in range(0, len(bits), 32):
        chunk = bits[start:start + 32]
        chunk = chunk + [0] * (32 - len(chunk))
        word = 0
        for bit in chunk:
            word = word << 1 | bit
        words.append(word)
    return words


def unpack(words):
    return [(word >> (31 - i)) & 1 for word in words for i in range(32)]


def code_decisions(decisions, budget):
    encoder = arith.Encoder()
    limit = 32 * budget
    renorms_after = [0]
    coded = 0
    for number, decision in enumerate(decisions, start=1):
        # S(i - 2), with S(j) = 0 for j <= 0
        if renorms_after[max(number - 2, 0)] + MARGIN_BITS > limit:
            break
        encoder.encode(decision >> 4, decision & 0xF)
        renorms_after.append(encoder.renorms)
        coded = number
    renorms = encoder.renorms
    encoder.flush()
    assert len(encoder.bits) == renorms + FLUSH_BITS
    return encoder.bits, coded, renorms


def decision_sequence(coefficients, min_plane):
    engine = SetEngine(coefficients, min_plane)
    decisions = engine.run()
    return decisions, engine.capped


def encode_coefficients(coefficients, budget, min_plane, seq=0, sequence=None):
    decisions, capped = sequence or decision_sequence(coefficients, min_plane)
    top = max(abs(v) for row in coefficients for v in row).bit_length()

    bits, coded, renorms = code_decisions(decisions, budget)
    if coded < len(decisions):
        cause = "budget"
    elif capped:
        cause = "cap"
    else:
        cause = "planes"

    if budget > 0:
        assert len(bits) <= 32 * budget
    words = [header(budget, min_plane, top, seq, coded)] + pack(bits)
    return Coded(words, coded, renorms, cause, top)


def encode_tile(pixels, budget, min_plane, seq=0):
    return encode_coefficients(transform.forward(pixels), budget, min_plane, seq)


def main():
    parser = argparse.ArgumentParser(description="print the record of one tile in the .rec format")
    parser.add_argument("pixels", help="1,024 hex pixels, one a line")
    parser.add_argument("--budget", type=int, default=63)
    parser.add_argument("--min-plane", type=int, default=0)
    parser.add_argument("--seq", type=int, default=0)
    args = parser.parse_args()
    with open(args.pixels) as source:
        pixels = [int(line, 16) for line in source.read().split()]
    assert len(pixels) == transform.SIZE * transform.SIZE and max(pixels) < 4096
    coded = encode_tile(pixels, args.budget, args.min_plane, args.seq)
    words = coded.words + [0] * (64 - len(coded.words))
    print(f"{len(coded.words):08x}")
    print("\n".join(f"{word:08x}" for word in words))


if __name__ == "__main__":
    main()

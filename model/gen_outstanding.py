#!/usr/bin/env python3
import argparse
import random

import arith
import encoder
from coder_tables import TAB
from gen_cases import RECORD_LINES, write_lines
from set_engine import DECISION_CAP

BUDGET = 63
LIMIT = 32 * BUDGET - encoder.MARGIN_BITS
# top plane in the header, which the coder copies
TOP = 11
SEED = 1
TRIALS = 400
STEER_DEPTH = 4

# Each renormalization doubles the distance from the midpoint to both ends of
# the interval, so the last two decisions add at most 8 renormalizations while
# the interval holds the midpoint, and the flush then adds at most 6 outstanding bits.
BEST_RENORMS = LIMIT + 8
BEST_FLUSH = 6

# contexts held on their mps until the ending, so that their states reach the top
CLIMBING = range(12, 16)


def clone(coder):
    copy = arith.Encoder.__new__(arith.Encoder)
    copy.__dict__.update(coder.__dict__)
    copy.state = coder.state[:]
    copy.mps = coder.mps[:]
    copy.bits = coder.bits[:]
    return copy


def encode(coder, decision):
    copy = clone(coder)
    copy.encode(decision >> 4, decision & 0xF)
    return copy


def straddles(coder):
    return coder.low < 512 < coder.low + coder.range


# The decision of each context whose part of the interval keeps the midpoint
# inside, so that every renormalization adds an outstanding bit. A split at the
# midpoint itself would end the run, so such a context is left out.
def choices(coder):
    if not straddles(coder):
        return [bit << 4 | context for context in range(16) for bit in (0, 1)]
    found = []
    for context in range(16):
        lps_range = TAB[coder.state[context]][(coder.range >> 6) & 3]
        split = coder.low + coder.range - lps_range
        if split != 512:
            mps = coder.mps[context]
            found.append((mps if split > 512 else 1 - mps) << 4 | context)
    return found


def flush_steps(coder):
    low = coder.low
    steps = 0
    while steps < 7 and 256 <= low < 512:
        low = 2 * (low - 256)
        steps += 1
    return steps


# last two decisions from a state that the budget still lets through twice
def best_pair(coder):
    best = None
    for first in choices(coder):
        after_first = encode(coder, first)
        if after_first.renorms <= LIMIT:
            continue
        for second in choices(after_first):
            after = encode(after_first, second)
            score = (after.renorms, flush_steps(after))
            if best is None or score > best[0]:
                best = (score, [first, second])
    return best


# mps decisions without a renormalization move the interval without using budget
def steer(coder, depth, seen):
    best = best_pair(coder)
    if depth == 0:
        return best
    for decision in choices(coder):
        if decision >> 4 != coder.mps[decision & 0xF]:
            continue
        after = encode(coder, decision)
        key = (after.low, after.range, tuple(after.state))
        if after.renorms != coder.renorms or key in seen:
            continue
        seen.add(key)
        found = steer(after, depth - 1, seen)
        if found and (best is None or found[0] > best[0]):
            best = (found[0], [decision] + found[1])
    return best


# Shortest start into the midpoint with the fewest renormalizations ahead of
# the run. The interval starts below the midpoint, so one put at least comes first.
def start():
    level = [(arith.Encoder(), [])]
    for _ in range(3):
        found = [(coder.renorms - coder.outstanding, path, coder) for coder, path in level if straddles(coder)]
        if found:
            best = min(found, key=lambda entry: entry[0])
            return best[2], best[1]
        level = [(encode(coder, d), path + [d]) for coder, path in level for d in choices(coder)]
    raise AssertionError("no start into the midpoint")


def build(seed):
    pick = random.Random(seed)

    # approach with the climbing contexts on their mps
    coder, prefix = start()
    while coder.renorms < LIMIT - 40:
        options = choices(coder)
        climbing = [d for d in options if (d & 0xF) not in CLIMBING or d >> 4 == coder.mps[d & 0xF]]
        decision = pick.choice(climbing or options)
        coder = encode(coder, decision)
        prefix.append(decision)

    # random continuations, each searched for its ending at the budget's edge
    best = None
    for _ in range(TRIALS):
        trial = coder
        path = []
        while trial.renorms <= LIMIT:
            if trial.renorms == LIMIT:
                found = steer(trial, STEER_DEPTH, set())
                if found and (best is None or found[0] > best[0]):
                    best = (found[0], prefix + path + found[1])
            decision = pick.choice(choices(trial))
            trial = encode(trial, decision)
            path.append(decision)
        if best and best[0] == (BEST_RENORMS, BEST_FLUSH):
            break
    assert best[0] == (BEST_RENORMS, BEST_FLUSH), best[0]
    decisions = list(best[1])
    ending = len(decisions)

    # decisions behind the stop, which the coder never takes
    coder = arith.Encoder()
    for decision in decisions:
        coder.encode(decision >> 4, decision & 0xF)
    while len(decisions) < DECISION_CAP:
        decision = pick.choice(choices(coder))
        coder.encode(decision >> 4, decision & 0xF)
        decisions.append(decision)
    return decisions, ending


def main():
    parser = argparse.ArgumentParser(description="a tile whose record ends with the longest outstanding run")
    parser.add_argument("folder")
    args = parser.parse_args()
    decisions, ending = build(SEED)

    bits, coded, renorms = encoder.code_decisions(decisions, BUDGET)
    assert coded == ending, (coded, ending)
    coder = arith.Encoder()
    for decision in decisions[:coded]:
        coder.encode(decision >> 4, decision & 0xF)
    held = coder.outstanding
    longest = run = 1
    for before, bit in zip(bits, bits[1:]):
        run = run + 1 if bit == before else 1
        longest = max(longest, run)
    # every renormalization but the first adds to the run
    assert held == renorms - 1 and longest == held + BEST_FLUSH, (held, longest)
    assert len(bits) <= 32 * BUDGET

    words = [encoder.header(BUDGET, 0, TOP, 0, coded)] + encoder.pack(bits)
    base = f"{args.folder}/outstanding"
    write_lines(f"{base}_p00.dec", decisions, 2, len(decisions), 4)
    write_lines(f"{base}_b{BUDGET:02d}_p00.rec", words + [0] * (RECORD_LINES - 1 - len(words)), 8, len(words), 8)
    print(f"outstanding: {coded} of {len(decisions)} decisions coded, {renorms} renormalizations, "
          f"{len(words)} words, {held} outstanding bits at the stop, longest run {longest} bits")


if __name__ == "__main__":
    main()

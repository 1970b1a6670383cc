from collections import deque
from dataclasses import dataclass

import arith
from encoder import FLUSH_BITS, MARGIN_BITS, unpack
from transform import SIZE, band_level

SIDE_CONTEXT = {2: 11, 4: 12, 8: 13, 16: 14}
QUADRANTS = ((0, 0), (1, 0), (0, 1), (1, 1))
OCTAVE_BANDS = ((1, 0), (0, 1), (1, 1))


class RecordError(Exception):
    pass


class EndOfDecisions(Exception):
    pass


@dataclass
class Header:
    budget: int
    min_plane: int
    top: int
    seq: int
    decisions: int


def parse_header(word):
    return Header(word >> 26, (word >> 22) & 0xF, (word >> 18) & 0xF, (word >> 13) & 0x1F, word & 0x1FFF)


class ListSource:
    def __init__(self, decisions):
        self.decisions = decisions
        self.position = 0
        self.renorms = 0

    def decode(self, context):
        decision = self.decisions[self.position]
        if decision >> 5:
            raise RecordError(f"decision {self.position} is {decision:#x}")
        if decision & 0xF != context:
            raise RecordError(f"decision {self.position} has context {decision & 0xF}, the decoder expects {context}")
        self.position += 1
        return decision >> 4


class SetDecoder:
    def __init__(self, source, header):
        self.header = header
        self.source = source
        self.decisions = []
        self.renorms_after = [0]
        self.known_plane = [[header.top] * SIZE for _ in range(SIZE)]
        self.magnitude = [[0] * SIZE for _ in range(SIZE)]
        self.negative = [[None] * SIZE for _ in range(SIZE)]
        self.q2 = deque()
        self.queues = {4: deque(), 8: deque(), 16: deque()}
        self.lsp = []
        self.k = 3
        self.finished = False

    def bin(self, context):
        if len(self.decisions) == self.header.decisions:
            raise EndOfDecisions
        value = self.source.decode(context)
        self.decisions.append(value << 4 | context)
        self.renorms_after.append(self.source.renorms)
        return value

    def clear_region(self, x0, y0, side, plane, skip=0):
        for y in range(y0, y0 + side):
            for x in range(x0, x0 + side):
                if x < skip and y < skip:
                    continue
                if self.magnitude[y][x]:
                    raise RecordError(f"pixel ({x}, {y}) is significant inside an insignificant set")
                self.known_plane[y][x] = plane

    def pixel(self, x, y, context, plane):
        if not self.bin(context):
            self.known_plane[y][x] = plane
            return False
        self.magnitude[y][x] = 1 << plane
        self.known_plane[y][x] = plane
        self.lsp.append((x, y, plane))
        self.negative[y][x] = self.bin(8)
        return True

    def block(self, bx, by, plane):
        mask = 0
        for q, (dx, dy) in enumerate(QUADRANTS):
            x = 2 * bx + dx
            y = 2 * by + dy
            if not self.pixel(x, y, band_level(x, y), plane):
                mask |= 1 << q
        if mask == 0xF:
            raise RecordError(f"significant block ({bx}, {by}) without a significant pixel")
        if mask:
            self.q2.append((bx, by, mask))

    def split(self, side, nx, ny, plane):
        child = side // 2
        found = False
        for dx, dy in QUADRANTS:
            cx = 2 * nx + dx
            cy = 2 * ny + dy
            if not self.bin(SIDE_CONTEXT[child]):
                self.clear_region(cx * child, cy * child, child, plane)
                self.enqueue(child, cx, cy)
                continue
            found = True
            if child == 2:
                self.block(cx, cy, plane)
            else:
                self.split(child, cx, cy, plane)
        if not found:
            raise RecordError(f"significant set of side {side} without a significant quadrant")

    def enqueue(self, side, nx, ny):
        if side == 2:
            self.q2.append((nx, ny, None))
        else:
            self.queues[side].append((nx, ny))

    def plane(self, plane):
        refine_count = len(self.lsp)

        for _ in range(len(self.q2)):
            bx, by, mask = self.q2.popleft()
            if mask is None:
                if self.bin(SIDE_CONTEXT[2]):
                    self.block(bx, by, plane)
                else:
                    self.clear_region(2 * bx, 2 * by, 2, plane)
                    self.q2.append((bx, by, None))
                continue
            for q, (dx, dy) in enumerate(QUADRANTS):
                x = 2 * bx + dx
                y = 2 * by + dy
                if mask >> q & 1 and self.pixel(x, y, 4 + band_level(x, y), plane):
                    mask &= ~(1 << q)
            if mask:
                self.q2.append((bx, by, mask))

        for side in (4, 8, 16):
            queue = self.queues[side]
            for _ in range(len(queue)):
                nx, ny = queue.popleft()
                if self.bin(SIDE_CONTEXT[side]):
                    self.split(side, nx, ny, plane)
                else:
                    self.clear_region(nx * side, ny * side, side, plane)
                    queue.append((nx, ny))

        # a significant octave set needs a significant band or a significant next set
        owed = False
        while self.k > 0:
            inner = 32 >> self.k
            if not self.bin(15):
                if owed:
                    raise RecordError(f"octave set {self.k + 1} significant without a significant member")
                self.clear_region(0, 0, SIZE, plane, skip=inner)
                break
            owed = True
            for nx, ny in OCTAVE_BANDS:
                if self.bin(SIDE_CONTEXT[inner]):
                    owed = False
                    self.split(inner, nx, ny, plane)
                else:
                    self.clear_region(nx * inner, ny * inner, inner, plane)
                    self.enqueue(inner, nx, ny)
            self.k -= 1
        if owed and self.k == 0:
            raise RecordError("octave set 1 significant without a significant band")

        for x, y, added in self.lsp[:refine_count]:
            bit = self.bin(9 if added == plane + 1 else 10)
            self.magnitude[y][x] |= bit << plane
            self.known_plane[y][x] = plane

    def run(self):
        self.enqueue(4, 0, 0)
        try:
            for plane in range(self.header.top - 1, self.header.min_plane - 1, -1):
                self.plane(plane)
        except EndOfDecisions:
            return
        self.finished = True
        if len(self.decisions) != self.header.decisions:
            raise RecordError(f"planes end after {len(self.decisions)} decisions, header says {self.header.decisions}")


def decode_record(words):
    if not 2 <= len(words) <= 64:
        raise RecordError(f"record of {len(words)} words")
    header = parse_header(words[0])
    bits = unpack(words[1:])
    decoder = SetDecoder(arith.Decoder(bits), header)
    decoder.run()

    # length, flush and padding
    renorms = decoder.source.renorms
    length = renorms + FLUSH_BITS
    if len(words) - 1 != (length + 31) // 32:
        raise RecordError(f"{len(words) - 1} payload words for {length} coded bits")
    if header.budget and len(words) - 1 > header.budget:
        raise RecordError("payload longer than the budget")
    if bits[length - 1] != 1:
        raise RecordError("last flush bit is 0")
    if any(bits[length:]):
        raise RecordError("padding is not zero")

    # every coded decision passed the budget test
    limit = 32 * header.budget
    for number in range(1, header.decisions + 1):
        if decoder.renorms_after[max(number - 2, 0)] + MARGIN_BITS > limit:
            raise RecordError(f"decision {number} is coded beyond the budget")
    return header, decoder


def budget_allows(decoder, header, number):
    return decoder.renorms_after[max(number - 2, 0)] + MARGIN_BITS <= 32 * header.budget


def check_coefficients(decoder, coefficients):
    for y in range(SIZE):
        for x in range(SIZE):
            value = coefficients[y][x]
            plane = decoder.known_plane[y][x]
            if abs(value) >> plane != decoder.magnitude[y][x] >> plane:
                raise RecordError(f"coefficient ({x}, {y}) = {value}: decoded {decoder.magnitude[y][x]} down to plane {plane}")
            sign = decoder.negative[y][x]
            if sign is not None and sign != (value < 0):
                raise RecordError(f"coefficient ({x}, {y}) = {value}: decoded sign {sign}")

from collections import deque

from transform import SIZE, band_level

DECISION_CAP = 4096
QUEUE_LIMITS = {2: 256, 4: 64, 8: 16, 16: 3}
LSP_LIMIT = 1024
SIDE_CONTEXT = {2: 11, 4: 12, 8: 13, 16: 14}
OCTAVE_CONTEXT = 15
SIGN_CONTEXT = 8
MASK_SET = 0xF

# quadrant q of a node: 0 top-left, 1 top-right, 2 bottom-left, 3 bottom-right
QUADRANTS = ((0, 0), (1, 0), (0, 1), (1, 1))
OCTAVE_BANDS = ((1, 0), (0, 1), (1, 1))


def idx(magnitude):
    return magnitude.bit_length()


class Pyramid:
    def __init__(self, coefficients):
        self.magnitude = [[abs(v) for v in row] for row in coefficients]
        self.negative = [[1 if v < 0 else 0 for v in row] for row in coefficients]
        self.nodes = {1: [[idx(m) for m in row] for row in self.magnitude]}
        side = 1
        while side < SIZE:
            finer = self.nodes[side]
            count = SIZE // (2 * side)
            self.nodes[2 * side] = [[max(finer[2 * ny + dy][2 * nx + dx] for dx, dy in QUADRANTS)
                                     for nx in range(count)] for ny in range(count)]
            side *= 2

        # octave sets by level k
        self.octave = [0] * 4
        for k in (1, 2, 3):
            bands = [self.node(32 >> k, nx, ny) for nx, ny in OCTAVE_BANDS]
            self.octave[k] = max(bands)
        self.octave[2] = max(self.octave[2], self.octave[1])
        self.octave[3] = max(self.octave[3], self.octave[2])
        self.top = self.nodes[SIZE][0][0]

    def node(self, side, nx, ny):
        return self.nodes[side][ny][nx]

    def sram_bytes(self):
        data = []
        for y4 in range(8):
            for x4 in range(8):
                for j in range(2):
                    low = self.node(2, 2 * x4, 2 * y4 + j)
                    high = self.node(2, 2 * x4 + 1, 2 * y4 + j)
                    data.append(low | high << 4)
        return data

    def upper_nodes(self):
        values = []
        for side in (4, 8, 16):
            count = SIZE // side
            values.extend(self.node(side, n % count, n // count) for n in range(count * count))
        return values


class DecisionCapReached(Exception):
    pass


class SetEngine:
    def __init__(self, coefficients, min_plane, cap=DECISION_CAP):
        self.pyramid = Pyramid(coefficients)
        self.min_plane = min_plane
        self.cap = cap
        self.decisions = []
        self.queues = {side: deque() for side in QUEUE_LIMITS}
        self.lsp = []
        self.k = 3
        self.capped = False

    def emit(self, bin_value, context):
        if len(self.decisions) == self.cap:
            raise DecisionCapReached
        self.decisions.append(bin_value << 4 | context)

    def push(self, side, word):
        queue = self.queues[side]
        queue.append(word)
        assert len(queue) <= QUEUE_LIMITS[side], f"Q{side} holds {len(queue)} entries"

    def push_node(self, side, nx, ny):
        count = SIZE // side
        value = self.pyramid.node(side, nx, ny)
        if side == 2:
            self.push(2, (count * ny + nx) << 24 | MASK_SET << 20 | value)
        else:
            self.push(side, (count * ny + nx) << 8 | value)

    def append_lsp(self, x, y, plane):
        self.lsp.append((x, y, plane))
        assert len(self.lsp) <= LSP_LIMIT, f"LSP holds {len(self.lsp)} entries"

    def code_pixel(self, x, y, context, plane):
        significant = self.pyramid.magnitude[y][x] >> plane != 0
        self.emit(int(significant), context)
        if significant:
            self.emit(self.pyramid.negative[y][x], SIGN_CONTEXT)
            self.append_lsp(x, y, plane)
        return significant

    def code_block(self, bx, by, plane):
        mask = 0
        fields = 0
        for q, (dx, dy) in enumerate(QUADRANTS):
            x = 2 * bx + dx
            y = 2 * by + dy
            if not self.code_pixel(x, y, band_level(x, y), plane):
                mask |= 1 << q
            field = self.pyramid.negative[y][x] << 4 | idx(self.pyramid.magnitude[y][x])
            fields |= field << (5 * q)
        if mask:
            self.push(2, (16 * by + bx) << 24 | mask << 20 | fields)

    def code_set(self, side, nx, ny, plane):
        child = side // 2
        for dx, dy in QUADRANTS:
            cx = 2 * nx + dx
            cy = 2 * ny + dy
            significant = self.pyramid.node(child, cx, cy) > plane
            self.emit(int(significant), SIDE_CONTEXT[child])
            if significant and child == 2:
                self.code_block(cx, cy, plane)
            elif significant:
                self.code_set(child, cx, cy, plane)
            else:
                self.push_node(child, cx, cy)

    def sort_q2(self, plane):
        queue = self.queues[2]
        for _ in range(len(queue)):
            word = queue.popleft()
            block = word >> 24
            mask = (word >> 20) & 0xF
            bx = block % 16
            by = block // 16
            if mask == MASK_SET:
                significant = (word & 0xF) > plane
                self.emit(int(significant), SIDE_CONTEXT[2])
                if significant:
                    self.code_block(bx, by, plane)
                else:
                    self.push(2, word)
                continue

            for q, (dx, dy) in enumerate(QUADRANTS):
                if not mask >> q & 1:
                    continue
                field = (word >> (5 * q)) & 0x1F
                x = 2 * bx + dx
                y = 2 * by + dy
                significant = (field & 0xF) > plane
                self.emit(int(significant), 4 + band_level(x, y))
                if significant:
                    self.emit(field >> 4, SIGN_CONTEXT)
                    self.append_lsp(x, y, plane)
                    mask &= ~(1 << q)
            if mask:
                self.push(2, (word & ~(0xF << 20)) | mask << 20)

    def sort_sets(self, side, plane):
        queue = self.queues[side]
        count = SIZE // side
        for _ in range(len(queue)):
            word = queue.popleft()
            node = word >> 8
            significant = (word & 0xF) > plane
            self.emit(int(significant), SIDE_CONTEXT[side])
            if significant:
                self.code_set(side, node % count, node // count, plane)
            else:
                self.push(side, word)

    def octave_sets(self, plane):
        while self.k > 0:
            significant = self.pyramid.octave[self.k] > plane
            self.emit(int(significant), OCTAVE_CONTEXT)
            if not significant:
                return
            side = 32 >> self.k
            for nx, ny in OCTAVE_BANDS:
                band_significant = self.pyramid.node(side, nx, ny) > plane
                self.emit(int(band_significant), SIDE_CONTEXT[side])
                if band_significant:
                    self.code_set(side, nx, ny, plane)
                else:
                    self.push_node(side, nx, ny)
            self.k -= 1

    def refine(self, plane, count):
        for x, y, added in self.lsp[:count]:
            context = 9 if added == plane + 1 else 10
            self.emit((self.pyramid.magnitude[y][x] >> plane) & 1, context)

    def run(self):
        self.push_node(4, 0, 0)
        top_plane = self.pyramid.top - 1
        try:
            for plane in range(top_plane, self.min_plane - 1, -1):
                refine_count = len(self.lsp)
                self.sort_q2(plane)
                for side in (4, 8, 16):
                    self.sort_sets(side, plane)
                self.octave_sets(plane)
                self.refine(plane, refine_count)
        except DecisionCapReached:
            self.capped = True
        return self.decisions

from coder_tables import LPS_NEXT, MPS_NEXT, TAB

CONTEXTS = 16


class Encoder:
    def __init__(self):
        self.state = [0] * CONTEXTS
        self.mps = [0] * CONTEXTS
        self.low = 0
        self.range = 510
        self.first = True
        self.outstanding = 0
        self.bits = []
        self.renorms = 0

    def encode(self, bin_value, context):
        state = self.state[context]
        lps_range = TAB[state][(self.range >> 6) & 3]
        self.range -= lps_range
        if bin_value != self.mps[context]:
            self.low += self.range
            self.range = lps_range
            if state == 0:
                self.mps[context] = 1 - self.mps[context]
            self.state[context] = LPS_NEXT[state]
        else:
            self.state[context] = MPS_NEXT[state]
        self.renorm()

    def renorm(self):
        while self.range < 256:
            if self.low < 256:
                self.put(0)
            elif self.low >= 512:
                self.low -= 512
                self.put(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range *= 2
            self.low *= 2
            self.renorms += 1

    def put(self, bit):
        if self.first:
            self.first = False
        else:
            self.bits.append(bit)
        self.bits.extend([1 - bit] * self.outstanding)
        self.outstanding = 0

    def flush(self):
        self.range = 2
        self.renorm()
        self.put((self.low >> 9) & 1)
        self.bits.append((self.low >> 8) & 1)
        self.bits.append(1)


class Decoder:
    def __init__(self, bits):
        self.bits = bits
        self.position = 0
        self.state = [0] * CONTEXTS
        self.mps = [0] * CONTEXTS
        self.range = 510
        self.offset = 0
        self.renorms = 0
        for _ in range(9):
            self.offset = (self.offset << 1) | self.next_bit()

    # reads past the record see the zero padding
    def next_bit(self):
        bit = self.bits[self.position] if self.position < len(self.bits) else 0
        self.position += 1
        return bit

    def decode(self, context):
        state = self.state[context]
        lps_range = TAB[state][(self.range >> 6) & 3]
        self.range -= lps_range
        if self.offset >= self.range:
            bin_value = 1 - self.mps[context]
            self.offset -= self.range
            self.range = lps_range
            if state == 0:
                self.mps[context] = 1 - self.mps[context]
            self.state[context] = LPS_NEXT[state]
        else:
            bin_value = self.mps[context]
            self.state[context] = MPS_NEXT[state]
        while self.range < 256:
            self.range *= 2
            self.offset = (self.offset << 1) | self.next_bit()
            self.renorms += 1
        return bin_value

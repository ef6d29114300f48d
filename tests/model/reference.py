"""Coder tables, a binary arithmetic encoder and header bit strings, kept apart from the model."""

import math

ALPHA = (0.01875 / 0.5) ** (1 / 63)

# transIdxLPS of ITU-T Rec. H.264, Table 9-45
H264_TRANS_LPS = (
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63,
)


def p_lps(state):
    return 0.5 * ALPHA ** state


def range_lps():
    table = []
    for s in range(63):
        table.append([min(240, max(6, math.floor(p_lps(s) * (288 + 64 * q) + 0.5)))
                      for q in range(4)])
    table.append([2, 2, 2, 2])
    return table


def trans_mps():
    return [min(s + 1, 62) for s in range(63)] + [63]


def trans_lps():
    out = []
    for s in range(63):
        target = ALPHA * p_lps(s) + 1 - ALPHA
        distances = [abs(p_lps(t) - target) for t in range(63)]
        out.append(distances.index(min(distances)))
    return out + [63]


def init_state(m, n, qp):
    """(state, mps) of a context from (m, n) and the slice QP."""
    qp = min(51, max(0, qp))
    pre = min(126, max(1, ((m * qp) >> 4) + n))
    if pre <= 63:
        return 63 - pre, 0
    return pre - 64, 1


class ReferenceEncoder:
    """The encoding procedure of H.264 clause 9.3.4.2 with our tables."""

    def __init__(self, states):
        self.states = {ctx: list(value) for ctx, value in states.items()}
        self.low = 0
        self.range = 510
        self.outstanding = 0
        self.first = True
        self.bits = []
        self.rlps = range_lps()
        self.next_lps = trans_lps()
        self.next_mps = trans_mps()

    def put(self, b):
        if self.first:
            self.first = False
        else:
            self.bits.append(b)
        while self.outstanding:
            self.bits.append(1 - b)
            self.outstanding -= 1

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
            self.range <<= 1
            self.low <<= 1

    def decision(self, ctx, b):
        state, mps = self.states[ctx]
        lps = self.rlps[state][(self.range >> 6) & 3]
        self.range -= lps
        if b != mps:
            self.low += self.range
            self.range = lps
            if state == 0:
                mps = 1 - mps
            state = self.next_lps[state]
        else:
            state = self.next_mps[state]
        self.states[ctx] = [state, mps]
        self.renorm()

    def bypass(self, b):
        self.low <<= 1
        if b:
            self.low += self.range
        if self.low >= 1024:
            self.put(1)
            self.low -= 1024
        elif self.low < 512:
            self.put(0)
        else:
            self.low -= 512
            self.outstanding += 1

    def terminate(self, b):
        self.range -= 2
        if b:
            self.low += self.range
            self.range = 2
            self.renorm()
            self.put((self.low >> 9) & 1)
            self.bits.append((self.low >> 8) & 1)
            self.bits.append(1)
        else:
            self.renorm()

    def data(self):
        bits = self.bits + [0] * (-len(self.bits) % 8)
        return bytes(int("".join(map(str, bits[i:i + 8])), 2) for i in range(0, len(bits), 8))


# Header bit strings

def u(n, value):
    return format(value, f"0{n}b") if n else ""


def ue(value):
    code = format(value + 1, "b")
    return "0" * (len(code) - 1) + code


def se(value):
    return ue(2 * value - 1 if value > 0 else -2 * value)


def rbsp(bits):
    """Bit string closed with the stop bit and zero fill."""
    bits += "1"
    bits += "0" * (-len(bits) % 8)
    return to_bytes(bits)


def to_bytes(bits):
    if len(bits) % 8:
        raise ValueError("bit string is not a whole number of bytes")
    return bytes(int(bits[i:i + 8], 2) for i in range(0, len(bits), 8))


def crc32_bitwise(data):
    """CRC-32 with the reflected IEEE 802.3 polynomial, one bit at a time."""
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF

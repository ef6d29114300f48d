"""Bit-level reader and writer for headers (u(n), ue(v), se(v))."""


class DecodeError(Exception):
    pass


class BitWriter:
    def __init__(self):
        self.data = bytearray()
        self.acc = 0
        self.count = 0

    def u(self, n, value):
        if value < 0 or value >> n:
            raise ValueError(f"value {value} does not fit in {n} bits")
        for i in range(n - 1, -1, -1):
            self.bit((value >> i) & 1)

    def bit(self, b):
        self.acc = (self.acc << 1) | b
        self.count += 1
        if self.count == 8:
            self.data.append(self.acc)
            self.acc = 0
            self.count = 0

    def ue(self, value):
        if value < 0:
            raise ValueError("ue(v) of a negative value")
        code = value + 1
        length = code.bit_length()
        self.u(length - 1, 0)
        self.u(length, code)

    def se(self, value):
        self.ue(2 * value - 1 if value > 0 else -2 * value)

    @property
    def bit_length(self):
        return 8 * len(self.data) + self.count

    def byte_aligned(self):
        return self.count == 0

    def align(self, fill):
        while self.count:
            self.bit(fill)

    def trailing_bits(self):
        self.bit(1)
        self.align(0)

    def bytes(self):
        if self.count:
            raise ValueError("writer is not byte aligned")
        return bytes(self.data)


class BitReader:
    def __init__(self, data, pos=0, end=None):
        self.data = data
        self.pos = 8 * pos
        self.end = 8 * (len(data) if end is None else end)

    def bit(self):
        if self.pos >= self.end:
            raise DecodeError("read past the end of the data")
        b = (self.data[self.pos >> 3] >> (7 - (self.pos & 7))) & 1
        self.pos += 1
        return b

    def u(self, n):
        value = 0
        for _ in range(n):
            value = (value << 1) | self.bit()
        return value

    def ue(self, limit=(1 << 32) - 2):
        zeros = 0
        while self.bit() == 0:
            zeros += 1
            if zeros > 32:
                raise DecodeError("Exp-Golomb prefix too long")
        value = (1 << zeros) - 1 + self.u(zeros)
        if value > limit:
            raise DecodeError(f"ue(v) value {value} above {limit}")
        return value

    def se(self, low=-(1 << 31) + 1, high=(1 << 31) - 1):
        code = self.ue()
        value = (code + 1) // 2 if code & 1 else -(code // 2)
        if not low <= value <= high:
            raise DecodeError(f"se(v) value {value} outside [{low}, {high}]")
        return value

    def byte_aligned(self):
        return self.pos % 8 == 0

    def byte_position(self):
        return self.pos // 8

    def trailing_bits(self):
        if self.bit() != 1:
            raise DecodeError("missing rbsp stop bit")
        while self.pos % 8:
            if self.bit() != 0:
                raise DecodeError("nonzero rbsp alignment bit")

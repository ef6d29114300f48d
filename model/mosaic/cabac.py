"""Binary arithmetic coder engines, in Python and through the C core."""

import array
import ctypes
import functools
import hashlib
import os
import subprocess
import tempfile

from .bits import DecodeError
from .cabac_tables import INIT_M, INIT_N, RANGE_LPS, TRANS_LPS, TRANS_MPS

NUM_CONTEXTS = 512
SLICE_I, SLICE_P, SLICE_B = 0, 1, 2

# Residual block categories
MAX_COEFF = (16, 15, 16, 4, 15)
SIG_OFFSET = (105, 120, 134, 149, 152)
LAST_OFFSET = (166, 181, 195, 210, 213)
ABS_OFFSET = (227, 237, 247, 257, 266)
MAX_LEVEL = (1 << 15) - 1
MAX_MVD = 1 << 15

# A context is held as (state << 1) | mps. These tables step it directly.
_RLPS = [RANGE_LPS[s][q] for s in range(64) for q in range(4)]
_NEXT_MPS = [(TRANS_MPS[c >> 1] << 1) | (c & 1) for c in range(128)]
_NEXT_LPS = [(TRANS_LPS[c >> 1] << 1) | ((c & 1) ^ (1 if (c >> 1) == 0 else 0))
             for c in range(128)]
_INIT_CACHE = {}


def initial_contexts(slice_class, qp):
    key = (slice_class, qp)
    cached = _INIT_CACHE.get(key)
    if cached is None:
        qp = min(51, max(0, qp))
        cached = []
        for m, n in zip(INIT_M[slice_class], INIT_N[slice_class]):
            pre = min(126, max(1, ((m * qp) >> 4) + n))
            cached.append(((63 - pre) << 1) if pre <= 63 else (((pre - 64) << 1) | 1))
        _INIT_CACHE[key] = cached
    return cached


def _sig_inc(cat, i):
    return min(i, 2) if cat == 3 else i


class PyEncoder:
    def __init__(self):
        self.low = 0
        self.range = 510
        self.outstanding = 0
        self.first = True
        self.flushed = False
        self.out = bytearray()
        self.acc = 0
        self.count = 0
        self.bins = 0
        self.ctx = [0] * NUM_CONTEXTS

    def init_contexts(self, slice_class, qp):
        self.ctx = list(initial_contexts(slice_class, qp))

    def _write(self, b):
        self.acc = (self.acc << 1) | b
        self.count += 1
        if self.count == 8:
            self.out.append(self.acc)
            self.acc = 0
            self.count = 0

    def _put(self, b):
        if self.first:
            self.first = False
        else:
            self._write(b)
        while self.outstanding:
            self._write(1 - b)
            self.outstanding -= 1

    def _renorm(self):
        rng = self.range
        low = self.low
        while rng < 256:
            if low < 256:
                self._put(0)
            elif low >= 512:
                low -= 512
                self._put(1)
            else:
                low -= 256
                self.outstanding += 1
            rng <<= 1
            low <<= 1
        self.range = rng
        self.low = low

    def encode_decision(self, ctx, b):
        self.bins += 1
        c = self.ctx[ctx]
        rlps = _RLPS[((c >> 1) << 2) | ((self.range >> 6) & 3)]
        self.range -= rlps
        if b != (c & 1):
            self.low += self.range
            self.range = rlps
            self.ctx[ctx] = _NEXT_LPS[c]
        else:
            self.ctx[ctx] = _NEXT_MPS[c]
        if self.range < 256:
            self._renorm()

    def encode_bypass(self, b):
        self.bins += 1
        self.low <<= 1
        if b:
            self.low += self.range
        if self.low >= 1024:
            self._put(1)
            self.low -= 1024
        elif self.low < 512:
            self._put(0)
        else:
            self.low -= 512
            self.outstanding += 1

    def encode_terminate(self, b):
        self.bins += 1
        self.range -= 2
        if b:
            self.low += self.range
            self.range = 2
            self._renorm()
            self._put((self.low >> 9) & 1)
            self._write((self.low >> 8) & 1)
            self._write(1)
            self.flushed = True
        elif self.range < 256:
            self._renorm()

    def finish(self):
        if not self.flushed:
            raise ValueError("coder finished without a terminating bin of 1")
        while self.count:
            self._write(0)
        return bytes(self.out)

    # Bulk syntax

    def encode_exp_golomb(self, value, k):
        while value >= (1 << k):
            self.encode_bypass(1)
            value -= 1 << k
            k += 1
        self.encode_bypass(0)
        while k:
            k -= 1
            self.encode_bypass((value >> k) & 1)

    def encode_mvd(self, base, inc, mvd):
        magnitude = abs(mvd)
        if magnitude == 0:
            self.encode_decision(base + inc, 0)
            return
        self.encode_decision(base + inc, 1)
        prefix = min(magnitude, 9)
        for k in range(1, prefix):
            self.encode_decision(base + min(k + 2, 6), 1)
        if magnitude < 9:
            self.encode_decision(base + min(prefix + 2, 6), 0)
        else:
            self.encode_exp_golomb(magnitude - 9, 3)
        self.encode_bypass(1 if mvd < 0 else 0)

    def encode_block(self, cbf_ctx, cat, levels):
        n = MAX_COEFF[cat]
        last = -1
        for i in range(n):
            if levels[i]:
                last = i
        if last < 0:
            self.encode_decision(cbf_ctx, 0)
            return 0
        self.encode_decision(cbf_ctx, 1)

        sig_base = SIG_OFFSET[cat]
        last_base = LAST_OFFSET[cat]
        for i in range(min(last + 1, n - 1)):
            inc = _sig_inc(cat, i)
            if levels[i]:
                self.encode_decision(sig_base + inc, 1)
                self.encode_decision(last_base + inc, 1 if i == last else 0)
            else:
                self.encode_decision(sig_base + inc, 0)

        abs_base = ABS_OFFSET[cat]
        gt1_cap = 3 if cat == 3 else 4
        eq1 = 0
        gt1 = 0
        for i in range(last, -1, -1):
            level = levels[i]
            if not level:
                continue
            a = abs(level) - 1
            first = abs_base + (0 if gt1 else min(4, 1 + eq1))
            if a == 0:
                self.encode_decision(first, 0)
                eq1 += 1
            else:
                self.encode_decision(first, 1)
                rest = abs_base + 5 + min(gt1_cap, gt1)
                for _ in range(1, min(a, 14)):
                    self.encode_decision(rest, 1)
                if a < 14:
                    self.encode_decision(rest, 0)
                else:
                    self.encode_exp_golomb(a - 14, 0)
                gt1 += 1
            self.encode_bypass(1 if level < 0 else 0)
        return 1


class PyDecoder:
    def __init__(self, data, pos=0, end=None):
        self.data = data
        self.pos = 8 * pos
        self.end = 8 * (len(data) if end is None else end)
        self.bins = 0
        self.ctx = [0] * NUM_CONTEXTS
        self.range = 510
        self.offset = self._read(9)
        if self.offset >= 510:
            raise DecodeError("arithmetic decoder offset out of range")

    def _read(self, n):
        if self.pos + n > self.end:
            raise DecodeError("arithmetic decoder read past the end of the slice")
        value = 0
        data = self.data
        for _ in range(n):
            value = (value << 1) | ((data[self.pos >> 3] >> (7 - (self.pos & 7))) & 1)
            self.pos += 1
        return value

    def init_contexts(self, slice_class, qp):
        self.ctx = list(initial_contexts(slice_class, qp))

    def bit_position(self):
        return self.pos

    def decode_decision(self, ctx):
        self.bins += 1
        c = self.ctx[ctx]
        rlps = _RLPS[((c >> 1) << 2) | ((self.range >> 6) & 3)]
        rng = self.range - rlps
        if self.offset >= rng:
            b = (c & 1) ^ 1
            self.offset -= rng
            rng = rlps
            self.ctx[ctx] = _NEXT_LPS[c]
        else:
            b = c & 1
            self.ctx[ctx] = _NEXT_MPS[c]
        if rng < 256:
            shift = 0
            while rng < 256:
                rng <<= 1
                shift += 1
            self.offset = (self.offset << shift) | self._read(shift)
        self.range = rng
        return b

    def decode_bypass(self):
        self.bins += 1
        self.offset = (self.offset << 1) | self._read(1)
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0

    def decode_terminate(self):
        self.bins += 1
        self.range -= 2
        if self.offset >= self.range:
            return 1
        if self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self._read(1)
        return 0

    # Bulk syntax

    def decode_exp_golomb(self, k, limit):
        value = 0
        while self.decode_bypass():
            value += 1 << k
            k += 1
            if value > limit:
                raise DecodeError("Exp-Golomb suffix out of range")
        while k:
            k -= 1
            value += self.decode_bypass() << k
        if value > limit:
            raise DecodeError("Exp-Golomb suffix out of range")
        return value

    def decode_mvd(self, base, inc):
        if not self.decode_decision(base + inc):
            return 0
        magnitude = 1
        while magnitude < 9 and self.decode_decision(base + min(magnitude + 2, 6)):
            magnitude += 1
        if magnitude == 9:
            magnitude += self.decode_exp_golomb(3, MAX_MVD - 9)
        return -magnitude if self.decode_bypass() else magnitude

    def check(self):
        pass

    def decode_block(self, cbf_ctx, cat):
        if not self.decode_decision(cbf_ctx):
            return None
        n = MAX_COEFF[cat]
        levels = [0] * n
        sig_base = SIG_OFFSET[cat]
        last_base = LAST_OFFSET[cat]
        positions = []
        i = 0
        while i < n - 1:
            inc = _sig_inc(cat, i)
            if self.decode_decision(sig_base + inc):
                positions.append(i)
                if self.decode_decision(last_base + inc):
                    break
            i += 1
        if i == n - 1:
            positions.append(i)

        abs_base = ABS_OFFSET[cat]
        gt1_cap = 3 if cat == 3 else 4
        eq1 = 0
        gt1 = 0
        for i in reversed(positions):
            first = abs_base + (0 if gt1 else min(4, 1 + eq1))
            if self.decode_decision(first):
                rest = abs_base + 5 + min(gt1_cap, gt1)
                a = 1
                while a < 14 and self.decode_decision(rest):
                    a += 1
                if a == 14:
                    a += self.decode_exp_golomb(0, MAX_LEVEL - 15)
                gt1 += 1
            else:
                a = 0
                eq1 += 1
            level = a + 1
            levels[i] = -level if self.decode_bypass() else level
        return levels


# C core

_SOURCE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cabac_core.c")


def _build_dir():
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    return os.environ.get("MOSAIC_BUILD_DIR", os.path.join(root, "build", "model"))


def _load_library():
    with open(_SOURCE, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:12]
    directory = _build_dir()
    path = os.path.join(directory, f"libmosaic_cabac_{digest}.so")
    if not os.path.exists(path):
        os.makedirs(directory, exist_ok=True)
        # Build to a private name first, because other processes may load the same path.
        handle, temporary = tempfile.mkstemp(suffix=".so", dir=directory)
        os.close(handle)
        command = ["gcc", "-O2", "-std=c99", "-Wall", "-shared", "-fPIC", "-o", temporary, _SOURCE]
        try:
            subprocess.run(command, check=True, capture_output=True, text=True)
        except (OSError, subprocess.CalledProcessError) as error:
            os.unlink(temporary)
            detail = getattr(error, "stderr", "") or str(error)
            raise ImportError(f"cannot build the C coder core ({detail.strip()}); "
                              "set MOSAIC_PURE_PYTHON=1 to use the Python coder") from error
        os.replace(temporary, path)
    lib = ctypes.CDLL(path)

    handle_type = ctypes.c_void_p
    u8p = ctypes.POINTER(ctypes.c_uint8)
    i32p = ctypes.POINTER(ctypes.c_int32)
    signatures = {
        "mosaic_set_tables": (None, [u8p, u8p, u8p]),
        "mosaic_enc_new": (handle_type, []),
        "mosaic_enc_free": (None, [handle_type]),
        "mosaic_enc_init_contexts": (None, [handle_type, u8p]),
        "mosaic_enc_decision": (None, [handle_type, ctypes.c_int, ctypes.c_int]),
        "mosaic_enc_bypass": (None, [handle_type, ctypes.c_int]),
        "mosaic_enc_terminate": (None, [handle_type, ctypes.c_int]),
        "mosaic_enc_finish": (ctypes.c_long, [handle_type]),
        "mosaic_enc_data": (ctypes.c_void_p, [handle_type]),
        "mosaic_enc_bins": (ctypes.c_uint64, [handle_type]),
        "mosaic_enc_exp_golomb": (None, [handle_type, ctypes.c_uint32, ctypes.c_int]),
        "mosaic_enc_mvd": (None, [handle_type, ctypes.c_int, ctypes.c_int, ctypes.c_int]),
        "mosaic_enc_block": (ctypes.c_int, [handle_type, ctypes.c_int, ctypes.c_int, i32p]),
        "mosaic_enc_run": (ctypes.c_long, [handle_type, i32p, ctypes.c_long]),
        "mosaic_dec_new": (handle_type, [ctypes.c_char_p, ctypes.c_size_t, ctypes.c_size_t]),
        "mosaic_dec_free": (None, [handle_type]),
        "mosaic_dec_init_contexts": (None, [handle_type, u8p]),
        "mosaic_dec_error": (ctypes.c_int, [handle_type]),
        "mosaic_dec_bins": (ctypes.c_uint64, [handle_type]),
        "mosaic_dec_position": (ctypes.c_uint64, [handle_type]),
        "mosaic_dec_decision": (ctypes.c_int, [handle_type, ctypes.c_int]),
        "mosaic_dec_bypass": (ctypes.c_int, [handle_type]),
        "mosaic_dec_terminate": (ctypes.c_int, [handle_type]),
        "mosaic_dec_exp_golomb": (ctypes.c_long, [handle_type, ctypes.c_int, ctypes.c_long]),
        "mosaic_dec_mvd": (ctypes.c_int, [handle_type, ctypes.c_int, ctypes.c_int, ctypes.c_long]),
        "mosaic_dec_block": (ctypes.c_int, [handle_type, ctypes.c_int, ctypes.c_int, i32p]),
    }
    for name, (restype, argtypes) in signatures.items():
        function = getattr(lib, name)
        function.restype = restype
        function.argtypes = argtypes

    rlps = (ctypes.c_uint8 * 256)(*_RLPS)
    next_mps = (ctypes.c_uint8 * 128)(*_NEXT_MPS)
    next_lps = (ctypes.c_uint8 * 128)(*_NEXT_LPS)
    lib.mosaic_set_tables(rlps, next_mps, next_lps)
    return lib


_C_INIT_CACHE = {}


def _c_initial_contexts(slice_class, qp):
    key = (slice_class, qp)
    array = _C_INIT_CACHE.get(key)
    if array is None:
        array = (ctypes.c_uint8 * NUM_CONTEXTS)(*initial_contexts(slice_class, qp))
        _C_INIT_CACHE[key] = array
    return array


class CEncoder:
    """Encoder with the same interface as PyEncoder, running in the C core.

    Operations are queued as integers and run in one C call when the bin count
    or the coded bytes are asked for, which avoids a foreign call per bin.
    """

    def __init__(self):
        lib = _LIB
        self._lib = lib
        self._h = lib.mosaic_enc_new()
        if not self._h:
            raise MemoryError("cannot allocate the C encoder")
        ops = []
        self._ops = ops
        append = ops.append
        extend = ops.extend
        self.encode_decision = lambda ctx, b: append((ctx << 1) | b)
        self.encode_bypass = lambda b: append(1024 | b)
        self.encode_terminate = lambda b: append(1026 | b)
        self.encode_exp_golomb = lambda value, k: extend((1028, value, k))
        self.encode_mvd = lambda base, inc, mvd: extend((1029, base, inc, mvd))
        self._extend = extend

    def __del__(self):
        if getattr(self, "_h", None):
            self._lib.mosaic_enc_free(self._h)
            self._h = None

    def _run(self):
        if not self._ops:
            return
        ops = array.array("i", self._ops)
        self._ops.clear()
        pointer = (ctypes.c_int32 * len(ops)).from_buffer(ops)
        if self._lib.mosaic_enc_run(self._h, pointer, len(ops)) != len(ops):
            raise ValueError("bad operation queued for the C encoder")

    @property
    def bins(self):
        self._run()
        return self._lib.mosaic_enc_bins(self._h)

    def init_contexts(self, slice_class, qp):
        self._run()
        self._lib.mosaic_enc_init_contexts(self._h, _c_initial_contexts(slice_class, qp))

    def encode_block(self, cbf_ctx, cat, levels):
        self._extend((1030, cbf_ctx, cat))
        self._extend(levels)
        return 1 if any(levels) else 0

    def finish(self):
        self._run()
        length = self._lib.mosaic_enc_finish(self._h)
        if length < 0:
            raise ValueError("coder finished without a terminating bin of 1")
        return ctypes.string_at(self._lib.mosaic_enc_data(self._h), length)


class CDecoder:
    """Decoder with the same interface as PyDecoder, running in the C core.

    A read past the end sets a sticky error instead of raising at once, and
    check() raises it. decode_macroblock() and decode_terminate() call check(),
    so an error surfaces in the same macroblock as with the Python decoder.
    """

    def __init__(self, data, pos=0, end=None):
        lib = _LIB
        self._lib = lib
        self._data = bytes(data)
        end = len(self._data) if end is None else end
        self._h = lib.mosaic_dec_new(self._data, pos, end)
        if not self._h:
            raise MemoryError("cannot allocate the C decoder")
        h = self._h
        self.decode_decision = functools.partial(lib.mosaic_dec_decision, h)
        self.decode_bypass = functools.partial(lib.mosaic_dec_bypass, h)
        self._terminate = functools.partial(lib.mosaic_dec_terminate, h)
        self._block = functools.partial(lib.mosaic_dec_block, h)
        self._mvd = functools.partial(lib.mosaic_dec_mvd, h)
        self._levels = (ctypes.c_int32 * 16)()
        error = lib.mosaic_dec_error(h)
        if error:
            raise DecodeError("arithmetic decoder offset out of range" if error == 2
                              else "arithmetic decoder read past the end of the slice")

    def __del__(self):
        if getattr(self, "_h", None):
            self._lib.mosaic_dec_free(self._h)
            self._h = None

    @property
    def bins(self):
        return self._lib.mosaic_dec_bins(self._h)

    def check(self):
        error = self._lib.mosaic_dec_error(self._h)
        if error == 3:
            raise DecodeError("Exp-Golomb suffix out of range")
        if error:
            raise DecodeError("arithmetic decoder read past the end of the slice")

    def init_contexts(self, slice_class, qp):
        self._lib.mosaic_dec_init_contexts(self._h, _c_initial_contexts(slice_class, qp))

    def decode_terminate(self):
        b = self._terminate()
        self.check()
        return b

    def bit_position(self):
        self.check()
        return self._lib.mosaic_dec_position(self._h)

    def decode_exp_golomb(self, k, limit):
        value = self._lib.mosaic_dec_exp_golomb(self._h, k, limit)
        self.check()
        return value

    def decode_mvd(self, base, inc):
        value = self._mvd(base, inc, MAX_MVD - 9)
        self.check()
        return value

    def decode_block(self, cbf_ctx, cat):
        result = self._block(cbf_ctx, cat, self._levels)
        if result <= 0:
            if result < 0:
                self.check()
            return None
        return self._levels[:MAX_COEFF[cat]]


if os.environ.get("MOSAIC_PURE_PYTHON") == "1":
    _LIB = None
    Encoder = PyEncoder
    Decoder = PyDecoder
else:
    _LIB = _load_library()
    Encoder = CEncoder
    Decoder = CDecoder

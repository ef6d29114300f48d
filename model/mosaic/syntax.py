"""Macroblock layer: binarizations, context selection and prediction against a Grid.

A Macroblock holds view-independent content (absolute modes, motion vectors
and QP). Encoding derives every predicted and differential value and every
context from the Grid it codes into, and decoding rebuilds the Macroblock, so
the same Macroblock can be decoded in one view and encoded in another.
"""

from dataclasses import dataclass, field

from .bits import DecodeError
from .cabac import MAX_COEFF, MAX_LEVEL, SLICE_I
from .grid import (I16X16, I4X4, KIND_CODES, KIND_NAMES, P16X16, P16X8, P8X16,
                   P8X8, SKIP, MbInfo)

MV_X_RANGE = (-8192, 8191)
MV_Y_RANGE = (-2048, 2047)

# luma4x4BlkIdx to raster position (y4 * 4 + x4) inside the macroblock
BLK_RASTER = (0, 1, 4, 5, 2, 3, 6, 7, 8, 9, 12, 13, 10, 11, 14, 15)

# Partitions as (x4, y4, width4, height4)
PARTITIONS = {
    P16X16: ((0, 0, 4, 4),),
    P16X8: ((0, 0, 4, 2), (0, 2, 4, 2)),
    P8X16: ((0, 0, 2, 4), (2, 0, 2, 4)),
    P8X8: ((0, 0, 2, 2), (2, 0, 2, 2), (0, 2, 2, 2), (2, 2, 2, 2)),
}
P_MB_TYPE_BINS = {P16X16: (0, 0, 0), P16X8: (0, 1, 1), P8X16: (0, 1, 0), P8X8: (0, 0, 1)}

# Context index bases
CTX_MB_TYPE_I = 3
CTX_SKIP = 11
CTX_MB_TYPE_P = 14
CTX_MB_TYPE_P_SUFFIX = 17
CTX_MVD = (40, 47)
CTX_REF_IDX = 54
CTX_QP_DELTA = 60
CTX_CHROMA_MODE = 64
CTX_PREV_INTRA = 68
CTX_REM_INTRA = 69
CTX_CBP_LUMA = 73
CTX_CBP_CHROMA = 77
CTX_CBF = 85

# Residual categories
CAT_LUMA_DC, CAT_LUMA_AC, CAT_LUMA_4X4, CAT_CHROMA_DC, CAT_CHROMA_AC = range(5)


@dataclass
class Macroblock:
    kind: str = "skip"
    qp: int = 0
    cbp_luma: int = 0
    cbp_chroma: int = 0
    chroma_mode: int = 0
    i16_mode: int = 0
    intra_modes: list = field(default_factory=list)
    partitions: list = field(default_factory=list)
    blocks: dict = field(default_factory=dict)

    @property
    def intra(self):
        return self.kind in ("i4x4", "i16x16")

    def canonical(self):
        """Copy with unused fields at their defaults and all-zero blocks dropped."""
        code = KIND_CODES[self.kind]
        if code == SKIP:
            return Macroblock()
        mb = Macroblock(kind=self.kind, qp=self.qp, cbp_luma=self.cbp_luma,
                        cbp_chroma=self.cbp_chroma)
        if code >= I4X4:
            mb.chroma_mode = self.chroma_mode
        if code == I4X4:
            mb.intra_modes = list(self.intra_modes)
        if code == I16X16:
            mb.i16_mode = self.i16_mode
        if code < I4X4:
            mb.partitions = [tuple(p) for p in self.partitions]
        mb.blocks = {key: list(levels) for key, levels in self.blocks.items() if any(levels)}
        return mb

    def check(self, slice_class=1, num_ref_idx=4):
        """Raise ValueError unless the macroblock can be coded in such a slice."""
        code = KIND_CODES.get(self.kind)
        if code is None:
            raise ValueError(f"unknown macroblock kind {self.kind!r}")
        if slice_class == SLICE_I and code < I4X4:
            raise ValueError(f"{self.kind} macroblock in an I slice")
        if code == SKIP:
            return
        if not 0 <= self.qp <= 51:
            raise ValueError(f"QP {self.qp} out of range")
        if not 0 <= self.cbp_luma <= 15 or not 0 <= self.cbp_chroma <= 2:
            raise ValueError("coded_block_pattern out of range")
        if code == I16X16 and self.cbp_luma not in (0, 15):
            raise ValueError("I16x16 luma cbp must be 0 or 15")
        if code >= I4X4 and not 0 <= self.chroma_mode <= 3:
            raise ValueError("intra chroma mode out of range")
        if code == I16X16 and not 0 <= self.i16_mode <= 3:
            raise ValueError("I16x16 mode out of range")
        if code == I4X4:
            if len(self.intra_modes) != 16 or not all(0 <= m <= 8 for m in self.intra_modes):
                raise ValueError("I4x4 needs 16 modes in 0..8")
        if code < I4X4:
            if len(self.partitions) != len(PARTITIONS[code]):
                raise ValueError(f"{self.kind} needs {len(PARTITIONS[code])} partitions")
            for ref, mvx, mvy in self.partitions:
                if not 0 <= ref < num_ref_idx:
                    raise ValueError(f"ref_idx {ref} with {num_ref_idx} active references")
                if not MV_X_RANGE[0] <= mvx <= MV_X_RANGE[1] or not MV_Y_RANGE[0] <= mvy <= MV_Y_RANGE[1]:
                    raise ValueError(f"motion vector ({mvx}, {mvy}) out of range")
        admitted = set(block_keys(code, self.cbp_luma, self.cbp_chroma))
        for key, levels in self.blocks.items():
            if key not in admitted:
                if any(levels):
                    raise ValueError(f"block {key} has coefficients that the cbp does not admit")
                continue
            if len(levels) != MAX_COEFF[key[0]]:
                raise ValueError(f"block {key} needs {MAX_COEFF[key[0]]} levels")
            if max(levels) > MAX_LEVEL or min(levels) < -MAX_LEVEL:
                raise ValueError(f"block {key} has a level above {MAX_LEVEL}")


def block_keys(code, cbp_luma, cbp_chroma):
    """Residual blocks in coding order as (category, index)."""
    keys = []
    if code == I16X16:
        keys.append((CAT_LUMA_DC, 0))
        if cbp_luma:
            keys.extend((CAT_LUMA_AC, b) for b in range(16))
    else:
        for b8 in range(4):
            if cbp_luma >> b8 & 1:
                keys.extend((CAT_LUMA_4X4, b) for b in range(4 * b8, 4 * b8 + 4))
    if cbp_chroma:
        keys.extend(((CAT_CHROMA_DC, 0), (CAT_CHROMA_DC, 1)))
    if cbp_chroma == 2:
        keys.extend((CAT_CHROMA_AC, b) for b in range(8))
    return keys


class SliceState:
    """Per-slice coding state that crosses macroblocks."""

    __slots__ = ("slice_class", "num_ref_idx", "qp", "prev_delta_nonzero")

    def __init__(self, slice_class, slice_qp, num_ref_idx):
        self.slice_class = slice_class
        self.num_ref_idx = num_ref_idx
        self.qp = slice_qp
        self.prev_delta_nonzero = False


class _Neighbors:
    """The A, B and D macroblocks of (x, y) and the block lookups over them."""

    __slots__ = ("A", "B", "D", "cur")

    def __init__(self, grid, x, y, cur):
        self.A = grid.neighbor(x - 1, y)
        self.B = grid.neighbor(x, y - 1)
        self.D = grid.neighbor(x - 1, y - 1)
        self.cur = cur

    def left(self, p):
        if p & 3:
            return self.cur, p - 1
        return self.A, p + 3

    def top(self, p):
        if p >= 4:
            return self.cur, p - 4
        return self.B, p + 12

    def corner_c(self, bx, by, bw):
        cx = bx + bw
        if by == 0:
            # The top-right macroblock is never available to syntax.
            if cx >= 4:
                return None, 0
            return self.B, 12 + cx
        if cx >= 4:
            return None, 0
        return self.cur, (by - 1) * 4 + cx

    def corner_d(self, bx, by):
        if bx == 0 and by == 0:
            return self.D, 15
        if bx == 0:
            return self.A, (by - 1) * 4 + 3
        if by == 0:
            return self.B, 12 + bx - 1
        return self.cur, (by - 1) * 4 + bx - 1

    def predict_mv(self, code, part, ref):
        bx, by, bw, _ = PARTITIONS[code][part]
        p = by * 4 + bx
        info_a, pa = self.left(p)
        info_b, pb = self.top(p)
        info_c, pc = self.corner_c(bx, by, bw)
        if info_c is None:
            info_c, pc = self.corner_d(bx, by)

        if info_a is None:
            avail_a, ref_a, mv_a = False, -1, (0, 0)
        else:
            avail_a, ref_a, mv_a = True, info_a.ref[pa], (info_a.mvx[pa], info_a.mvy[pa])
        if info_b is None:
            avail_b, ref_b, mv_b = False, -1, (0, 0)
        else:
            avail_b, ref_b, mv_b = True, info_b.ref[pb], (info_b.mvx[pb], info_b.mvy[pb])
        if info_c is None:
            avail_c, ref_c, mv_c = False, -1, (0, 0)
        else:
            avail_c, ref_c, mv_c = True, info_c.ref[pc], (info_c.mvx[pc], info_c.mvy[pc])

        if code == P16X8:
            if part == 0 and ref_b == ref:
                return mv_b
            if part == 1 and ref_a == ref:
                return mv_a
        elif code == P8X16:
            if part == 0 and ref_a == ref:
                return mv_a
            if part == 1 and ref_c == ref:
                return mv_c

        if not avail_b and not avail_c and avail_a:
            ref_b, mv_b = ref_a, mv_a
            ref_c, mv_c = ref_a, mv_a
        matches = (ref_a == ref) + (ref_b == ref) + (ref_c == ref)
        if matches == 1:
            if ref_a == ref:
                return mv_a
            if ref_b == ref:
                return mv_b
            return mv_c
        return (_median(mv_a[0], mv_b[0], mv_c[0]), _median(mv_a[1], mv_b[1], mv_c[1]))

    def intra_pred_mode(self, p):
        info_a, pa = self.left(p)
        info_b, pb = self.top(p)
        if info_a is None or info_b is None:
            return 2
        return min(info_a.modes[pa], info_b.modes[pb])

    def mvd_inc(self, p, component):
        total = 0
        info, q = self.left(p)
        if info is not None:
            total += (info.amvdx if component == 0 else info.amvdy)[q]
        info, q = self.top(p)
        if info is not None:
            total += (info.amvdx if component == 0 else info.amvdy)[q]
        return 0 if total < 3 else (1 if total <= 32 else 2)

    def ref_inc(self, p):
        inc = 0
        info, q = self.left(p)
        if info is not None and info.ref[q] > 0:
            inc += 1
        info, q = self.top(p)
        if info is not None and info.ref[q] > 0:
            inc += 2
        return inc

    def cbp_luma_inc(self, b8, bits):
        if b8 & 1:
            cond_a = 0 if bits >> (b8 - 1) & 1 else 1
        elif self.A is None:
            cond_a = 0
        else:
            cond_a = 0 if self.A.cbp_luma >> (b8 + 1) & 1 else 1
        if b8 & 2:
            cond_b = 0 if bits >> (b8 - 2) & 1 else 1
        elif self.B is None:
            cond_b = 0
        else:
            cond_b = 0 if self.B.cbp_luma >> (b8 + 2) & 1 else 1
        return cond_a + 2 * cond_b

    def cbp_chroma_inc(self, bin_index):
        inc = 0
        for weight, info in ((1, self.A), (2, self.B)):
            if info is None or info.skip:
                continue
            if bin_index == 0 and info.cbp_chroma != 0:
                inc += weight
            elif bin_index == 1 and info.cbp_chroma == 2:
                inc += weight
        return inc

    def cbf_inc(self, cat, index):
        cur = self.cur
        missing = 1 if cur.intra else 0
        if cat == CAT_LUMA_DC:
            a = missing if self.A is None else (self.A.cbf_dc if self.A.kind == I16X16 else 0)
            b = missing if self.B is None else (self.B.cbf_dc if self.B.kind == I16X16 else 0)
        elif cat == CAT_CHROMA_DC:
            a = missing if self.A is None else self.A.cbf_cdc[index]
            b = missing if self.B is None else self.B.cbf_cdc[index]
        elif cat == CAT_CHROMA_AC:
            base = index & 4
            blk = index & 3
            if blk & 1:
                a = cur.cbf_cac[index - 1]
            else:
                a = missing if self.A is None else self.A.cbf_cac[base + blk + 1]
            if blk & 2:
                b = cur.cbf_cac[index - 2]
            else:
                b = missing if self.B is None else self.B.cbf_cac[base + blk + 2]
        else:
            p = BLK_RASTER[index]
            info, q = self.left(p)
            a = missing if info is None else info.cbf[q]
            info, q = self.top(p)
            b = missing if info is None else info.cbf[q]
        return CTX_CBF + 4 * cat + a + 2 * b


def _median(a, b, c):
    return a + b + c - min(a, b, c) - max(a, b, c)


def _map_qp_delta(delta):
    return 2 * delta - 1 if delta > 0 else -2 * delta


def _unmap_qp_delta(mapped):
    return (mapped + 1) // 2 if mapped & 1 else -(mapped // 2)


# Encoding

def encode_skip_flag(enc, grid, x, y, skip):
    a = grid.neighbor(x - 1, y)
    b = grid.neighbor(x, y - 1)
    inc = (a is not None and not a.skip) + (b is not None and not b.skip)
    enc.encode_decision(CTX_SKIP + inc, 1 if skip else 0)


def _encode_i16_suffix(enc, mb, p_slice):
    enc.encode_terminate(0)
    if p_slice:
        ctx_luma, ctx_chroma, ctx_chroma2, ctx_mode = 18, 19, 19, 20
        ctx_mode_no_chroma = 20
    else:
        ctx_luma, ctx_chroma, ctx_chroma2, ctx_mode = 6, 7, 8, 9
        ctx_mode_no_chroma = 9
    enc.encode_decision(ctx_luma, 1 if mb.cbp_luma else 0)
    enc.encode_decision(ctx_chroma, 1 if mb.cbp_chroma else 0)
    if mb.cbp_chroma:
        enc.encode_decision(ctx_chroma2, 1 if mb.cbp_chroma == 2 else 0)
        enc.encode_decision(ctx_mode, mb.i16_mode >> 1)
        enc.encode_decision(10 if not p_slice else 20, mb.i16_mode & 1)
    else:
        enc.encode_decision(ctx_mode_no_chroma, mb.i16_mode >> 1)
        enc.encode_decision(10 if not p_slice else 20, mb.i16_mode & 1)


def encode_macroblock(enc, grid, x, y, mb, state):
    """Code one macroblock (skip flag included) and record its state in grid."""
    code = KIND_CODES[mb.kind]
    p_slice = state.slice_class != SLICE_I
    index = y * grid.width + x

    if p_slice:
        encode_skip_flag(enc, grid, x, y, code == SKIP)
    elif code == SKIP or code < I4X4:
        raise ValueError(f"{mb.kind} macroblock in an I slice")
    if code == SKIP:
        grid.info[index] = MbInfo(SKIP)
        state.prev_delta_nonzero = False
        return

    cur = MbInfo(code)
    nb = _Neighbors(grid, x, y, cur)
    encode = enc.encode_decision

    # mb_type
    if p_slice:
        if code < I4X4:
            b0, b1, b2 = P_MB_TYPE_BINS[code]
            encode(CTX_MB_TYPE_P, b0)
            encode(CTX_MB_TYPE_P + 1, b1)
            encode(CTX_MB_TYPE_P + 2 if b1 == 0 else CTX_MB_TYPE_P + 3, b2)
        else:
            encode(CTX_MB_TYPE_P, 1)
            encode(CTX_MB_TYPE_P_SUFFIX, 1 if code == I16X16 else 0)
            if code == I16X16:
                _encode_i16_suffix(enc, mb, True)
    else:
        a, b = nb.A, nb.B
        inc = (a is not None and a.kind != I4X4) + (b is not None and b.kind != I4X4)
        encode(CTX_MB_TYPE_I + inc, 1 if code == I16X16 else 0)
        if code == I16X16:
            _encode_i16_suffix(enc, mb, False)

    # prediction
    if code == I4X4:
        modes = cur.modes
        for blk in range(16):
            p = BLK_RASTER[blk]
            pred = nb.intra_pred_mode(p)
            mode = mb.intra_modes[blk]
            if mode == pred:
                encode(CTX_PREV_INTRA, 1)
            else:
                encode(CTX_PREV_INTRA, 0)
                rem = mode if mode < pred else mode - 1
                encode(CTX_REM_INTRA, rem & 1)
                encode(CTX_REM_INTRA, (rem >> 1) & 1)
                encode(CTX_REM_INTRA, rem >> 2)
            modes[p] = mode
    if code >= I4X4:
        _encode_chroma_mode(enc, nb, mb.chroma_mode)
        cur.chroma_mode = mb.chroma_mode
    else:
        _encode_inter(enc, nb, code, mb.partitions, state.num_ref_idx)

    # coded_block_pattern
    if code != I16X16:
        bits = 0
        for b8 in range(4):
            bit = mb.cbp_luma >> b8 & 1
            encode(CTX_CBP_LUMA + nb.cbp_luma_inc(b8, bits), bit)
            bits |= bit << b8
        encode(CTX_CBP_CHROMA + nb.cbp_chroma_inc(0), 1 if mb.cbp_chroma else 0)
        if mb.cbp_chroma:
            encode(CTX_CBP_CHROMA + 4 + nb.cbp_chroma_inc(1), 1 if mb.cbp_chroma == 2 else 0)
    cur.cbp_luma = mb.cbp_luma
    cur.cbp_chroma = mb.cbp_chroma

    # mb_qp_delta
    delta = (mb.qp - state.qp + 26) % 52 - 26
    mapped = _map_qp_delta(delta)
    encode(CTX_QP_DELTA + (1 if state.prev_delta_nonzero else 0), 1 if mapped else 0)
    if mapped:
        for k in range(1, mapped):
            encode(CTX_QP_DELTA + (2 if k == 1 else 3), 1)
        encode(CTX_QP_DELTA + (2 if mapped == 1 else 3), 0)
    state.qp = mb.qp
    state.prev_delta_nonzero = delta != 0
    cur.qp = mb.qp
    cur.qp_delta = delta

    # residual
    encode_block = enc.encode_block
    blocks = mb.blocks
    for key in block_keys(code, mb.cbp_luma, mb.cbp_chroma):
        cat, blk = key
        levels = blocks.get(key)
        if levels is None:
            levels = (0,) * MAX_COEFF[cat]
        coded = encode_block(nb.cbf_inc(cat, blk), cat, levels)
        _record_cbf(cur, cat, blk, coded)

    grid.info[index] = cur


def _record_cbf(cur, cat, blk, coded):
    if cat == CAT_LUMA_DC:
        cur.cbf_dc = coded
    elif cat == CAT_CHROMA_DC:
        cur.cbf_cdc[blk] = coded
    elif cat == CAT_CHROMA_AC:
        cur.cbf_cac[blk] = coded
    else:
        cur.cbf[BLK_RASTER[blk]] = coded


def _chroma_mode_inc(nb):
    inc = 0
    for info in (nb.A, nb.B):
        if info is not None and info.intra and info.chroma_mode != 0:
            inc += 1
    return inc


def _encode_chroma_mode(enc, nb, mode):
    enc.encode_decision(CTX_CHROMA_MODE + _chroma_mode_inc(nb), 1 if mode else 0)
    if mode:
        enc.encode_decision(CTX_CHROMA_MODE + 3, 1 if mode > 1 else 0)
        if mode > 1:
            enc.encode_decision(CTX_CHROMA_MODE + 3, 1 if mode > 2 else 0)


def _fill(array, bx, by, bw, bh, value):
    for row in range(by, by + bh):
        base = row * 4
        for col in range(bx, bx + bw):
            array[base + col] = value


def _encode_inter(enc, nb, code, partitions, num_ref_idx):
    cur = nb.cur
    parts = PARTITIONS[code]
    encode = enc.encode_decision

    for part, (bx, by, bw, bh) in enumerate(parts):
        ref = partitions[part][0]
        if num_ref_idx > 1:
            inc = nb.ref_inc(by * 4 + bx)
            encode(CTX_REF_IDX + inc, 1 if ref else 0)
            for k in range(1, ref + 1):
                encode(CTX_REF_IDX + (4 if k == 1 else 5), 1 if k < ref else 0)
        _fill(cur.ref, bx, by, bw, bh, ref)

    for part, (bx, by, bw, bh) in enumerate(parts):
        ref, mvx, mvy = partitions[part]
        pred_x, pred_y = nb.predict_mv(code, part, ref)
        p = by * 4 + bx
        for component, mvd in ((0, mvx - pred_x), (1, mvy - pred_y)):
            enc.encode_mvd(CTX_MVD[component], nb.mvd_inc(p, component), mvd)
        _fill(cur.mvx, bx, by, bw, bh, mvx)
        _fill(cur.mvy, bx, by, bw, bh, mvy)
        _fill(cur.amvdx, bx, by, bw, bh, abs(mvx - pred_x))
        _fill(cur.amvdy, bx, by, bw, bh, abs(mvy - pred_y))


# Decoding

def decode_skip_flag(dec, grid, x, y):
    a = grid.neighbor(x - 1, y)
    b = grid.neighbor(x, y - 1)
    inc = (a is not None and not a.skip) + (b is not None and not b.skip)
    return dec.decode_decision(CTX_SKIP + inc)


def _decode_i16_suffix(dec, mb, p_slice):
    if dec.decode_terminate():
        raise DecodeError("I_PCM is not part of the format")
    if p_slice:
        ctx_luma, ctx_chroma, ctx_chroma2, ctx_mode, ctx_mode2 = 18, 19, 19, 20, 20
    else:
        ctx_luma, ctx_chroma, ctx_chroma2, ctx_mode, ctx_mode2 = 6, 7, 8, 9, 10
    mb.cbp_luma = 15 if dec.decode_decision(ctx_luma) else 0
    if dec.decode_decision(ctx_chroma):
        mb.cbp_chroma = 2 if dec.decode_decision(ctx_chroma2) else 1
    high = dec.decode_decision(ctx_mode)
    mb.i16_mode = (high << 1) | dec.decode_decision(ctx_mode2)


def decode_macroblock(dec, grid, x, y, state):
    """Decode one macroblock (skip flag included), record it and return it."""
    p_slice = state.slice_class != SLICE_I
    index = y * grid.width + x
    decode = dec.decode_decision

    if p_slice and decode_skip_flag(dec, grid, x, y):
        dec.check()
        grid.info[index] = MbInfo(SKIP)
        state.prev_delta_nonzero = False
        mb = Macroblock()
        grid.mbs[index] = mb
        return mb

    mb = Macroblock()

    # mb_type
    if p_slice:
        if decode(CTX_MB_TYPE_P):
            code = I16X16 if decode(CTX_MB_TYPE_P_SUFFIX) else I4X4
            if code == I16X16:
                _decode_i16_suffix(dec, mb, True)
        else:
            b1 = decode(CTX_MB_TYPE_P + 1)
            b2 = decode(CTX_MB_TYPE_P + 2 if b1 == 0 else CTX_MB_TYPE_P + 3)
            code = (P16X8 if b2 else P8X16) if b1 else (P8X8 if b2 else P16X16)
    else:
        a = grid.neighbor(x - 1, y)
        b = grid.neighbor(x, y - 1)
        inc = (a is not None and a.kind != I4X4) + (b is not None and b.kind != I4X4)
        code = I16X16 if decode(CTX_MB_TYPE_I + inc) else I4X4
        if code == I16X16:
            _decode_i16_suffix(dec, mb, False)
    mb.kind = KIND_NAMES[code]

    cur = MbInfo(code)
    nb = _Neighbors(grid, x, y, cur)

    # prediction
    if code == I4X4:
        modes = cur.modes
        intra_modes = [0] * 16
        for blk in range(16):
            p = BLK_RASTER[blk]
            pred = nb.intra_pred_mode(p)
            if decode(CTX_PREV_INTRA):
                mode = pred
            else:
                rem = decode(CTX_REM_INTRA)
                rem |= decode(CTX_REM_INTRA) << 1
                rem |= decode(CTX_REM_INTRA) << 2
                mode = rem if rem < pred else rem + 1
            modes[p] = mode
            intra_modes[blk] = mode
        mb.intra_modes = intra_modes
    if code >= I4X4:
        mode = 0
        if decode(CTX_CHROMA_MODE + _chroma_mode_inc(nb)):
            mode = 1
            if decode(CTX_CHROMA_MODE + 3):
                mode = 3 if decode(CTX_CHROMA_MODE + 3) else 2
        mb.chroma_mode = mode
        cur.chroma_mode = mode
    else:
        mb.partitions = _decode_inter(dec, nb, code, state.num_ref_idx)

    # coded_block_pattern
    if code != I16X16:
        bits = 0
        for b8 in range(4):
            bits |= decode(CTX_CBP_LUMA + nb.cbp_luma_inc(b8, bits)) << b8
        mb.cbp_luma = bits
        if decode(CTX_CBP_CHROMA + nb.cbp_chroma_inc(0)):
            mb.cbp_chroma = 2 if decode(CTX_CBP_CHROMA + 4 + nb.cbp_chroma_inc(1)) else 1
    cur.cbp_luma = mb.cbp_luma
    cur.cbp_chroma = mb.cbp_chroma

    # mb_qp_delta
    mapped = 0
    if decode(CTX_QP_DELTA + (1 if state.prev_delta_nonzero else 0)):
        mapped = 1
        while decode(CTX_QP_DELTA + (2 if mapped == 1 else 3)):
            mapped += 1
            if mapped > 52:
                raise DecodeError("mb_qp_delta out of range")
    delta = _unmap_qp_delta(mapped)
    mb.qp = (state.qp + delta + 52) % 52
    state.qp = mb.qp
    state.prev_delta_nonzero = delta != 0
    cur.qp = mb.qp
    cur.qp_delta = delta

    # residual
    decode_block = dec.decode_block
    blocks = mb.blocks
    for key in block_keys(code, mb.cbp_luma, mb.cbp_chroma):
        cat, blk = key
        levels = decode_block(nb.cbf_inc(cat, blk), cat)
        if levels is not None:
            blocks[key] = levels
            _record_cbf(cur, cat, blk, 1)

    dec.check()
    grid.info[index] = cur
    grid.mbs[index] = mb
    return mb


def _decode_inter(dec, nb, code, num_ref_idx):
    cur = nb.cur
    parts = PARTITIONS[code]
    decode = dec.decode_decision
    refs = []

    for bx, by, bw, bh in parts:
        ref = 0
        if num_ref_idx > 1:
            if decode(CTX_REF_IDX + nb.ref_inc(by * 4 + bx)):
                ref = 1
                while decode(CTX_REF_IDX + (4 if ref == 1 else 5)):
                    ref += 1
                    if ref >= num_ref_idx:
                        raise DecodeError("ref_idx_l0 out of range")
        refs.append(ref)
        _fill(cur.ref, bx, by, bw, bh, ref)

    partitions = []
    for part, (bx, by, bw, bh) in enumerate(parts):
        ref = refs[part]
        pred_x, pred_y = nb.predict_mv(code, part, ref)
        p = by * 4 + bx
        mvd_x = dec.decode_mvd(CTX_MVD[0], nb.mvd_inc(p, 0))
        mvd_y = dec.decode_mvd(CTX_MVD[1], nb.mvd_inc(p, 1))
        mvx = pred_x + mvd_x
        mvy = pred_y + mvd_y
        if not MV_X_RANGE[0] <= mvx <= MV_X_RANGE[1] or not MV_Y_RANGE[0] <= mvy <= MV_Y_RANGE[1]:
            raise DecodeError(f"motion vector ({mvx}, {mvy}) out of range")
        _fill(cur.mvx, bx, by, bw, bh, mvx)
        _fill(cur.mvy, bx, by, bw, bh, mvy)
        _fill(cur.amvdx, bx, by, bw, bh, abs(mvd_x))
        _fill(cur.amvdy, bx, by, bw, bh, abs(mvd_y))
        partitions.append((ref, mvx, mvy))
    return partitions

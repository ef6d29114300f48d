"""Slice data bin by bin, written apart from the model's syntax code."""

import struct

from reference import ReferenceEncoder, crc32_bitwise, init_state, se, u, ue

SIG = (105, 120, 134, 149, 152)
LAST = (166, 181, 195, 210, 213)
ABS = (227, 237, 247, 257, 266)
COUNT = (16, 15, 16, 4, 15)

PARTS = {
    "p16x16": [(0, 0, 4, 4)],
    "p16x8": [(0, 0, 4, 2), (0, 2, 4, 2)],
    "p8x16": [(0, 0, 2, 4), (2, 0, 2, 4)],
    "p8x8": [(0, 0, 2, 2), (2, 0, 2, 2), (0, 2, 2, 2), (2, 2, 2, 2)],
}
P_BINS = {"p16x16": (0, 0, 0), "p16x8": (0, 1, 1), "p8x16": (0, 1, 0), "p8x8": (0, 0, 1)}


def block_position(blk):
    """(x4, y4) of luma4x4BlkIdx blk."""
    x = 8 * (blk // 4 % 2) + 4 * (blk % 2)
    y = 8 * (blk // 8) + 4 * (blk // 2 % 2)
    return x // 4, y // 4


class Coded:
    """What the neighbors of a coded macroblock see, indexed [y4][x4]."""

    def __init__(self, mb):
        self.kind = mb.kind
        self.skip = mb.kind == "skip"
        self.intra = mb.kind in ("i4x4", "i16x16")
        self.ref = [[-1 if self.intra else 0] * 4 for _ in range(4)]
        self.mv = [[(0, 0)] * 4 for _ in range(4)]
        self.amvd = [[(0, 0)] * 4 for _ in range(4)]
        self.mode = [[2] * 4 for _ in range(4)]
        self.cbf = [[0] * 4 for _ in range(4)]
        self.cbf_dc = 0
        self.cbf_cdc = [0, 0]
        self.cbf_cac = [[0] * 4, [0] * 4]
        self.cbp_luma = 0 if self.skip else mb.cbp_luma
        self.cbp_chroma = 0 if self.skip else mb.cbp_chroma
        self.chroma_mode = mb.chroma_mode if self.intra else 0


class SpecPicture:
    """One picture in one view; keeps the predictors and increments it chose per macroblock."""

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.coded = {}
        self.choices = {}

    # Neighbors

    def mb_at(self, x, y):
        if x < 0 or y < 0 or x >= self.width:
            return None
        return self.coded[(x, y)]

    def block(self, x, y, cur, x4, y4):
        """Coded macroblock and (x4, y4) of the 4x4 block at (x4, y4) relative to cur."""
        if x4 >= 4:
            return None, None
        dx = -1 if x4 < 0 else 0
        dy = -1 if y4 < 0 else 0
        if dx == 0 and dy == 0:
            return cur, (x4, y4)
        return self.mb_at(x + dx, y + dy), (x4 % 4, y4 % 4)

    # Row

    def row_ops(self, row, mbs, slice_type, slice_qp, num_ref):
        """Bins of a whole row, and each macroblock's own bins."""
        ops = []
        per_mb = []
        qp = slice_qp
        prev_nonzero = False
        for x, mb in enumerate(mbs):
            start = len(ops)
            qp, prev_nonzero = self.macroblock(ops, x, row, mb, slice_type, qp, prev_nonzero,
                                               num_ref)
            per_mb.append(ops[start:])
            ops.append(("t", 1 if x == len(mbs) - 1 else 0))
        return ops, per_mb

    def macroblock(self, ops, x, y, mb, slice_type, qp, prev_nonzero, num_ref):
        p_slice = slice_type == "P"
        cur = Coded(mb)
        choice = self.choices[(x, y)] = {}
        A = self.mb_at(x - 1, y)
        B = self.mb_at(x, y - 1)

        if p_slice:
            ctx = 11 + sum(1 for n in (A, B) if n is not None and not n.skip)
            choice["skip"] = ctx
            ops.append(("d", ctx, 1 if cur.skip else 0))
            if cur.skip:
                self.coded[(x, y)] = cur
                return qp, False

        # mb_type
        if mb.kind in P_BINS:
            b0, b1, b2 = P_BINS[mb.kind]
            ops += [("d", 14, b0), ("d", 15, b1), ("d", 16 if b1 == 0 else 17, b2)]
        elif p_slice:
            ops += [("d", 14, 1), ("d", 17, 1 if mb.kind == "i16x16" else 0)]
            if mb.kind == "i16x16":
                self.i16_bins(ops, mb, (18, 19, 19, 20, 20))
        else:
            ctx = 3 + sum(1 for n in (A, B) if n is not None and n.kind != "i4x4")
            choice["mb_type"] = ctx
            ops.append(("d", ctx, 1 if mb.kind == "i16x16" else 0))
            if mb.kind == "i16x16":
                self.i16_bins(ops, mb, (6, 7, 8, 9, 10))

        # prediction
        if mb.kind == "i4x4":
            choice["intra_pred"] = []
            for blk in range(16):
                x4, y4 = block_position(blk)
                na, pa = self.block(x, y, cur, x4 - 1, y4)
                nb, pb = self.block(x, y, cur, x4, y4 - 1)
                if na is None or nb is None:
                    pred = 2
                else:
                    mode_a = na.mode[pa[1]][pa[0]] if na.kind == "i4x4" else 2
                    mode_b = nb.mode[pb[1]][pb[0]] if nb.kind == "i4x4" else 2
                    pred = min(mode_a, mode_b)
                choice["intra_pred"].append(pred)
                mode = mb.intra_modes[blk]
                if mode == pred:
                    ops.append(("d", 68, 1))
                else:
                    rem = mode if mode < pred else mode - 1
                    ops += [("d", 68, 0), ("d", 69, rem & 1), ("d", 69, rem >> 1 & 1),
                            ("d", 69, rem >> 2 & 1)]
                cur.mode[y4][x4] = mode
        if cur.intra:
            inc = sum(1 for n in (A, B) if n is not None and n.intra and n.chroma_mode)
            choice["chroma_mode"] = 64 + inc
            mode = mb.chroma_mode
            ops.append(("d", 64 + inc, 1 if mode else 0))
            if mode:
                ops.append(("d", 67, 1 if mode > 1 else 0))
                if mode > 1:
                    ops.append(("d", 67, 1 if mode > 2 else 0))
        else:
            self.inter(ops, x, y, cur, mb, num_ref, choice)

        # coded_block_pattern
        if mb.kind != "i16x16":
            choice["cbp_luma"] = []
            for b8 in range(4):
                if b8 & 1:
                    cond_a = 0 if mb.cbp_luma >> (b8 - 1) & 1 else 1
                else:
                    cond_a = 0 if A is None or A.cbp_luma >> (b8 + 1) & 1 else 1
                if b8 & 2:
                    cond_b = 0 if mb.cbp_luma >> (b8 - 2) & 1 else 1
                else:
                    cond_b = 0 if B is None or B.cbp_luma >> (b8 + 2) & 1 else 1
                ctx = 73 + cond_a + 2 * cond_b
                choice["cbp_luma"].append(ctx)
                ops.append(("d", ctx, mb.cbp_luma >> b8 & 1))

            def chroma_cond(n, need):
                return n is not None and not n.skip and n.cbp_chroma >= need
            ctx = 77 + chroma_cond(A, 1) + 2 * chroma_cond(B, 1)
            choice["cbp_chroma"] = [ctx]
            ops.append(("d", ctx, 1 if mb.cbp_chroma else 0))
            if mb.cbp_chroma:
                ctx = 81 + chroma_cond(A, 2) + 2 * chroma_cond(B, 2)
                choice["cbp_chroma"].append(ctx)
                ops.append(("d", ctx, 1 if mb.cbp_chroma == 2 else 0))

        # mb_qp_delta
        delta = (mb.qp - qp + 26) % 52 - 26
        mapped = 2 * delta - 1 if delta > 0 else -2 * delta
        choice["qp_delta"] = (60 + (1 if prev_nonzero else 0), delta)
        for k in range(mapped + 1):
            ctx = 60 + (1 if prev_nonzero else 0) if k == 0 else (62 if k == 1 else 63)
            ops.append(("d", ctx, 1 if k < mapped else 0))

        # residual
        choice["cbf"] = {}
        for key in block_order(mb):
            self.residual(ops, x, y, cur, key, mb.blocks.get(key), choice["cbf"])

        self.coded[(x, y)] = cur
        return mb.qp, delta != 0

    @staticmethod
    def i16_bins(ops, mb, contexts):
        luma, chroma, chroma2, mode_high, mode_low = contexts
        ops.append(("t", 0))
        ops.append(("d", luma, 1 if mb.cbp_luma == 15 else 0))
        ops.append(("d", chroma, 1 if mb.cbp_chroma else 0))
        if mb.cbp_chroma:
            ops.append(("d", chroma2, 1 if mb.cbp_chroma == 2 else 0))
        ops += [("d", mode_high, mb.i16_mode >> 1), ("d", mode_low, mb.i16_mode & 1)]

    # Inter prediction

    def neighbor_motion(self, x, y, cur, x4, y4):
        """(available, ref, mv) of a neighbor block; a partition C past x4 = 3 is unavailable."""
        n, p = self.block(x, y, cur, x4, y4)
        if n is None:
            return False, -1, (0, 0)
        return True, n.ref[p[1]][p[0]], n.mv[p[1]][p[0]]

    def predict(self, x, y, cur, kind, part, ref):
        x4, y4, w4, _ = PARTS[kind][part]
        a = self.neighbor_motion(x, y, cur, x4 - 1, y4)
        b = self.neighbor_motion(x, y, cur, x4, y4 - 1)
        c = self.neighbor_motion(x, y, cur, x4 + w4, y4 - 1)
        used = "C"
        if not c[0]:
            c = self.neighbor_motion(x, y, cur, x4 - 1, y4 - 1)
            used = "D"

        if kind == "p16x8":
            if part == 0 and b[1] == ref:
                return b[2], "B"
            if part == 1 and a[1] == ref:
                return a[2], "A"
        if kind == "p8x16":
            if part == 0 and a[1] == ref:
                return a[2], "A"
            if part == 1 and c[1] == ref:
                return c[2], used

        if not b[0] and not c[0] and a[0]:
            b = c = a
        matches = [name for name, n in (("A", a), ("B", b), (used, c)) if n[1] == ref]
        if len(matches) == 1:
            return {"A": a, "B": b, used: c}[matches[0]][2], matches[0]
        mvs = (a[2], b[2], c[2])
        return tuple(sorted(v[i] for v in mvs)[1] for i in range(2)), "median"

    def inter(self, ops, x, y, cur, mb, num_ref, choice):
        parts = PARTS[mb.kind]
        choice["ref"] = []
        for part, (x4, y4, w4, h4) in enumerate(parts):
            ref = mb.partitions[part][0]
            if num_ref > 1:
                inc = 0
                for weight, (dx, dy) in ((1, (-1, 0)), (2, (0, -1))):
                    n, p = self.block(x, y, cur, x4 + dx, y4 + dy)
                    if n is not None and not n.skip and not n.intra and n.ref[p[1]][p[0]] > 0:
                        inc += weight
                choice["ref"].append(54 + inc)
                for k in range(ref + 1):
                    ctx = 54 + inc if k == 0 else (58 if k == 1 else 59)
                    ops.append(("d", ctx, 1 if k < ref else 0))
            for j in range(y4, y4 + h4):
                for i in range(x4, x4 + w4):
                    cur.ref[j][i] = ref

        choice["mvp"] = []
        choice["mvd_inc"] = []
        for part, (x4, y4, w4, h4) in enumerate(parts):
            ref, mvx, mvy = mb.partitions[part]
            pred, source = self.predict(x, y, cur, mb.kind, part, ref)
            choice["mvp"].append((pred, source))
            mvd = (mvx - pred[0], mvy - pred[1])
            incs = []
            for comp, base in ((0, 40), (1, 47)):
                total = 0
                for dx, dy in ((-1, 0), (0, -1)):
                    n, p = self.block(x, y, cur, x4 + dx, y4 + dy)
                    if n is not None and not n.skip and not n.intra:
                        total += n.amvd[p[1]][p[0]][comp]
                inc = 0 if total < 3 else (1 if total <= 32 else 2)
                incs.append(inc)
                mvd_bins(ops, base, inc, mvd[comp])
            choice["mvd_inc"].append(tuple(incs))
            for j in range(y4, y4 + h4):
                for i in range(x4, x4 + w4):
                    cur.mv[j][i] = (mvx, mvy)
                    cur.amvd[j][i] = (abs(mvd[0]), abs(mvd[1]))

    # Residual

    def residual(self, ops, x, y, cur, key, levels, record):
        cat, index = key
        missing = 1 if cur.intra else 0
        conds = []
        if cat == 0:
            for n in (self.mb_at(x - 1, y), self.mb_at(x, y - 1)):
                conds.append(missing if n is None else (n.cbf_dc if n.kind == "i16x16" else 0))
        elif cat == 3:
            for n in (self.mb_at(x - 1, y), self.mb_at(x, y - 1)):
                if n is None:
                    conds.append(missing)
                else:
                    conds.append(n.cbf_cdc[index] if not n.skip and n.cbp_chroma else 0)
        elif cat == 4:
            component, blk = index // 4, index % 4
            cx, cy = blk % 2, blk // 2
            for dx, dy in ((-1, 0), (0, -1)):
                nx, ny = cx + dx, cy + dy
                if nx >= 0 and ny >= 0:
                    conds.append(cur.cbf_cac[component][ny * 2 + nx])
                    continue
                n = self.mb_at(x + dx, y + dy)
                if n is None:
                    conds.append(missing)
                else:
                    conds.append(n.cbf_cac[component][(ny % 2) * 2 + nx % 2]
                                 if n.cbp_chroma == 2 else 0)
        else:
            x4, y4 = block_position(index)
            for dx, dy in ((-1, 0), (0, -1)):
                n, p = self.block(x, y, cur, x4 + dx, y4 + dy)
                if n is None:
                    conds.append(missing)
                elif n is cur:
                    conds.append(n.cbf[p[1]][p[0]])
                else:
                    b8 = (p[1] // 2) * 2 + p[0] // 2
                    coded = not n.skip and n.cbp_luma >> b8 & 1
                    conds.append(n.cbf[p[1]][p[0]] if coded else 0)
        ctx = 85 + 4 * cat + conds[0] + 2 * conds[1]
        record[key] = ctx

        levels = list(levels) if levels else [0] * COUNT[cat]
        coded = 1 if any(levels) else 0
        ops.append(("d", ctx, coded))
        if cat == 0:
            cur.cbf_dc = coded
        elif cat == 3:
            cur.cbf_cdc[index] = coded
        elif cat == 4:
            cur.cbf_cac[index // 4][index % 4] = coded
        else:
            x4, y4 = block_position(index)
            cur.cbf[y4][x4] = coded
        if coded:
            level_bins(ops, cat, levels)


def block_order(mb):
    if mb.kind == "i16x16":
        keys = [(0, 0)]
        if mb.cbp_luma:
            keys += [(1, b) for b in range(16)]
    else:
        keys = [(2, b) for b in range(16) if mb.cbp_luma >> (b // 4) & 1]
    if mb.cbp_chroma:
        keys += [(3, 0), (3, 1)]
    if mb.cbp_chroma == 2:
        keys += [(4, b) for b in range(8)]
    return keys


def exp_golomb_bins(ops, value, k):
    while value >= 1 << k:
        ops.append(("b", 1))
        value -= 1 << k
        k += 1
    ops.append(("b", 0))
    for bit in range(k - 1, -1, -1):
        ops.append(("b", value >> bit & 1))


def mvd_bins(ops, base, inc, mvd):
    magnitude = abs(mvd)
    prefix = min(magnitude, 9)
    for k in range(prefix + (1 if prefix < 9 else 0)):
        ctx = base + inc if k == 0 else base + min(k + 2, 6)
        ops.append(("d", ctx, 1 if k < prefix else 0))
    if magnitude >= 9:
        exp_golomb_bins(ops, magnitude - 9, 3)
    if magnitude:
        ops.append(("b", 1 if mvd < 0 else 0))


def level_bins(ops, cat, levels):
    count = COUNT[cat]
    last = max(i for i, v in enumerate(levels) if v)
    for i in range(min(last + 1, count - 1)):
        inc = min(i, 2) if cat == 3 else i
        ops.append(("d", SIG[cat] + inc, 1 if levels[i] else 0))
        if levels[i]:
            ops.append(("d", LAST[cat] + inc, 1 if i == last else 0))
    equal_one = 0
    above_one = 0
    for i in range(last, -1, -1):
        if not levels[i]:
            continue
        value = abs(levels[i]) - 1
        first = ABS[cat] + (0 if above_one else min(4, 1 + equal_one))
        rest = ABS[cat] + 5 + min(above_one, 3 if cat == 3 else 4)
        for k in range(min(value, 14) + (1 if value < 14 else 0)):
            ops.append(("d", first if k == 0 else rest, 1 if k < min(value, 14) else 0))
        if value >= 14:
            exp_golomb_bins(ops, value - 14, 0)
        ops.append(("b", 1 if levels[i] < 0 else 0))
        if value == 0:
            equal_one += 1
        else:
            above_one += 1


# Whole slice NAL units

def slice_nal(header_bits, ops, slice_class, slice_qp, idr, init_m, init_n):
    states = {ctx: init_state(init_m[slice_class][ctx], init_n[slice_class][ctx], slice_qp)
              for ctx in range(512)}
    coder = ReferenceEncoder(states)
    for op in ops:
        if op[0] == "d":
            coder.decision(op[1], op[2])
        elif op[0] == "b":
            coder.bypass(op[1])
        else:
            coder.terminate(op[1])
    bits = header_bits + "1" * (-len(header_bits) % 8)
    body = bytes([0x65 if idr else 0x61]) + bytes(
        int(bits[i:i + 8], 2) for i in range(0, len(bits), 8)) + coder.data()
    return body + struct.pack("<I", crc32_bitwise(body))


def slice_header_bits(first_mb, slice_type, picture_number, qp_delta, pps_id=0, override=None):
    bits = ue(first_mb) + ue(0 if slice_type == "P" else 2) + ue(pps_id) + u(16, picture_number)
    if slice_type == "P":
        if override is None:
            bits += "0"
        else:
            bits += "1" + ue(override - 1)
    return bits + se(qp_delta)

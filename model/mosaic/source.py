"""Synthetic endpoint encoder that keeps to the source contract.

Content is a static background with a few moving regions. Each picture's
macroblocks are planned with coefficient levels drawn for the picture QP, and
each row is coded and checked against the row limits. A row over a limit is
re-quantized at a higher QP and coded again, and as a last resort loses its
coefficients. Zero padding then brings the picture under 1.4 bins per bit.
"""

import math
import random

from . import schedule
from .grid import Grid
from .headers import (PICTURE_IDR, PICTURE_INTRA,
                      PICTURE_P, PPS, SLICE_TYPE_I, SLICE_TYPE_P, SPS,
                      PictureHeader, SliceHeader, Tile, append_crc)
from .slicecodec import SliceNal, encode_slice
from .syntax import Macroblock

PICTURE_BIT_LIMIT = 533_333


def row_bit_limit(height_mbs):
    return schedule.row_limit_bits(height_mbs)


def row_bin_limit(height_mbs):
    return schedule.row_limit_bins(height_mbs)


def pad_slice(nal, count):
    """Slice NAL unit with `count` more zero padding bytes before its CRC."""
    padded = SliceNal(append_crc(bytes(nal[:-4]) + bytes(count)))
    padded.bins = getattr(nal, "bins", 0)
    return padded


def qstep(qp):
    return 0.625 * 2.0 ** (qp / 6.0)


class Region:
    def __init__(self, rng, width_px, height_px):
        self.w = rng.uniform(0.15, 0.45) * width_px
        self.h = rng.uniform(0.15, 0.45) * height_px
        self.x = rng.uniform(0, width_px - self.w)
        self.y = rng.uniform(0, height_px - self.h)
        self.texture = math.exp(rng.gauss(math.log(30.0), 0.5))
        self.direction = rng.randint(0, 8)
        self.ref = 0
        self.qp_offset = 0
        self.new_motion(rng)

    def new_motion(self, rng):
        self.vx = int(rng.gauss(0, 24))
        self.vy = int(rng.gauss(0, 10))

    def move(self, rng, width_px, height_px):
        self.x += self.vx / 4.0
        self.y += self.vy / 4.0
        if self.x < -self.w / 2 or self.x + self.w / 2 > width_px:
            self.vx = -self.vx
        if self.y < -self.h / 2 or self.y + self.h / 2 > height_px:
            self.vy = -self.vy
        if rng.random() < 0.05:
            self.new_motion(rng)

    def covers(self, px, py):
        return self.x <= px < self.x + self.w and self.y <= py < self.y + self.h


class _Plan:
    """A macroblock before quantization decisions are final."""

    __slots__ = ("kind", "qp", "partitions", "intra_modes", "chroma_mode", "i16_mode", "blocks")

    def __init__(self, kind, qp):
        self.kind = kind
        self.qp = qp
        self.partitions = []
        self.intra_modes = []
        self.chroma_mode = 0
        self.i16_mode = 0
        self.blocks = {}

    def macroblock(self):
        blocks = {key: levels for key, levels in self.blocks.items() if any(levels)}
        kind = self.kind
        if kind == "i16x16":
            cbp_luma = 15 if any(key[0] == 1 for key in blocks) else 0
        else:
            cbp_luma = 0
            for key in blocks:
                if key[0] == 2:
                    cbp_luma |= 1 << (key[1] // 4)
        if any(key[0] == 4 for key in blocks):
            cbp_chroma = 2
        elif any(key[0] == 3 for key in blocks):
            cbp_chroma = 1
        else:
            cbp_chroma = 0
        if (kind == "p16x16" and not blocks and self.partitions[0] == (0, 0, 0)):
            return Macroblock()
        mb = Macroblock(kind=kind, qp=self.qp, cbp_luma=cbp_luma, cbp_chroma=cbp_chroma,
                        chroma_mode=self.chroma_mode, i16_mode=self.i16_mode,
                        intra_modes=list(self.intra_modes),
                        partitions=list(self.partitions), blocks=blocks)
        return mb.canonical()


class SourceEncoder:
    def __init__(self, width_mbs, height_mbs, seed, rate_bits=250_000, intra_period=30,
                 max_refs=4, initial_qp=30, sps_id=0, pps_id=0, picture_period_ticks=3000,
                 first_picture_number=0, capture_time=0, regions=3):
        self.width = width_mbs
        self.height = height_mbs
        self.rng = random.Random(seed)
        self.rate_bits = rate_bits
        self.intra_rate_bits = min(3 * rate_bits, int(0.8 * PICTURE_BIT_LIMIT))
        self.intra_period = intra_period
        self.max_refs = max_refs
        self.region_count = regions
        self.sps = SPS(width_mbs, height_mbs, sps_id, 0, max_refs, picture_period_ticks)
        self.pps = PPS(pps_id, sps_id, initial_qp, max_refs, [Tile(0, 0, width_mbs, height_mbs)])
        self.picture_number = first_picture_number & 0xFFFF
        self.capture_time = capture_time
        self.index = 0
        self.last_intra = 0
        self.qp_p = initial_qp
        self.qp_i = min(51, initial_qp + 2)
        self.row_bits_limit = row_bit_limit(height_mbs)
        self.row_bins_limit = row_bin_limit(height_mbs)
        self.grid = None
        self.stats = {}
        self.regions = []
        self.background = math.exp(self.rng.gauss(math.log(6.0), 0.3))
        self._new_scene()

    def _new_scene(self):
        self.regions = [Region(self.rng, 16 * self.width, 16 * self.height)
                        for _ in range(self.rng.randint(1, self.region_count))]
        self.background = math.exp(self.rng.gauss(math.log(6.0), 0.3))

    # Picture level

    def next_picture(self, intra=None):
        rng = self.rng
        if intra is None:
            intra = self.index % self.intra_period == 0
        if intra:
            kind = PICTURE_IDR if self.index == 0 else PICTURE_INTRA
            self.last_intra = self.index
            if self.index and rng.random() < 0.5:
                self._new_scene()
        else:
            kind = PICTURE_P
            for region in self.regions:
                region.move(rng, 16 * self.width, 16 * self.height)
        active = 1 if intra else min(self.max_refs, self.index - self.last_intra)
        for region in self.regions:
            region.ref = 0
            if active > 1 and rng.random() < 0.25:
                region.ref = rng.randint(1, active - 1)
            region.qp_offset = -rng.randint(2, 4) if rng.random() < 0.15 else 0

        picture_qp = self.qp_i if intra else self.qp_p
        nals = []
        if intra:
            nals.append(self.sps.to_nal())
            nals.append(self.pps.to_nal())
        header = PictureHeader(self.picture_number, self.pps.pic_parameter_set_id, kind,
                               1 if intra else 0, self.capture_time)
        nals.append(header.to_nal())

        grid = Grid(self.width, self.height)
        slices = []
        row_bits = []
        row_bins = []
        row_qps = []
        for y in range(self.height):
            plans = [self._plan_macroblock(x, y, intra, active, picture_qp) for x in range(self.width)]
            nal, qp = self._code_row(grid, y, plans, intra, kind == PICTURE_IDR, active, picture_qp)
            slices.append(nal)
            row_bits.append(8 * len(nal))
            row_bins.append(nal.bins)
            row_qps.append(qp)

        padding = self._pad_picture(slices, row_bits, row_bins)
        nals.extend(slices)

        bits = sum(row_bits)
        bins = sum(row_bins)
        target = self.intra_rate_bits if intra else self.rate_bits
        step = max(-3, min(3, round(6 * math.log2(max(bits, 1) / target) * 0.6)))
        if intra:
            self.qp_i = max(10, min(51, self.qp_i + step))
        else:
            self.qp_p = max(10, min(51, self.qp_p + step))

        self.grid = grid
        self.stats = {"picture_number": self.picture_number, "kind": kind, "bits": bits,
                      "bins": bins, "row_bits": row_bits, "row_bins": row_bins,
                      "row_qp": row_qps, "qp": picture_qp, "active_refs": active,
                      "padding_bytes": padding}
        self.index += 1
        self.picture_number = (self.picture_number + 1) & 0xFFFF
        self.capture_time = (self.capture_time + self.sps.picture_period_ticks) & 0xFFFFFFFF
        return nals

    def _pad_picture(self, slices, row_bits, row_bins):
        """Add zero padding to rows with room until bins <= 1.4 * bits."""
        needed = -(-(10 * sum(row_bins) - 14 * sum(row_bits)) // 14)
        added = 0
        y = 0
        while needed > 0 and y < len(slices):
            room = (self.row_bits_limit - row_bits[y]) // 8
            count = min(room, -(-needed // 8))
            if count > 0:
                slices[y] = pad_slice(slices[y], count)
                row_bits[y] += 8 * count
                needed -= 8 * count
                added += count
            y += 1
        if needed > 0:
            raise RuntimeError("no room left to pad the picture to 1.4 bins per bit")
        return added

    # Row coding and rate control

    def _code_row(self, grid, y, plans, intra, idr, active, picture_qp):
        row_qp = picture_qp
        dropped = False
        while True:
            for x, plan in enumerate(plans):
                grid.place(x, y, plan.macroblock())
            header = SliceHeader(y * self.width, SLICE_TYPE_I if intra else SLICE_TYPE_P,
                                 self.picture_number, row_qp - self.pps.pic_init_qp,
                                 self.pps.pic_parameter_set_id)
            if not intra and active != self.pps.num_ref_idx_l0_default:
                header.num_ref_idx_override = 1
                header.num_ref_idx_l0_active = active
            nal = encode_slice(grid, y, header, self.pps, idr=idr)
            if 8 * len(nal) <= self.row_bits_limit and nal.bins <= self.row_bins_limit:
                return nal, row_qp
            if dropped:
                raise RuntimeError(f"row {y} does not fit the contract even without coefficients")
            if row_qp < 51:
                step = min(51 - row_qp, 3 if 8 * len(nal) < 2 * self.row_bits_limit else 6)
                row_qp += step
                for plan in plans:
                    _requantize(plan, step)
            else:
                for plan in plans:
                    plan.blocks = {}
                dropped = True

    # Content

    def _owner(self, px, py):
        for region in self.regions:
            if region.covers(px, py):
                return region
        return None

    def _plan_macroblock(self, x, y, intra, active, picture_qp):
        rng = self.rng
        owners = [self._owner(16 * x + 4 + 8 * (q & 1), 16 * y + 4 + 8 * (q >> 1)) for q in range(4)]
        main = owners[0] or owners[1] or owners[2] or owners[3]
        qp = picture_qp
        if main is not None:
            qp += main.qp_offset
        if rng.random() < 0.2:
            qp += rng.choice((-2, -1, 1, 2))
        qp = max(0, min(51, qp))
        texture = main.texture if main is not None else self.background
        energy = texture * math.exp(rng.gauss(0.0, 0.5))

        if intra or rng.random() < (0.04 if main is not None else 0.008):
            return self._plan_intra(qp, energy, main)

        if owners[0] is owners[1] and owners[2] is owners[3]:
            kind = "p16x16" if owners[0] is owners[2] else "p16x8"
            shape = [owners[0]] if kind == "p16x16" else [owners[0], owners[2]]
        elif owners[0] is owners[2] and owners[1] is owners[3]:
            kind = "p8x16"
            shape = [owners[0], owners[1]]
        else:
            kind = "p8x8"
            shape = owners
        plan = _Plan(kind, qp)
        for owner in shape:
            if owner is None:
                ref = 1 if active > 1 and rng.random() < 0.05 else 0
                plan.partitions.append((ref, 0, 0))
                continue
            mvx = owner.vx
            mvy = owner.vy
            if rng.random() < 0.3:
                mvx += rng.randint(-2, 2)
                mvy += rng.randint(-1, 1)
            ref = owner.ref
            if active > 1 and rng.random() < 0.05:
                ref = rng.randint(0, active - 1)
            plan.partitions.append((ref, max(-8192, min(8191, mvx)), max(-2048, min(2047, mvy))))

        residual = 0.35 if kind == "p16x16" else 0.6
        if main is None and kind == "p16x16":
            residual = 0.5
        self._draw_residual(plan, energy * residual / qstep(qp), False)
        return plan

    def _plan_intra(self, qp, energy, region):
        rng = self.rng
        energy *= 2.5
        rel = energy / qstep(qp)
        if energy < 12 or rng.random() < 0.1:
            plan = _Plan("i16x16", qp)
            plan.i16_mode = rng.choice((0, 1, 2, 2, 3))
        else:
            plan = _Plan("i4x4", qp)
            direction = region.direction if region is not None else 2
            modes = []
            for _ in range(16):
                if rng.random() < 0.55:
                    modes.append(direction)
                elif rng.random() < 0.5 and modes:
                    modes.append(modes[-1])
                else:
                    modes.append(rng.randint(0, 8))
            plan.intra_modes = modes
        plan.chroma_mode = 0 if rng.random() < 0.5 else rng.randint(1, 3)
        self._draw_residual(plan, rel, True)
        return plan

    def _draw_residual(self, plan, rel, intra):
        rng = self.rng
        offset = 1.0 / 3.0 if intra else 1.0 / 6.0
        blocks = plan.blocks
        if plan.kind == "i16x16":
            blocks[(0, 0)] = _levels(rng, 16, 0, 2.0 * rel, 0.35, offset)
            for blk in range(16):
                blocks[(1, blk)] = _levels(rng, 15, 1, rel * 0.6, 0.3, offset)
        else:
            for blk in range(16):
                blocks[(2, blk)] = _levels(rng, 16, 0, rel * math.exp(rng.gauss(0, 0.4)), 0.3, offset)
        chroma = rel * 0.5
        for component in range(2):
            blocks[(3, component)] = _levels(rng, 4, 0, chroma * 1.5, 0.6, offset)
        for blk in range(8):
            blocks[(4, blk)] = _levels(rng, 15, 1, chroma * 0.5, 0.4, offset)


_ZERO = {n: [0] * n for n in (4, 15, 16)}


def _levels(rng, count, first_position, scale, decay, offset):
    """Laplacian levels whose scale falls with scan position, quantized with a dead zone."""
    if scale < 0.12:
        return _ZERO[count]
    levels = [0] * count
    for i in range(count):
        s = scale * math.exp(-(first_position + i) * decay)
        if s < 0.12:
            break
        magnitude = int(-s * math.log(1.0 - rng.random()) + offset)
        if magnitude:
            magnitude = min(magnitude, 2047)
            levels[i] = -magnitude if rng.random() < 0.5 else magnitude
    return levels


def _requantize(plan, step):
    factor = 2.0 ** (-step / 6.0)
    plan.qp = min(51, plan.qp + step)
    for key, levels in plan.blocks.items():
        if any(levels):
            plan.blocks[key] = [(1 if v > 0 else -1) * int(abs(v) * factor + 0.25) if v else 0
                                for v in levels]


"""Bin sequences and macroblocks for driving the model."""

import random

from mosaic.cabac import SLICE_I, SLICE_P, PyEncoder
from mosaic.cabac_tables import INIT_M, INIT_N
from mosaic.grid import KIND_CODES, Grid
from mosaic.headers import PPS, SPS, SliceHeader
from mosaic.slicecodec import decode_slice, encode_slice
from mosaic.syntax import Macroblock, SliceState, block_keys, encode_macroblock
from reference import ReferenceEncoder, init_state
from specsyntax import SpecPicture


def random_bins(kind, seed, count=4000):
    """Operations ('d', ctx, bin), ('b', bin), ('t', 0) ending with ('t', 1)."""
    rng = random.Random(seed)
    skew = {ctx: rng.choice((0.02, 0.1, 0.3, 0.5, 0.8, 0.97)) for ctx in range(3, 276)}
    ops = []
    for _ in range(count):
        choice = kind if kind != "mixed" else rng.choice(("regular", "regular", "bypass",
                                                          "terminate"))
        if choice == "regular":
            ctx = rng.choice((11, 12, 13, 40, 41, 60, 105, 166, 227, 275))
            ops.append(("d", ctx, int(rng.random() < skew[ctx])))
        elif choice == "bypass":
            ops.append(("b", rng.getrandbits(1)))
        else:
            ops.append(("t", 0))
    ops.append(("t", 1))
    return ops


def encode(encoder, ops, slice_class=1, qp=26):
    encoder.init_contexts(slice_class, qp)
    for op in ops:
        if op[0] == "d":
            encoder.encode_decision(op[1], op[2])
        elif op[0] == "b":
            encoder.encode_bypass(op[1])
        else:
            encoder.encode_terminate(op[1])
    return encoder.finish()


def decode(decoder, ops, slice_class=1, qp=26):
    decoder.init_contexts(slice_class, qp)
    out = []
    for op in ops:
        if op[0] == "d":
            out.append(("d", op[1], decoder.decode_decision(op[1])))
        elif op[0] == "b":
            out.append(("b", decoder.decode_bypass()))
        else:
            out.append(("t", decoder.decode_terminate()))
    return out


def reference_encode(ops, slice_class=1, qp=26):
    states = {ctx: init_state(INIT_M[slice_class][ctx], INIT_N[slice_class][ctx], qp)
              for ctx in range(512)}
    ref = ReferenceEncoder(states)
    for op in ops:
        if op[0] == "d":
            ref.decision(op[1], op[2])
        elif op[0] == "b":
            ref.bypass(op[1])
        else:
            ref.terminate(op[1])
    return ref.data()


# Macroblocks

def random_levels(rng, count, big=False):
    levels = [0] * count
    used = rng.choice((1, 1, 2, 4, count))
    for i in rng.sample(range(count), used):
        roll = rng.random()
        if big and roll < 0.3:
            magnitude = rng.choice((15, 16, 100, 4097, 32767))
        elif roll < 0.6:
            magnitude = 1
        else:
            magnitude = rng.randint(2, 20)
        levels[i] = -magnitude if rng.random() < 0.5 else magnitude
    return levels


def random_macroblock(rng, kind, num_ref=1, big=False):
    """A codable Macroblock of the given kind, in canonical form."""
    if kind == "skip":
        return Macroblock()
    mb = Macroblock(kind=kind, qp=rng.randint(0, 51))
    if kind == "i16x16":
        mb.cbp_luma = rng.choice((0, 15))
        mb.i16_mode = rng.randint(0, 3)
    else:
        mb.cbp_luma = rng.randint(0, 15)
    mb.cbp_chroma = rng.randint(0, 2)
    if kind in ("i4x4", "i16x16"):
        mb.chroma_mode = rng.randint(0, 3)
    if kind == "i4x4":
        mb.intra_modes = [rng.randint(0, 8) for _ in range(16)]
    if kind.startswith("p"):
        count = {"p16x16": 1, "p16x8": 2, "p8x16": 2, "p8x8": 4}[kind]
        for _ in range(count):
            if big and rng.random() < 0.2:
                mv = (rng.choice((-8192, 8191)), rng.choice((-2048, 2047)))
            elif rng.random() < 0.5:
                mv = (rng.randint(-12, 12), rng.randint(-6, 6))
            else:
                mv = (rng.randint(-300, 300), rng.randint(-100, 100))
            mb.partitions.append((rng.randrange(num_ref), *mv))
    for key in block_keys(KIND_CODES[kind], mb.cbp_luma, mb.cbp_chroma):
        if rng.random() < 0.6:
            mb.blocks[key] = random_levels(rng, (16, 15, 16, 4, 15)[key[0]], big)
    return mb.canonical()


P_KINDS = ("skip", "p16x16", "p16x8", "p8x16", "p8x8", "i4x4", "i16x16")
I_KINDS = ("i4x4", "i16x16")


def random_picture(seed, width, height, slice_type, favour=None, num_ref=1, big=False):
    """Rows of random macroblocks; `favour` makes one kind the most common."""
    rng = random.Random(seed)
    kinds = P_KINDS if slice_type == "P" else I_KINDS
    rows = []
    for _ in range(height):
        row = []
        for _ in range(width):
            kind = favour if favour and rng.random() < 0.6 else rng.choice(kinds)
            row.append(random_macroblock(rng, kind, num_ref, big))
        rows.append(row)
    return rows


def code_picture(rows, slice_type, slice_qp, num_ref=1, picture_number=7, idr=False):
    """Slice NAL units of every row through the model's encoder."""
    height, width = len(rows), len(rows[0])
    grid = Grid(width, height)
    pps = PPS(pic_init_qp=26, num_ref_idx_l0_default=num_ref)
    nals = []
    for y, row in enumerate(rows):
        for x, mb in enumerate(row):
            grid.place(x, y, mb)
        header = SliceHeader(y * width, 0 if slice_type == "P" else 2, picture_number,
                             slice_qp - 26)
        nals.append(encode_slice(grid, y, header, pps, idr=idr))
    return nals


# Recording what the model's encoder chooses

class Recorder(PyEncoder):
    """Python encoder that keeps every bin it codes and every mvd call."""

    def __init__(self):
        super().__init__()
        self.ops = []
        self.mvds = []

    def encode_decision(self, ctx, b):
        self.ops.append(("d", ctx, b))
        super().encode_decision(ctx, b)

    def encode_bypass(self, b):
        self.ops.append(("b", b))
        super().encode_bypass(b)

    def encode_terminate(self, b):
        self.ops.append(("t", b))
        super().encode_terminate(b)

    def encode_mvd(self, base, inc, mvd):
        self.mvds.append((base, inc, mvd))
        super().encode_mvd(base, inc, mvd)


def model_log(rows, slice_type, slice_qp, num_ref=1, grid=None):
    """Per macroblock (x, y): the model encoder's bins and mvd calls."""
    height, width = len(rows), len(rows[0])
    grid = grid or Grid(width, height)
    slice_class = SLICE_P if slice_type == "P" else SLICE_I
    log = {}
    for y, row in enumerate(rows):
        state = SliceState(slice_class, slice_qp, num_ref)
        for x, mb in enumerate(row):
            grid.place(x, y, mb)
            rec = Recorder()
            rec.init_contexts(slice_class, slice_qp)
            encode_macroblock(rec, grid, x, y, mb, state)
            log[(x, y)] = rec
    return log


def spec_log(rows, slice_type, slice_qp, num_ref=1):
    """The same from the independent syntax code: row bins, macroblock bins and choices."""
    picture = SpecPicture(len(rows[0]), len(rows))
    row_ops = []
    per_mb = {}
    for y, row in enumerate(rows):
        ops, mbs = picture.row_ops(y, row, slice_type, slice_qp, num_ref)
        row_ops.append(ops)
        for x, mb_ops in enumerate(mbs):
            per_mb[(x, y)] = mb_ops
    return row_ops, per_mb, picture.choices


def decode_picture(nals, width, height, num_ref):
    grid = Grid(width, height)
    sps = SPS(width, height)
    pps = PPS(pic_init_qp=26, num_ref_idx_l0_default=num_ref)
    bins = []
    for nal in nals:
        _, count = decode_slice(nal, grid, sps, pps)
        bins.append(count)
    return grid, bins


def assert_round_trip(rows, slice_type, slice_qp, num_ref=1):
    height, width = len(rows), len(rows[0])
    nals = code_picture(rows, slice_type, slice_qp, num_ref)
    grid, bins = decode_picture(nals, width, height, num_ref)
    for y, row in enumerate(rows):
        for x, mb in enumerate(row):
            assert grid.macroblock(x, y).canonical() == mb, (x, y)
    assert bins == [nal.bins for nal in nals]
    return nals

"""Mosaic rows for the encode half: records in, expected slice NAL units and store entries out."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from mosaic.cabac import MAX_COEFF  # noqa: E402
from mosaic.gateway import intra_filler  # noqa: E402
from mosaic.grid import I4X4, I16X16, KIND_CODES, SKIP, Grid  # noqa: E402
from mosaic.headers import PPS, SLICE_TYPE_I, SLICE_TYPE_P, SliceHeader  # noqa: E402
from mosaic.slicecodec import encode_slice  # noqa: E402
from mosaic.source import SourceEncoder  # noqa: E402
from mosaic.syntax import PARTITIONS, Macroblock, block_keys  # noqa: E402

MOSAIC_PPS = PPS(num_ref_idx_l0_default=4)
INTER_KINDS = ("p16x16", "p16x8", "p8x16", "p8x8")

# Store entry fields: (name, lsb, width)
ENTRY_FIELDS = {
    "kind": (0, 4), "intra": (4, 1), "modes": (10, 16), "chroma": (26, 2),
    "cbpl": (28, 4), "cbpc": (32, 2), "cbf": (34, 4), "dc": (38, 1), "cdc": (39, 2),
    "cac": (41, 4), "ref0": (45, 2), "ref1": (47, 2), "mvx0": (49, 14), "mvy0": (63, 12),
    "mvx1": (75, 14), "mvy1": (89, 12), "src": (101, 24), "amx0": (125, 6), "amy0": (131, 6),
    "amx1": (137, 6), "amy1": (144, 6),
}


def pack_entry(values):
    entry = 0
    for name, value in values.items():
        lsb, width = ENTRY_FIELDS[name]
        entry |= (value & ((1 << width) - 1)) << lsb
    return entry


def expected_entry(info, source_amvd):
    """The entry the encode half writes for a macroblock, from the model's mosaic-view state."""
    intra = info.kind >= I4X4
    bottom = (12, 13, 14, 15)
    values = {
        "kind": info.kind, "intra": int(intra),
        "modes": sum((info.modes[p] if info.kind == I4X4 else 2) << (4 * i) for i, p in enumerate(bottom)),
        "chroma": info.chroma_mode if intra else 0,
        "cbpl": info.cbp_luma, "cbpc": info.cbp_chroma,
        "cbf": sum(info.cbf[p] << i for i, p in enumerate(bottom)),
        "dc": info.cbf_dc, "cdc": info.cbf_cdc[0] | info.cbf_cdc[1] << 1,
        "cac": info.cbf_cac[2] | info.cbf_cac[3] << 1 | info.cbf_cac[6] << 2 | info.cbf_cac[7] << 3,
        "src": source_amvd,
    }
    if intra:
        values["ref0"] = values["ref1"] = 3
    elif info.kind != SKIP:
        for half, p in enumerate((8, 10)):
            values[f"ref{half}"] = info.ref[p]
            values[f"mvx{half}"] = info.mvx[p]
            values[f"mvy{half}"] = info.mvy[p]
            values[f"amx{half}"] = min(63, info.amvdx[p])
            values[f"amy{half}"] = min(63, info.amvdy[p])
    return pack_entry(values)


def records(mb, x, last, filler, rng, source_amvd=None):
    """Syntax buffer words of one macroblock, and the source-view absMvd word it carries.

    Without `source_amvd` a P macroblock carries a random word, which the
    encode half only passes on to the store."""
    code = KIND_CODES[mb.kind]
    if filler:
        return [code | (x << 20) | (last << 28) | (1 << 29)], 0
    words = [code | (mb.qp << 4) | (mb.cbp_luma << 10) | (mb.cbp_chroma << 14)
             | (mb.chroma_mode << 16) | (mb.i16_mode << 18) | (x << 20) | (last << 28)]
    if code == SKIP:
        words[0] &= ~(0x3F << 4)
        return words, 0
    if code >= I4X4:
        source_amvd = 0
    if code == I4X4:
        for half in range(2):
            words.append(sum(mb.intra_modes[8 * half + i] << (4 * i) for i in range(8)))
    elif code < I4X4:
        for ref, mvx, mvy in mb.partitions:
            words.append(ref | (mvx & 0x3FFF) << 2 | (mvy & 0xFFF) << 16)
        if source_amvd is None:
            source_amvd = rng.getrandbits(24)
        words.append(source_amvd)
    for cat, index in block_keys(code, mb.cbp_luma, mb.cbp_chroma):
        levels = mb.blocks.get((cat, index), [0] * MAX_COEFF[cat])
        nonzero = [(i, level) for i, level in enumerate(levels) if level]
        words.append(cat | index << 3 | (1 if nonzero else 0) << 8 | len(nonzero) << 9)
        for i, level in reversed(nonzero):
            words.append(i | (level & 0xFFFF) << 16)
    return words, source_amvd


def random_levels(rng, count, large):
    levels = [0] * count
    if rng.random() < 0.35:
        return levels
    for i in range(count):
        if rng.random() < 0.45 * (0.8 ** i) + 0.05:
            magnitude = 1 + int(rng.expovariate(0.9))
            if large and rng.random() < 0.08:
                magnitude = rng.choice([14, 15, 16, 17, 29, 30, 1000, 32767])
            levels[i] = magnitude if rng.random() < 0.5 else -magnitude
    return levels


def random_macroblock(rng, intra_only, qp, large):
    weights = [("skip", 20), ("p16x16", 18), ("p16x8", 9), ("p8x16", 9), ("p8x8", 12),
               ("i4x4", 12), ("i16x16", 10)]
    if intra_only:
        weights = [("i4x4", 1), ("i16x16", 1)]
    kind = rng.choices([k for k, _ in weights], [w for _, w in weights])[0]
    if kind == "skip":
        return Macroblock()
    mb = Macroblock(kind=kind, qp=qp)
    code = KIND_CODES[kind]
    mb.cbp_chroma = rng.choice([0, 0, 1, 2])
    if code == I16X16:
        mb.cbp_luma = rng.choice([0, 15])
        mb.i16_mode = rng.randrange(4)
    else:
        mb.cbp_luma = rng.randrange(16)
    if code >= I4X4:
        mb.chroma_mode = rng.randrange(4)
    if code == I4X4:
        mb.intra_modes = [rng.randrange(9) if rng.random() < 0.6 else 2 for _ in range(16)]
    if code < I4X4:
        parts = []
        base = (rng.randint(-40, 40), rng.randint(-20, 20))
        for _ in PARTITIONS[code]:
            ref = rng.choice([0, 0, 0, 1, 2, 3])
            if large and rng.random() < 0.1:
                mv = (rng.choice([-8192, 8191, rng.randint(-8192, 8191)]),
                      rng.choice([-2048, 2047, rng.randint(-2048, 2047)]))
            elif rng.random() < 0.5:
                mv = base
            else:
                mv = (base[0] + rng.randint(-12, 12), base[1] + rng.randint(-12, 12))
            parts.append((ref, mv[0], mv[1]))
        mb.partitions = parts
    for cat, index in block_keys(code, mb.cbp_luma, mb.cbp_chroma):
        mb.blocks[(cat, index)] = random_levels(rng, MAX_COEFF[cat], large)
    return mb


class Vectors:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.rows = []
        self.words = []
        self.expected = []
        self.entries = []

    def picture(self, width, height, number, idr, content, sources=None):
        rng = self.rng
        grid = Grid(width, height)
        slice_type = SLICE_TYPE_I if idr else SLICE_TYPE_P
        for y in range(height):
            if content == "random":
                qp = rng.choice([rng.randrange(52), 0, 51, 26])
            else:
                qp = sources[0].stats["row_qp"][y % sources[0].height]
            mb_qp = qp
            last_qp = qp
            row_words = []
            amvds = []
            for x in range(width):
                filler = rng.random() < 0.06
                if content == "random":
                    if rng.random() < 0.3:
                        mb_qp = rng.randrange(52)
                    elif rng.random() < 0.3:
                        mb_qp = max(0, min(51, mb_qp + rng.randint(-4, 4)))
                    mb = random_macroblock(rng, idr, mb_qp, True)
                else:
                    tile = (x * len(sources)) // width
                    source = sources[tile]
                    column = x - (tile * width + len(sources) - 1) // len(sources)
                    mb = source.grid.mbs[(y % source.height) * source.width + column]
                    if idr and not mb.intra:
                        filler = True
                if filler:
                    mb = intra_filler(last_qp) if idr or rng.random() < 0.4 else Macroblock()
                if mb.kind != "skip":
                    last_qp = mb.qp
                grid.place(x, y, mb)
                words, amvd = records(mb, x, 1 if x == width - 1 else 0, filler, rng)
                row_words += words
                amvds.append(amvd)
            header = SliceHeader(first_mb_in_slice=y * width, slice_type=slice_type,
                                 picture_number=number & 0xFFFF, slice_qp_delta=qp - 26)
            nal = encode_slice(grid, y, header, MOSAIC_PPS, idr=idr)
            self.rows.append((y, width, int(idr), int(idr), int(y == 0), number & 0xFFFF, qp))
            self.words += row_words
            self.expected.append(bytes(nal))
            for x in range(width):
                self.entries.append(expected_entry(grid.info[y * width + x], amvds[x]))

    def write(self, out):
        os.makedirs(out, exist_ok=True)
        with open(os.path.join(out, "rows.hex"), "w") as handle:
            handle.write(f"{len(self.rows):016x}\n")
            for y, width, intra, idr, first, number, qp in self.rows:
                word = y | width << 8 | intra << 16 | idr << 17 | first << 18 | number << 19 | qp << 35
                handle.write(f"{word:016x}\n")
        with open(os.path.join(out, "records.hex"), "w") as handle:
            handle.write(f"{len(self.words):08x}\n")
            for word in self.words:
                handle.write(f"{word & 0xFFFFFFFF:08x}\n")
        with open(os.path.join(out, "slices.hex"), "w") as handle:
            handle.write(f"{sum(len(n) for n in self.expected):03x}\n")
            for nal in self.expected:
                for i, byte in enumerate(nal):
                    handle.write(f"{(1 if i == len(nal) - 1 else 0) << 8 | byte:03x}\n")
        with open(os.path.join(out, "entries.hex"), "w") as handle:
            handle.write(f"{len(self.entries):038x}\n")
            for entry in self.entries:
                handle.write(f"{entry:038x}\n")


def trace_bins(path):
    """Log every bin the model codes, in the testbench's trace format."""
    from mosaic import cabac
    handle = open(path, "w")
    encoder = cabac.Encoder
    decision, bypass, terminate = encoder.encode_decision, encoder.encode_bypass, encoder.encode_terminate

    def traced_decision(self, ctx, b):
        handle.write(f"R {ctx} {b}\n")
        decision(self, ctx, b)

    def traced_bypass(self, b):
        handle.write(f"B {b}\n")
        bypass(self, b)

    def traced_terminate(self, b):
        handle.write(f"T {b}\n")
        terminate(self, b)

    mvd = encoder.encode_mvd

    def traced_mvd(self, base, inc, value):
        handle.write(f"M {value}\n")
        mvd(self, base, inc, value)

    encoder.encode_mvd = traced_mvd
    encoder.encode_decision = traced_decision
    encoder.encode_bypass = traced_bypass
    encoder.encode_terminate = traced_terminate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pictures", type=int, default=4)
    parser.add_argument("--width", type=int, default=12)
    parser.add_argument("--height", type=int, default=4)
    parser.add_argument("--trace", help="file for the model's bins, one line each")
    parser.add_argument("--sources", action="store_true",
                        help="take content from the model's source encoder instead of random macroblocks")
    args = parser.parse_args()
    if args.trace:
        trace_bins(args.trace)
    vectors = Vectors(args.seed)
    sources = None
    if args.sources:
        count = 3
        edges = [(i * args.width + count - 1) // count for i in range(count + 1)]
        sources = [SourceEncoder(edges[i + 1] - edges[i], args.height, args.seed * 10 + i, intra_period=4)
                   for i in range(count)]
    for number in range(args.pictures):
        idr = number % 3 == 0
        if sources:
            for source in sources:
                source.next_picture()
        vectors.picture(args.width, args.height, number, idr, "sources" if sources else "random", sources)
    vectors.write(args.out)
    print(f"{len(vectors.rows)} rows, {len(vectors.words)} record words, "
          f"{sum(len(n) for n in vectors.expected)} slice bytes")


if __name__ == "__main__":
    main()

"""Six-lane case: row jobs, source slices in SDRAM, decode-stub scripts and the expected mosaic slices.

Two mosaics of different widths over three pictures, numbered in one running
row sequence. The last row of mosaic 0 in picture 0 decodes slowly, the
bottom-right source of mosaic 0 arrives late in picture 1, and in picture 2
a source row fails in mid-row (the rows below stop at the same column) and
the first segment of a mosaic 1 row has a bad slice header.

With --many-segments, sixteen one-column tiles with gaps around them cut
each row into 33 segments, and the 20th segment fails.

With --narrow-second, mosaic 1 is a 6-column banner of two rows below a
20-column mosaic 0, and the right half of mosaic 0's last row in picture 0
starts late. Only the finish rule then keeps the rows after the banner from
overwriting top entries that the late half has not read.

With --cut, some job words come with job_cut set, as the job queue hands
them over after a clk_sys reset. Each source segment whose second word is
flagged is filler from its first column, is never read and is reported.

Every source segment carries its bin limit in its parameter words, the
model's bin_limit of the tile height unless --bins chooses another. With
--bins, for the lanes with the decode half itself, chosen segments get a limit
at or next to the bins before one of their end_of_slice_flags, and source 2
codes more than 65,536 bins a row. Which segments fail, and where, is the
model's decode under each limit.
"""

import argparse
import copy
import os
import random
import sys
from types import SimpleNamespace

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
sys.path.insert(0, os.path.dirname(__file__))

from encode_vectors import MOSAIC_PPS, records  # noqa: E402
from mosaic import gateway  # noqa: E402
from mosaic.cabac import MAX_COEFF  # noqa: E402
from mosaic.errors import flag_bins  # noqa: E402
from mosaic.gateway import FILLER_QP, intra_filler  # noqa: E402
from mosaic.grid import I16X16, Grid  # noqa: E402
from mosaic.headers import PPS, SLICE_TYPE_I, SLICE_TYPE_P, SPS, SliceHeader  # noqa: E402
from mosaic.slicecodec import encode_slice  # noqa: E402
from mosaic.source import SourceEncoder  # noqa: E402
from mosaic.syntax import Macroblock, block_keys  # noqa: E402

LANES = 6
RING = 1 << 21
SOURCE, SKIP_FILLER, INTRA_FILLER = 0, 1, 2

# mosaic: (width, height, tiles as (source, x, y, width, height))
MOSAICS = [
    (14, 6, [(0, 0, 0, 6, 3), (1, 6, 0, 6, 3), (2, 0, 3, 6, 3), (3, 6, 3, 6, 3)]),
    (20, 2, [(4, 0, 0, 16, 2)]),
]

# stub timing: (picture, source, source row) -> (start delay, cycles per macroblock)
SLOW = {(0, 2, 2): (0, 60), (0, 3, 2): (0, 60)}
LATE = {(1, 3, r): (4000, 0) for r in range(3)}
# failures: (picture, source, source row) -> (macroblocks decoded, header good)
FAILS = {(2, 2, 1): (2, True), (2, 4, 0): (0, False)}

# --narrow-second: a banner below a wide mosaic, and a late right half in
# the wide mosaic's last row
NARROW_SECOND = [
    (20, 6, [(0, 0, 0, 10, 3), (1, 10, 0, 10, 3), (2, 0, 3, 10, 3), (3, 10, 3, 10, 3)]),
    (6, 2, [(4, 0, 0, 6, 2)]),
]
NARROW_SECOND_SLOW = {(0, 3, 2): (20000, 60)}

# --many-segments: sixteen one-column tiles with gaps around them, 33 segments
# a row, and a failure in the 20th segment
MANY_SEGMENTS = [
    (33, 2, [(s, 2 * s + 1, 0, 1, 2) for s in range(16)]),
]
MANY_SEGMENTS_FAILS = {(2, 9, 1): (0, False)}

# job_cut: (picture, mosaic, mosaic row) -> first flagged word of the job;
# a flagged run ends with a job, as the queue's cut position does
CUTS = {}
# source tiles without a reference: (picture, source)
NO_REFERENCE = set()

# --cut: flagged runs from the parameter words of a row's first segment
# through the next row in the IDR picture, from the last word of a row
# through the next row of mosaic 1, and from the second word of a middle
# segment in a tile that has no reference in a P picture. Mosaic 1 ends in
# two 2-column tiles, so that two cut segments end less than 12 cycles apart.
CUT_MOSAIC = (20, 2, [(4, 0, 0, 16, 2), (5, 16, 0, 2, 2), (6, 18, 0, 2, 2)])
CUT_JOBS = {(0, 0, 1): 4, (0, 0, 2): 0, (1, 1, 0): 13, (1, 1, 1): 0, (2, 0, 0): 7}
CUT_NO_REFERENCE = {(2, 1)}

# --bins: (picture, source, row) -> (column, offset, first failed column or
# None). The limit is the bins before that column's end_of_slice_flag plus
# the offset, and the other segments get the model's limit. Source 2 is
# dense, so its rows and its chosen limit lie above 65,535 bins, and the last
# entry needs bit 17 of its limit to keep the slice whole.
BINS_MOSAIC = (12, 4, [(0, 0, 0, 6, 3), (1, 6, 0, 6, 3), (2, 0, 3, 12, 1)])
BINS_DENSE = {2}
BINS_LIMITS = {
    (0, 0, 0): (2, -1, 2),
    (0, 1, 0): (5, 0, None),
    (0, 1, 1): (5, -1, 5),
    (0, 2, 0): (8, -1, 8),
    (1, 0, 0): (5, 1, None),
    (1, 0, 2): (3, 0, 4),
    (1, 1, 0): (1, 2 * 65536 - 1, None),
}
# bin limit of each source segment, (picture, source, row) -> bins
SEGMENT_LIMITS = {}


def pack(fields):
    """A word from (value, lsb, width) fields; a value that does not fit is an error."""
    word = 0
    for value, lsb, width in fields:
        if not 0 <= value < 1 << width:
            raise ValueError(f"{value} does not fit the {width}-bit field at bit {lsb}")
        word |= value << lsb
    return word


def clamp(value):
    return min(63, value)


def source_amvd(info):
    """Source-view absMvdComp word of a P macroblock, as the decode half writes it."""
    return (clamp(info.amvdx[8]) | clamp(info.amvdy[8]) << 6
            | clamp(info.amvdx[10]) << 12 | clamp(info.amvdy[10]) << 18)


def nal_words(nal):
    padded = bytes(nal) + bytes((-len(nal)) % 4)
    return [int.from_bytes(padded[i:i + 4], "big") for i in range(0, len(padded), 4)]


def write_counted(path, words, digits):
    """A hex file of the word count and then the words, each in digits hex digits."""
    with open(path, "w") as handle:
        handle.write(f"{len(words):0{digits}x}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def dense_macroblock(rng, qp):
    """An I16x16 macroblock with every coefficient coded, about 8,000 bins."""
    blocks = {key: [rng.choice((-1, 1)) * rng.randint(10, 40) for _ in range(MAX_COEFF[key[0]])]
              for key in block_keys(I16X16, 15, 2)}
    return Macroblock(kind="i16x16", qp=qp, cbp_luma=15, cbp_chroma=2, i16_mode=2, blocks=blocks)


class DenseSource:
    """Pictures of dense macroblocks only, intra at picture 0."""

    def __init__(self, width, height, seed, qp=30):
        self.width = width
        self.height = height
        self.qp = qp
        self.rng = random.Random(seed)
        self.sps = SPS(width, height, max_num_ref_frames=1)
        self.pps = PPS(pic_init_qp=qp)
        self.number = 0
        self.grid = None
        self.stats = {}

    def next_picture(self):
        intra = self.number == 0
        grid = Grid(self.width, self.height)
        slices = []
        for y in range(self.height):
            for x in range(self.width):
                grid.place(x, y, dense_macroblock(self.rng, self.qp))
            header = SliceHeader(y * self.width, SLICE_TYPE_I if intra else SLICE_TYPE_P, self.number)
            slices.append(encode_slice(grid, y, header, self.pps, idr=intra))
        self.grid = grid
        self.stats = {"row_qp": [self.qp] * self.height}
        self.number += 1
        return slices


def decode_row(bins, nal, grid, row, source, picture, column):
    """The model's decode of a source row under a bin limit of our choice."""
    model_limit = gateway.bin_limit
    gateway.bin_limit = lambda height: bins
    try:
        return gateway.decode_source_row(nal, grid, row, source.sps, source.pps, picture, None, column)
    finally:
        gateway.bin_limit = model_limit


def model_rows(number, s, source, slices):
    """Each row's bin limit and, where the model fails the row, its failing column."""
    picture = SimpleNamespace(number=number, intra=number == 0)
    grid = Grid(source.width, source.height)
    column = source.width
    for row, nal in enumerate(slices):
        limit = gateway.bin_limit(source.height)
        chosen = BINS_LIMITS.get((number, s, row))
        if chosen is not None:
            flag, offset, failing = chosen
            limit = flag_bins(nal, grid, row, source.pps)[flag] + offset
            outcome = decode_row(limit, nal, copy.deepcopy(grid), row, source, picture, column)
            if (outcome.valid if outcome.error else None) != failing:
                sys.exit(f"picture {number} source {s} row {row}: limit {limit} fails column "
                         f"{outcome.valid if outcome.error else None}, not {failing}")
            low = decode_row(limit & 0xFFFF, nal, copy.deepcopy(grid), row, source, picture, column)
            if limit >> 16 and (low.valid, low.error) == (outcome.valid, outcome.error):
                sys.exit(f"picture {number} source {s} row {row}: limit {limit} does not need bits 17:16")
            print(f"picture {number} source {s} row {row}: limit {limit}, "
                  f"{'whole' if failing is None else f'fails column {failing}'}")
        SEGMENT_LIMITS[(number, s, row)] = limit
        decoded = decode_row(limit, nal, grid, row, source, picture, column)
        if decoded.error:
            FAILS[(number, s, row)] = (decoded.valid, decoded.qp is not None)
        column = min(column, decoded.valid)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--pictures", type=int, default=3)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--no-faults", action="store_true",
                        help="no failing segments, for a run with the real decode half")
    parser.add_argument("--narrow-second", action="store_true",
                        help="a two-row banner below a wide mosaic whose last row is late")
    parser.add_argument("--many-segments", action="store_true",
                        help="one mosaic of sixteen narrow tiles, 33 segments a row")
    parser.add_argument("--cut", action="store_true",
                        help="job words cut by a clk_sys reset")
    parser.add_argument("--bins", action="store_true",
                        help="chosen bin limits, for a run with the real decode half")
    args = parser.parse_args()

    if args.no_faults:
        FAILS.clear()
    if args.many_segments:
        MOSAICS[:] = MANY_SEGMENTS
        SLOW.clear()
        LATE.clear()
        FAILS.clear()
        FAILS.update(MANY_SEGMENTS_FAILS)
    if args.narrow_second:
        MOSAICS[:] = NARROW_SECOND
        SLOW.clear()
        SLOW.update(NARROW_SECOND_SLOW)
    if args.cut:
        MOSAICS[1] = CUT_MOSAIC
        CUTS.update(CUT_JOBS)
        NO_REFERENCE.update(CUT_NO_REFERENCE)
    if args.bins:
        MOSAICS[:] = [BINS_MOSAIC]
        SLOW.clear()
        LATE.clear()
        FAILS.clear()

    sources = {}
    for width, height, tiles in MOSAICS:
        for s, _, _, w, h in tiles:
            # source 4 codes fine, so its mosaic rows need several fragments
            rate, qp = (500_000, 14) if s == 4 else (120_000, 30)
            if args.bins and s in BINS_DENSE:
                sources[s] = DenseSource(w, h, args.seed * 16 + s)
            else:
                sources[s] = SourceEncoder(w, h, args.seed * 16 + s, rate_bits=rate, intra_period=60,
                                           initial_qp=qp)

    # ring write pointers; source 1 starts just short of its ring end so its
    # first slice is read in two parts
    ring_pointer = {s: 0 for s in sources}
    ring_pointer[1] = RING - 48
    memory = {}

    jobs = [[] for _ in range(LANES)]
    scripts = [[] for _ in range(LANES)]
    reads = [[] for _ in range(LANES)]
    reports = [[] for _ in range(LANES)]
    expected = []
    errors = 0
    g = 0
    for number in range(args.pictures):
        idr = number == 0
        pictures = {}
        for s, source in sources.items():
            nals = source.next_picture()
            pictures[s] = (nals[-source.height:], source.grid, list(source.stats["row_qp"]))
            if args.bins:
                model_rows(number, s, source, pictures[s][0])
            else:
                for row in range(source.height):
                    SEGMENT_LIMITS[(number, s, row)] = gateway.bin_limit(source.height)

        for m, (width, height, tiles) in enumerate(MOSAICS):
            grid = Grid(width, height)
            limits = {}
            for y in range(height):
                segments = []
                row_mbs = [None] * width
                x = 0
                while x < width:
                    tile = next((t for t in tiles if t[1] <= x < t[1] + t[3] and t[2] <= y < t[2] + t[4]), None)
                    if tile is None:
                        end = x + 1
                        while end < width and not any(t[1] <= end < t[1] + t[3] and t[2] <= y < t[2] + t[4]
                                                      for t in tiles):
                            end += 1
                        segments.append({"kind": INTRA_FILLER if idr else SKIP_FILLER, "x0": x,
                                         "width": end - x, "source": 0, "top": 0, "no_reference": idr})
                        x = end
                        continue
                    s, tx, ty, tw, th = tile
                    segments.append({"kind": SOURCE, "x0": tx, "width": tw, "source": s,
                                     "top": int(y == ty), "row": y - ty,
                                     "no_reference": idr or (number, s) in NO_REFERENCE})
                    x = tx + tw

                # lane-side outcome of each source segment; the lane keeps
                # the flag of the segment's second word
                cut_from = CUTS.get((number, m, y))
                slice_qp = FILLER_QP
                for index, seg in enumerate(segments):
                    if seg["kind"] != SOURCE:
                        continue
                    s, row = seg["source"], seg["row"]
                    slices, source_grid, row_qps = pictures[s]
                    seg["cut"] = cut_from is not None and 2 + 4 * index + 1 >= cut_from
                    if seg["cut"]:
                        decoded, header_good = 0, False
                    else:
                        decoded, header_good = FAILS.get((number, s, row), (seg["width"], True))
                    limit = limits.get(s, seg["width"])
                    kept = min(decoded, limit)
                    limits[s] = kept
                    seg["kept"] = kept
                    seg["error"] = seg["cut"] or (number, s, row) in FAILS
                    seg["header_good"] = header_good
                    errors += seg["error"]
                    if seg["error"]:
                        reports[g % LANES].append(g << 4 | s)
                    if index == 0 and header_good:
                        slice_qp = row_qps[row]
                    for c in range(kept):
                        row_mbs[seg["x0"] + c] = source_grid.mbs[row * seg["width"] + c]

                last_qp = slice_qp
                for x in range(width):
                    mb = row_mbs[x]
                    if mb is None:
                        seg = next(sg for sg in segments if sg["x0"] <= x < sg["x0"] + sg["width"])
                        intra = seg["no_reference"] or seg["kind"] == INTRA_FILLER
                        mb = intra_filler(last_qp) if intra else Macroblock()
                    if mb.kind != "skip":
                        last_qp = mb.qp
                    grid.place(x, y, mb)
                header = SliceHeader(first_mb_in_slice=y * width,
                                     slice_type=SLICE_TYPE_I if idr else SLICE_TYPE_P,
                                     picture_number=number & 0xFFFF, slice_qp_delta=slice_qp - 26)
                nal = bytes(encode_slice(grid, y, header, MOSAIC_PPS, idr=idr))
                expected.append((g, m, number, y, 5 if idr else 1, nal))

                # row job
                lane = g % LANES
                words = [g, y | m << 8 | int(idr) << 9 | int(idr) << 10 | int(y == 0) << 11
                         | (number & 0xFFFF) << 12]
                for seg in segments:
                    address = length = 0
                    param0 = param1 = 0
                    if seg["kind"] == SOURCE:
                        s, row = seg["source"], seg["row"]
                        slices, source_grid, row_qps = pictures[s]
                        nal_source = slices[row]
                        address = ring_pointer[s]
                        length = len(nal_source)
                        for i, word in enumerate(nal_words(nal_source)):
                            memory[(s << 19) | (((address >> 2) + i) & 0x7FFFF)] = word
                        ring_pointer[s] = (address + 4 * len(nal_words(nal_source))) % RING
                        if not seg["cut"]:
                            reads[lane].append((s << 21 | address) << 17 | length)
                        pps = sources[s].pps
                        bins = SEGMENT_LIMITS[(number, s, row)]
                        param0 = (pps.pic_init_qp | (pps.num_ref_idx_l0_default - 1) << 6
                                  | (sources[s].sps.max_num_ref_frames - 1) << 8 | 3 << 10
                                  | int(idr) << 12 | pps.pic_parameter_set_id << 13 | row << 18
                                  | (bins >> 16) << 26)
                        param1 = (number & 0xFFFF) | (bins & 0xFFFF) << 16
                    word = pack([(seg["x0"], 0, 8), (seg["width"], 8, 8), (seg["kind"], 16, 2),
                                 (seg["source"], 18, 4), (seg["top"], 22, 1), (int(seg["no_reference"]), 23, 1),
                                 (address, 24, 21), (length, 47, 17)])
                    words += [word & 0xFFFFFFFF, word >> 32, param0, param1]
                jobs[lane].append((words, len(words) if cut_from is None else cut_from))

                # decode-stub script, in the order the lane hands the segments over
                for seg in segments:
                    if seg["kind"] != SOURCE or seg["cut"]:
                        continue
                    s, row = seg["source"], seg["row"]
                    slices, source_grid, row_qps = pictures[s]
                    delay, per_mb = SLOW.get((number, s, row), LATE.get((number, s, row), (0, 2)))
                    decoded, header_good = FAILS.get((number, s, row), (seg["width"], True))
                    body = []
                    for c in range(decoded):
                        mb = source_grid.mbs[row * seg["width"] + c]
                        info = source_grid.info[row * seg["width"] + c]
                        words_mb, _ = records(mb, seg["x0"] + c, int(c == seg["width"] - 1), False, None,
                                              source_amvd(info))
                        body += [w | (1 << 32 if i == len(words_mb) - 1 else 0) for i, w in enumerate(words_mb)]
                    # the failing macroblock's words, all but its last
                    unfinished = []
                    if seg["error"] and header_good and decoded < seg["width"]:
                        mb = source_grid.mbs[row * seg["width"] + decoded]
                        info = source_grid.info[row * seg["width"] + decoded]
                        words_mb, _ = records(mb, seg["x0"] + decoded, 0, False, None,
                                              source_amvd(info))
                        unfinished = words_mb[:-1][:255]
                    body += unfinished
                    header_word = pack([(delay, 48, 16), (len(body), 32, 16), (per_mb, 24, 8),
                                        (row_qps[row], 18, 6), (int(header_good), 17, 1),
                                        (int(seg["error"]), 16, 1), (decoded, 8, 8),
                                        (len(unfinished), 0, 8)])
                    scripts[lane].append(header_word)
                    scripts[lane] += body
                g += 1

    out = args.out
    os.makedirs(out, exist_ok=True)
    for lane in range(LANES):
        with open(os.path.join(out, f"jobs_{lane}.hex"), "w") as handle:
            count = sum(len(words) for words, _ in jobs[lane])
            handle.write(f"{count:09x}\n")
            for words, cut_from in jobs[lane]:
                for i, word in enumerate(words):
                    flags = (2 if i >= cut_from else 0) | (1 if i == len(words) - 1 else 0)
                    handle.write(f"{flags << 32 | word:09x}\n")
        write_counted(os.path.join(out, f"reads_{lane}.hex"), reads[lane], 11)
        write_counted(os.path.join(out, f"reports_{lane}.hex"), reports[lane], 9)
        write_counted(os.path.join(out, f"decode_{lane}.hex"), scripts[lane], 16)
    with open(os.path.join(out, "sdram.hex"), "w") as handle:
        for address in sorted(memory):
            handle.write(f"@{address:06x}\n{memory[address]:08x}\n")
    with open(os.path.join(out, "rows.hex"), "w") as handle:
        handle.write(f"{len(expected):024x}\n")
        offset = 0
        for _, m, number, y, nal_type, nal in expected:
            handle.write(f"{offset:08x}{len(nal):05x}{nal_type:02x}{y:02x}{number & 0xFFFF:04x}{m:01x}"
                         f"{0:02x}\n")
            offset += len(nal)
    with open(os.path.join(out, "bytes.hex"), "w") as handle:
        for *_, nal in expected:
            for byte in nal:
                handle.write(f"{byte:02x}\n")
    with open(os.path.join(out, "widths.hex"), "w") as handle:
        handle.write(f"{g:04x}\n")
        for row_g, m, number, y, nal_type, nal in expected:
            width, height, _ = MOSAICS[m]
            handle.write(f"{width | int(y == 0) << 8:04x}\n")
    with open(os.path.join(out, "errors.hex"), "w") as handle:
        handle.write(f"{errors:04x}\n")
    print(f"{g} rows, {sum(len(n) for *_, n in expected)} slice bytes, {errors} segment errors, "
          f"largest slice {max(len(n) for *_, n in expected)} bytes")


if __name__ == "__main__":
    main()

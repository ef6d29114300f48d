#!/usr/bin/env python3
"""Test vectors for the lane_decode testbench, from the bit-exact model.

Each segment is one source slice with the row-store entries of the row above
and the syntax buffer records that the model decodes from it.
usage: gen_vectors.py OUTPUT [--quick | --efficiency]
"""

import argparse
import os
import random
import struct
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from mosaic.bits import DecodeError  # noqa: E402
from mosaic.cabac import MAX_COEFF, SLICE_I, SLICE_P, Decoder  # noqa: E402
from mosaic.grid import Grid, KIND_CODES, I4X4, I16X16  # noqa: E402
from mosaic.headers import (PPS, SPS, SLICE_TYPE_I, SLICE_TYPE_P, SliceHeader,  # noqa: E402
                            append_crc)
from mosaic.slicecodec import encode_slice, parse_slice_header  # noqa: E402
from mosaic.source import SourceEncoder  # noqa: E402
from mosaic.syntax import Macroblock, SliceState, block_keys, decode_macroblock  # noqa: E402

MASK144 = (1 << 144) - 1


# Reference decode, as a lane does it (the model's decode_source_row with the
# lane's inputs as parameters)

def lane_reference(nal, grid, row, sps, pps, number, intra, allowed, stop_column, max_bins):
    width = grid.width
    mbs = []
    try:
        header, start = parse_slice_header(nal)
        qp = header.slice_qp(pps)
        references = header.num_ref_idx(pps)
        if (header.first_mb_in_slice != row * width or header.picture_number != number & 0xFFFF
                or header.pic_parameter_set_id != pps.pic_parameter_set_id
                or not 0 <= qp <= 51 or references > sps.max_num_ref_frames
                or (intra and header.slice_type != SLICE_TYPE_I)):
            raise DecodeError("slice header does not fit the picture")
        slice_class = SLICE_I if header.slice_type == SLICE_TYPE_I else SLICE_P
        state = SliceState(slice_class, qp, references)
        end = len(nal) - 4
        dec = Decoder(nal, start, end)
        dec.init_contexts(slice_class, qp)
    except DecodeError:
        return [], True, -1
    for x in range(width):
        if x >= stop_column:
            return mbs, False, qp
        try:
            mb = decode_macroblock(dec, grid, x, row, state)
            if dec.bins > max_bins:
                raise DecodeError("bins")
            if any(ref > allowed for ref, _, _ in mb.partitions):
                raise DecodeError("reference")
            if dec.decode_terminate() != (x == width - 1):
                raise DecodeError("end_of_slice_flag")
        except DecodeError:
            return mbs, True, qp
        mbs.append(mb)
    position = dec.bit_position()
    if not nal[(position - 1) // 8] >> (7 - (position - 1) % 8) & 1:
        return mbs[:-1], True, qp
    if position % 8 and nal[position // 8] & ((1 << (8 - position % 8)) - 1):
        return mbs[:-1], True, qp
    if any(nal[(position + 7) // 8:end]):
        return mbs[:-1], True, qp
    return mbs, False, qp


def crc_good(nal):
    return struct.unpack("<I", nal[-4:])[0] == zlib.crc32(nal[:-4]) & 0xFFFFFFFF


def early_end_column(nal, grid, row, pps):
    """Column before the last whose end_of_slice_flag decodes as 1, or None."""
    try:
        header, start = parse_slice_header(nal)
        qp = header.slice_qp(pps)
        slice_class = SLICE_I if header.slice_type == SLICE_TYPE_I else SLICE_P
        state = SliceState(slice_class, qp, header.num_ref_idx(pps))
        dec = Decoder(nal, start, len(nal) - 4)
        dec.init_contexts(slice_class, qp)
        for x in range(grid.width - 1):
            decode_macroblock(dec, grid, x, row, state)
            if dec.decode_terminate():
                return x
    except DecodeError:
        pass
    return None


def early_end(rng, nal, grid, row, pps):
    """The slice with one byte changed, CRC recomputed, so that end_of_slice_flag
    comes after a macroblock in the middle of the row."""
    _, start = parse_slice_header(nal)
    positions = list(range(start + 1, len(nal) - 4))
    rng.shuffle(positions)
    for position in positions:
        for mask in (0xFF, 0x0F, 0xF0, 0x3C, 0x81, 0x10):
            body = bytearray(nal[:-4])
            body[position] ^= mask
            candidate = append_crc(bytes(body))
            trial = Grid(grid.width, grid.height)
            trial.info = list(grid.info)
            trial.mbs = list(grid.mbs)
            if early_end_column(candidate, trial, row, pps) not in (None, 0):
                return candidate
    raise RuntimeError(f"no single-byte change ends row {row} early")


# Records and row-store entries

def clamp63(value):
    return min(63, abs(value))


def record_words(mb, info, x, last):
    code = KIND_CODES[mb.kind]
    words = []
    if code == 0:
        return [x << 20 | last << 28]
    chroma = mb.chroma_mode if code >= I4X4 else 0
    i16 = mb.i16_mode if code == I16X16 else 0
    words.append(code | mb.qp << 4 | mb.cbp_luma << 10 | mb.cbp_chroma << 14 | chroma << 16
                 | i16 << 18 | x << 20 | last << 28)
    if code == I4X4:
        for half in range(2):
            word = 0
            for i in range(8):
                word |= mb.intra_modes[8 * half + i] << (4 * i)
            words.append(word)
    elif code < I4X4:
        for ref, mvx, mvy in mb.partitions:
            words.append(ref | (mvx & 0x3FFF) << 2 | (mvy & 0xFFF) << 16)
        words.append(clamp63(info.amvdx[12]) | clamp63(info.amvdy[12]) << 6
                     | clamp63(info.amvdx[14]) << 12 | clamp63(info.amvdy[14]) << 18)
    for cat, blk in block_keys(code, mb.cbp_luma, mb.cbp_chroma):
        levels = mb.blocks.get((cat, blk))
        if levels is None:
            words.append(cat | blk << 3)
            continue
        nonzero = [i for i, v in enumerate(levels) if v]
        words.append(cat | blk << 3 | 1 << 8 | len(nonzero) << 9)
        for i in reversed(nonzero):
            words.append(i | (levels[i] & 0xFFFF) << 16)
    return words


def entry_word(info, rng, failed=False):
    v = info.kind | (1 if info.intra else 0) << 4
    v |= rng.getrandbits(5) << 5
    for i, p in enumerate((12, 13, 14, 15)):
        v |= info.modes[p] << (10 + 4 * i)
        v |= info.cbf[p] << (34 + i)
    v |= info.chroma_mode << 26 | info.cbp_luma << 28 | info.cbp_chroma << 32
    v |= info.cbf_dc << 38 | info.cbf_cdc[0] << 39 | info.cbf_cdc[1] << 40
    for i, c in enumerate((2, 3, 6, 7)):
        v |= info.cbf_cac[c] << (41 + i)
    for i, p in enumerate((12, 14)):
        ref = info.ref[p]
        v |= (3 if ref < 0 else ref) << (45 + 2 * i)
        v |= (info.mvx[p] & 0x3FFF) << (49 + 26 * i)
        v |= (info.mvy[p] & 0xFFF) << (63 + 26 * i)
        v |= clamp63(info.amvdx[p]) << (101 + 12 * i)
        v |= clamp63(info.amvdy[p]) << (107 + 12 * i)
    v |= rng.getrandbits(18) << 125
    v |= (1 if failed else 0) << 143
    return v & MASK144


# Random macroblocks that reach every syntax path

def random_levels(rng, count, heavy):
    levels = [0] * count
    density = rng.choice((0.1, 0.3, 0.7, 1.0))
    for i in range(count):
        if rng.random() < density:
            r = rng.random()
            if heavy and r < 0.05:
                magnitude = rng.randint(15, 32767)
            elif r < 0.2:
                magnitude = rng.randint(2, 20)
            else:
                magnitude = 1
            levels[i] = magnitude if rng.random() < 0.5 else -magnitude
    return levels


def random_mv(rng, heavy):
    if heavy and rng.random() < 0.15:
        return rng.randint(-8192, 8191), rng.randint(-2048, 2047)
    return rng.randint(-40, 40), rng.randint(-12, 12)


def random_macroblock(rng, intra_slice, num_ref, heavy):
    if intra_slice:
        kind = rng.choice(("i4x4", "i16x16"))
    else:
        kind = rng.choice(("skip", "skip", "p16x16", "p16x16", "p16x8", "p8x16", "p8x8", "p8x8",
                           "i4x4", "i16x16"))
    if kind == "skip":
        return Macroblock()
    mb = Macroblock(kind=kind, qp=rng.randint(0, 51))
    code = KIND_CODES[kind]
    if code >= I4X4:
        mb.chroma_mode = rng.randint(0, 3)
    if code == I4X4:
        mb.intra_modes = [rng.randint(0, 8) for _ in range(16)]
    if code == I16X16:
        mb.i16_mode = rng.randint(0, 3)
        mb.cbp_luma = rng.choice((0, 15))
    else:
        mb.cbp_luma = rng.randint(0, 15) if rng.random() < 0.8 else 0
    mb.cbp_chroma = rng.randint(0, 2)
    if code < I4X4:
        parts = {1: 1, 2: 2, 3: 2, 4: 4}[code]
        mb.partitions = []
        for _ in range(parts):
            mvx, mvy = random_mv(rng, heavy)
            mb.partitions.append((rng.randrange(num_ref), mvx, mvy))
    for key in block_keys(code, mb.cbp_luma, mb.cbp_chroma):
        if rng.random() < 0.75:
            mb.blocks[key] = random_levels(rng, MAX_COEFF[key[0]], heavy)
    return mb.canonical() if not mb.blocks else mb


class Picture:
    """One source picture: its slices and the parameters the lane gets."""

    def __init__(self, sps, pps, number, intra, nals):
        self.sps = sps
        self.pps = pps
        self.number = number
        self.intra = intra
        self.nals = nals


def stress_picture(rng, width, height, intra, number, heavy):
    init_qp = rng.randint(0, 51)
    default_refs = rng.randint(1, 4)
    max_refs = rng.randint(default_refs, 4)
    sps = SPS(width, height, 0, 0, max_refs)
    pps = PPS(rng.randint(0, 31), 0, init_qp, default_refs, [])
    grid = Grid(width, height)
    nals = []
    for y in range(height):
        override = (not intra) and rng.random() < 0.5
        refs = 1 if intra else (rng.randint(1, max_refs) if override else default_refs)
        for x in range(width):
            grid.place(x, y, random_macroblock(rng, intra, refs, heavy))
        slice_qp = rng.randint(0, 51)
        header = SliceHeader(y * width, SLICE_TYPE_I if intra else SLICE_TYPE_P, number,
                             slice_qp - init_qp, pps.pic_parameter_set_id,
                             1 if override else 0, refs)
        padding = rng.choice((0, 0, 0, 1, 5, 37))
        nals.append(bytes(encode_slice(grid, y, header, pps, idr=intra, padding=padding)))
    return Picture(sps, pps, number, intra, nals)


def forwarding_picture(number):
    """One I row whose bins reuse a context many times in a row.

    Every macroblock steps the QP by 25 (a long mb_qp_delta run in one
    context), and its luma DC levels of magnitude 14 and more run through the
    same level context and into the bypass suffix.
    """
    width = 6
    sps = SPS(width, 1, 0, 0, 1)
    pps = PPS(0, 0, 26, 1, [])
    grid = Grid(width, 1)
    for x in range(width):
        mb = Macroblock(kind="i16x16", qp=(26 + 25 * (x + 1)) % 52, cbp_luma=0, cbp_chroma=0,
                        chroma_mode=x % 4, i16_mode=x % 4)
        mb.blocks[(0, 0)] = [15 + x, -(20 + x), 14, 0, 1, -1] + [0] * 10
        grid.place(x, 0, mb)
    header = SliceHeader(0, SLICE_TYPE_I, number, 0, 0)
    nals = [bytes(encode_slice(grid, 0, header, pps, idr=True))]
    return Picture(sps, pps, number, True, nals)


def source_pictures(seed, width, height, count, rate_bits=120_000, initial_qp=30):
    encoder = SourceEncoder(width, height, seed, rate_bits=rate_bits, intra_period=count + 1,
                            initial_qp=initial_qp)
    pictures = []
    for index in range(count):
        nals = encoder.next_picture()
        slices = [n for n in nals if (n[0] & 31) in (1, 5)]
        intra = index == 0
        number = encoder.picture_number - 1 & 0xFFFF
        pictures.append(Picture(encoder.sps, encoder.pps, number, intra, [bytes(s) for s in slices]))
    return pictures


# Segments

class Segment:
    def __init__(self, name, nal, x0, width, tile_top, param0, param1, bin_limit, entries,
                 records, error, count, qp):
        self.name = name
        self.nal = nal
        self.x0 = x0
        self.width = width
        self.tile_top = tile_top
        self.param0 = param0
        self.param1 = param1
        self.bin_limit = bin_limit
        self.entries = entries
        self.records = records
        self.error = error
        self.count = count
        self.qp = qp


def params(picture, row, allowed):
    p = picture.pps
    p0 = (p.pic_init_qp | (p.num_ref_idx_l0_default - 1) << 6
          | (picture.sps.max_num_ref_frames - 1) << 8 | allowed << 10
          | (1 if picture.intra else 0) << 12 | p.pic_parameter_set_id << 13 | row << 18)
    return p0, picture.number & 0xFFFF


def picture_segments(rng, picture, tag, faults):
    """Segments of every row of a picture, some of them with a fault."""
    sps, pps = picture.sps, picture.pps
    width, height = sps.width_in_mbs, sps.height_in_mbs
    clean = Grid(width, height)
    segments = []
    for y in range(height):
        nal = picture.nals[y]
        top_infos = [clean.info[(y - 1) * width + x] for x in range(width)] if y else None
        fault = faults.get(y)
        allowed = 3
        max_bins = 1 << 23
        stop_column = width
        if fault == "reference":
            allowed = 0
        elif fault == "bins":
            max_bins = rng.randint(20, 400)
        elif fault == "failed" and y:
            stop_column = rng.randrange(width)
        elif fault == "payload":
            body = bytearray(nal[:-4])
            position = rng.randrange(len(body) // 3, len(body))
            body[position] ^= rng.choice((0xFF, 0x10, 0x81))
            nal = append_crc(bytes(body))
        elif fault == "end":
            nal = early_end(rng, nal, clean, y, pps)
        elif fault == "crc":
            body = bytearray(nal)
            body[-1 - rng.randrange(4)] ^= 0x40
            nal = bytes(body)
        trial = Grid(width, height)
        trial.info = list(clean.info)
        trial.mbs = list(clean.mbs)
        number = picture.number
        if fault == "header":
            number = (picture.number + 1) & 0xFFFF
        mbs, error, qp = lane_reference(nal, trial, y, sps, pps, number, picture.intra, allowed,
                                        stop_column, max_bins)
        if fault == "crc" and not crc_good(nal):
            error = True

        # clean decode for the rows below
        _, clean_error, _ = lane_reference(picture.nals[y], clean, y, sps, pps,
                                           picture.number, picture.intra, 3, width, 1 << 23)
        if clean_error:
            raise RuntimeError(f"{tag} row {y} does not decode")

        x0 = rng.randint(0, 240 - width)
        entries = []
        if y:
            for x in range(width):
                entries.append(entry_word(top_infos[x], rng, failed=(x == stop_column)))
        records = []
        for x, mb in enumerate(mbs):
            words = record_words(mb, trial.info[y * width + x], x0 + x, 1 if x == width - 1 else 0)
            records.append(words)
        p0, p1 = params(picture, y, allowed)
        if fault == "header":
            p1 = number
        segments.append(Segment(f"{tag} row {y}{' ' + fault if fault else ''}", nal, x0, width,
                                1 if y == 0 else 0, p0, p1, max_bins, entries, records, error,
                                len(mbs), qp))
    return segments


def write_vectors(path, segments):
    with open(path, "w") as out:
        out.write(f"{len(segments)}\n")
        for seg in segments:
            nal = seg.nal + bytes(-len(seg.nal) % 4)
            words = [int.from_bytes(nal[i:i + 4], "big") for i in range(0, len(nal), 4)]
            record_words_flat = []
            for rec in seg.records:
                for i, w in enumerate(rec):
                    record_words_flat.append((w, 1 if i == len(rec) - 1 else 0))
            out.write(f"{seg.x0} {seg.width} {seg.tile_top} {len(seg.nal)} {seg.param0:08x} "
                      f"{seg.param1:08x} {seg.bin_limit} {len(words)} {len(seg.entries)} "
                      f"{len(record_words_flat)} {1 if seg.error else 0} {seg.count} {seg.qp}\n")
            for w in words:
                out.write(f"{w:08x}\n")
            for e in seg.entries:
                out.write(f"{e:036x}\n")
            for w, last in record_words_flat:
                out.write(f"{w:08x} {last}\n")
    with open(path + ".names", "w") as out:
        for i, seg in enumerate(segments):
            out.write(f"{i} {seg.name}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--efficiency", action="store_true",
                        help="full-rate source pictures only, for the bins-per-cycle figure")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    segments = []
    if args.efficiency:
        # 60 x 8 macroblocks: an intra picture, then P pictures near the mean
        # bin load of two full mosaics (183 bins per macroblock)
        for index, picture in enumerate(source_pictures(args.seed, 60, 8, 4, rate_bits=63_000,
                                                        initial_qp=14)):
            segments += picture_segments(rng, picture, f"full rate {index}", {})
        write_vectors(args.output, segments)
        bins = sum(len(s.records) for s in segments)
        print(f"{len(segments)} segments, {bins} macroblocks")
        return

    segments += picture_segments(rng, forwarding_picture(rng.randrange(65536)), "forwarding", {})
    pictures = 2 if args.quick else 5
    for i in range(pictures):
        intra = i % 2 == 0
        picture = stress_picture(rng, rng.randint(3, 14), rng.randint(3, 6), intra, rng.randrange(65536),
                                 heavy=i >= 1)
        segments += picture_segments(rng, picture, f"stress {i}", {})

    for index, picture in enumerate(source_pictures(args.seed, 22, 6, 2 if args.quick else 4)):
        segments += picture_segments(rng, picture, f"source {index}", {})

    faults = ["payload", "crc", "reference", "bins", "failed", "header", "payload", "payload", "end"]
    for i, fault in enumerate(faults):
        picture = stress_picture(rng, rng.randint(4, 10), 3, fault in ("crc", "end"), rng.randrange(65536),
                                 heavy=True)
        segments += picture_segments(rng, picture, f"fault {i}", {1: fault, 2: fault})

    write_vectors(args.output, segments)
    errors = sum(1 for s in segments if s.error)
    print(f"{len(segments)} segments, {errors} with an error, "
          f"{sum(len(s.records) for s in segments)} macroblocks")


if __name__ == "__main__":
    main()

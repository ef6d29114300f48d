"""Faults injected into source streams, at picture level and at datagram level.

Picture-level faults rewrite a source's NAL units before they are fragmented.
Datagram-level faults act on the list of datagrams that a source sends, in
send order; sequence numbers are given after them, so a lost datagram leaves
a gap and a reordered one does not.
"""

import random
from dataclasses import dataclass

from .bits import BitReader
from .cabac import MAX_COEFF, SLICE_I, SLICE_P, Decoder
from .gateway import decode_source_row
from .grid import KIND_CODES, Grid
from .headers import PPS, SLICE_TYPE_I, SPS, SliceHeader, append_crc, nal_type
from .schedule import PICTURE_BITS, row_limit_bins, row_limit_bits
from .slicecodec import encode_slice, parse_slice_header
from .syntax import Macroblock, SliceState, block_keys, decode_macroblock


# Picture level

def slice_nals(nals):
    return [i for i, nal in enumerate(nals) if nal_type(nal) in (1, 5)]


def parameter_sets(history):
    """The SPS and PPS most recently sent in a list of pictures' NAL units."""
    sps = pps = None
    for nals in history:
        for nal in nals:
            if nal_type(nal) == 7:
                sps = SPS.from_nal(nal)
            elif nal_type(nal) == 8:
                pps = PPS.from_nal(nal)
    return sps, pps


def oversize(nals):
    """Pad every slice so that the picture exceeds the picture limit."""
    rows = slice_nals(nals)
    per_row = -(-PICTURE_BITS // (8 * len(rows))) + 1
    out = list(nals)
    for i in rows:
        nal = out[i]
        extra = max(0, per_row - len(nal))
        out[i] = append_crc(bytes(nal[:-4]) + bytes(extra))
    return out


def syntax_error(nals, row, sps, pps, number, seed=1, low=0.3, high=0.7):
    """Flip one payload byte of a slice, CRC recomputed, so decode fails mid-row.

    Returns the new NAL units and the column at which the lane's decode fails.
    """
    index = slice_nals(nals)[row]
    grid = Grid(sps.width_in_mbs, sps.height_in_mbs)
    for r in range(row):
        decoded = decode_source_row(nals[slice_nals(nals)[r]], grid, r, sps, pps,
                                    _Plain(number), None, sps.width_in_mbs)
        if decoded.error:
            raise ValueError(f"row {r} does not decode: {decoded.error}")
    nal = nals[index]
    _, start = parse_slice_header(nal)
    rng = random.Random(seed)
    width = sps.width_in_mbs
    positions = list(range(start + 1, len(nal) - 4))
    rng.shuffle(positions)
    for position in positions:
        for mask in (0xFF, 0x0F, 0xF0, 0x3C):
            body = bytearray(nal[:-4])
            body[position] ^= mask
            candidate = append_crc(bytes(body))
            trial = Grid(sps.width_in_mbs, sps.height_in_mbs)
            trial.mbs = list(grid.mbs)
            trial.info = list(grid.info)
            decoded = decode_source_row(candidate, trial, row, sps, pps, _Plain(number), None,
                                        width)
            if decoded.error and low * width <= decoded.valid <= high * width:
                out = list(nals)
                out[index] = candidate
                return out, decoded.valid
    raise ValueError("no single-byte change fails this row in the middle")


class _Plain:
    """Picture facts that decode_source_row needs for a P or intra picture."""

    def __init__(self, number, intra=False):
        self.number = number
        self.intra = intra


def bad_reference(nals, macroblocks, sps, pps, number, row, column, reference=1):
    """Recode a P picture from `row` on with one partition on an older picture.

    `macroblocks` is the source encoder's grid of this picture. The slice of
    `row` is given enough active references to carry the index.
    """
    rows = slice_nals(nals)
    grid = Grid(sps.width_in_mbs, sps.height_in_mbs)
    for y in range(sps.height_in_mbs):
        for x in range(sps.width_in_mbs):
            grid.place(x, y, macroblocks.macroblock(x, y))
    target = macroblocks.macroblock(column, row)
    if target.kind == "skip" or target.intra:
        qp = next((mb.qp for mb in macroblocks.row(row) if mb.kind != "skip"), None)
        if qp is None:
            header, _ = parse_slice_header(nals[rows[row]])
            qp = header.slice_qp(pps)
        target = Macroblock(kind="p16x16", qp=qp, partitions=[(reference, 0, 0)])
    else:
        target = Macroblock(**{**target.__dict__})
        target.partitions = [(reference, mvx, mvy) for _, mvx, mvy in target.partitions]
    grid.place(column, row, target)
    out = list(nals)
    for y in range(sps.height_in_mbs):
        header, _ = parse_slice_header(nals[rows[y]])
        if y == row:
            header = SliceHeader(**{**header.__dict__})
            header.num_ref_idx_override = 1
            header.num_ref_idx_l0_active = max(reference + 1, header.num_ref_idx(pps))
        nal = encode_slice(grid, y, header, pps, idr=nal_type(nals[rows[y]]) == 5)
        if y >= row:
            out[rows[y]] = bytes(nal)
    return out


def bin_count(nals, macroblocks, sps, pps, row, column, count, length=None):
    """Recode a picture from `row` on so that the slice of `row` has exactly `count` bins
    before the end_of_slice_flag of `column`.

    Columns 0 to `column` of the row become macroblocks with every residual block
    coded, and their levels are set from the decoder's own count. With `length` the
    slice is padded to that many bytes. Returns the NAL units, the bins before each
    end_of_slice_flag of the row and the slice's length.
    """
    rows = slice_nals(nals)
    width, height = sps.width_in_mbs, sps.height_in_mbs
    grid = Grid(width, height)
    for y in range(height):
        for x in range(width):
            grid.place(x, y, macroblocks.macroblock(x, y))
    headers = [parse_slice_header(nals[index])[0] for index in rows]
    idr = nal_type(nals[rows[row]]) == 5
    for y in range(row):
        encode_slice(grid, y, headers[y], pps, idr=idr)

    # Dense macroblocks, every level at magnitude 1 to begin with
    header = headers[row]
    slots = []
    for x in range(column + 1):
        mb = _dense(macroblocks.macroblock(x, row), header.slice_type == SLICE_TYPE_I,
                    header.slice_qp(pps))
        grid.place(x, row, mb)
        slots.extend((mb.blocks[key], i) for key in sorted(mb.blocks)
                     for i in range(MAX_COEFF[key[0]]))

    def counted():
        nal = encode_slice(grid, row, header, pps, idr=idr)
        return nal, flag_bins(nal, grid, row, pps)

    # The level bins come on top of what the decoder counts with every level at 1.
    _, flags = counted()
    extra = count - flags[column]
    if extra < 0:
        raise ValueError(f"row {row} has {flags[column]} bins before the end_of_slice_flag of "
                         f"column {column} with every level at 1, more than {count}")
    for (levels, i), magnitude in zip(slots, _magnitudes(extra, len(slots))):
        levels[i] = -magnitude if i % 2 else magnitude
    nal, flags = counted()
    if flags[column] != count:
        raise ValueError(f"row {row}: {flags[column]} bins before the end_of_slice_flag of "
                         f"column {column}, not {count}")

    if length is not None:
        if len(nal) > length:
            raise ValueError(f"row {row} takes {len(nal)} bytes, more than {length}")
        nal = append_crc(bytes(nal[:-4]) + bytes(length - len(nal)))
    if 8 * len(nal) > row_limit_bits(height):
        raise ValueError(f"row {row} takes {8 * len(nal)} bits, over the row limit")

    out = list(nals)
    out[rows[row]] = bytes(nal)
    for y in range(row + 1, height):
        below = encode_slice(grid, y, headers[y], pps, idr=idr)
        if 8 * len(below) > row_limit_bits(height) or below.bins > row_limit_bins(height):
            raise ValueError(f"row {y} breaks a row limit after row {row} was recoded")
        out[rows[y]] = bytes(below)
    if sum(8 * len(out[index]) for index in rows) > PICTURE_BITS:
        raise ValueError("the recoded picture is over the picture limit")
    return out, flags, len(nal)


def flag_bins(nal, grid, row, pps):
    """Bins of a slice before each of its end_of_slice_flags, every earlier flag counted.

    `grid` holds the rows above as coded; the slice is decoded into a copy of it.
    """
    header, start = parse_slice_header(nal)
    slice_class = SLICE_I if header.slice_type == SLICE_TYPE_I else SLICE_P
    qp = header.slice_qp(pps)
    state = SliceState(slice_class, qp, header.num_ref_idx(pps))
    trial = Grid(grid.width, grid.height)
    trial.mbs = list(grid.mbs)
    trial.info = list(grid.info)
    dec = Decoder(nal, start, len(nal) - 4)
    dec.init_contexts(slice_class, qp)
    counts = []
    for x in range(grid.width):
        decode_macroblock(dec, trial, x, row, state)
        counts.append(dec.bins)
        dec.decode_terminate()
    return counts


def _dense(mb, intra, slice_qp):
    """A macroblock of the slice's class whose coded_block_pattern admits every block."""
    qp = slice_qp if mb.kind == "skip" else mb.qp
    kind = "i4x4" if intra else "p16x16"
    blocks = {key: [1] * MAX_COEFF[key[0]] for key in block_keys(KIND_CODES[kind], 15, 2)}
    if intra:
        return Macroblock(kind=kind, qp=qp, cbp_luma=15, cbp_chroma=2, intra_modes=[2] * 16,
                          blocks=blocks)
    return Macroblock(kind=kind, qp=qp, cbp_luma=15, cbp_chroma=2, partitions=[(0, 0, 0)],
                      blocks=blocks)


def _magnitudes(extra, count):
    """Magnitudes of `count` levels that code `extra` bins more than magnitude 1 does.

    A magnitude m up to 14 codes m bins before its sign (the unary prefix of
    coeff_abs_level_minus1), and 15 codes 15 (the capped prefix and one Exp-Golomb
    bin). Above that the suffix grows by two bins at a time, at 14 + 2^k.
    """
    if extra <= 14 * count:
        full, rest = divmod(extra, 14)
        if full == count:
            return [15] * count
        return [15] * full + [rest + 1] + [1] * (count - full - 1)

    # One level in the unary range takes the odd bin, the others even suffix lengths.
    fine = 13 if (extra - 13) % 2 == 0 else 12
    pairs, spare = divmod((extra - fine) // 2, count - 1)
    magnitudes = [fine + 1]
    for k in range(count - 1):
        bins = 2 * (pairs + (1 if k < spare else 0))
        magnitudes.append(14 + 2 ** ((bins - 14) // 2))
    return magnitudes


def wrong_picture_number(nals, row):
    """Flip the low bit of one slice's picture number, CRC recomputed.

    The lane then fails the slice in its header, before the first macroblock.
    """
    index = slice_nals(nals)[row]
    nal = bytearray(nals[index][:-4])
    reader = BitReader(nal, 1)
    for _ in range(3):
        reader.ue()
    position = reader.pos + 15
    nal[position // 8] ^= 0x80 >> (position % 8)
    out = list(nals)
    out[index] = append_crc(bytes(nal))
    return out


# Datagram level

@dataclass
class Datagram:
    source: int
    picture: int
    nal_type: int
    row: int
    nal_length: int
    offset: int
    payload: bytes
    time: float
    lost: bool = False

    @property
    def last(self):
        return self.offset + len(self.payload) == self.nal_length


def _find(datagrams, picture, row, nal_kind=None, fragment=0):
    matches = [i for i, d in enumerate(datagrams)
               if d.picture == picture and d.row == row and d.nal_type in (nal_kind or (1, 5))]
    if not matches:
        raise ValueError(f"no datagram of picture {picture} row {row}")
    return matches[fragment]


def split(datagrams, picture, row, pieces=2):
    """Send one slice in `pieces` fragments instead of its usual ones."""
    first = _find(datagrams, picture, row)
    indices = [i for i, d in enumerate(datagrams)
               if d.picture == picture and d.row == row and d.nal_type in (1, 5)]
    data = b"".join(datagrams[i].payload for i in indices)
    template = datagrams[first]
    size = -(-len(data) // pieces)
    times = [datagrams[i].time for i in indices]
    new = []
    for k in range(pieces):
        chunk = data[k * size:(k + 1) * size]
        if chunk:
            new.append(Datagram(template.source, picture, template.nal_type, row, len(data),
                                k * size, chunk, times[min(k, len(times) - 1)]))
    return datagrams[:first] + new + datagrams[indices[-1] + 1:]


def drop(datagrams, picture, row, nal_kind=None, fragment=0):
    out = list(datagrams)
    index = _find(out, picture, row, nal_kind, fragment)
    out[index] = Datagram(**{**out[index].__dict__, "lost": True})
    return out


def corrupt(datagrams, picture, row, fragment=0, position=-6):
    """Flip one payload byte of a slice fragment so its CRC fails."""
    out = list(datagrams)
    index = _find(out, picture, row, None, fragment)
    payload = bytearray(out[index].payload)
    payload[position] ^= 0x5A
    out[index] = Datagram(**{**out[index].__dict__, "payload": bytes(payload)})
    return out


def swap(datagrams, picture, row):
    """Send the second fragment of a slice before the first."""
    out = split(datagrams, picture, row, 2)
    index = _find(out, picture, row)
    out[index], out[index + 1] = out[index + 1], out[index]
    out[index].time, out[index + 1].time = out[index + 1].time, out[index].time
    return out


def interleave(datagrams, picture, row):
    """Start the next row's slice before this row's slice has ended."""
    out = split(datagrams, picture, row, 2)
    out = split(out, picture, row + 1, 2)
    index = _find(out, picture, row)
    following = _find(out, picture, row + 1)
    moved = out.pop(following)
    moved.time = out[index].time
    out.insert(index + 1, moved)
    return out


def stall(datagrams, first_picture, count, from_row=0):
    """The source sends nothing from a row of one picture for `count` pictures.

    Its sequence numbers simply resume afterwards, as a paused sender's do.
    """
    def silent(d):
        if d.picture == first_picture and from_row:
            return d.nal_type in (1, 5) and d.row >= from_row
        return first_picture <= d.picture < first_picture + count
    return [d for d in datagrams if not silent(d)]


def delay(datagrams, picture, seconds):
    """Send one picture late; pictures behind it queue up behind its last datagram."""
    out = []
    for d in datagrams:
        if d.picture == picture:
            d = Datagram(**{**d.__dict__, "time": d.time + seconds})
        out.append(d)
    return out

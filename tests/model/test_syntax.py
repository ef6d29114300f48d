import json

import pytest

from conftest import run_python
from mosaic.bits import DecodeError
from mosaic.cabac_tables import INIT_M, INIT_N
from mosaic.grid import Grid
from mosaic.headers import PPS, SPS
from mosaic.slicecodec import decode_slice
from mosaic.syntax import Macroblock
from specsyntax import slice_header_bits, slice_nal
from workloads import (I_KINDS, P_KINDS, assert_round_trip, code_picture, decode_picture,
                       model_log, random_picture, spec_log)


def spec_nals(rows, slice_type, slice_qp, num_ref=1, picture_number=7):
    row_ops, _, _ = spec_log(rows, slice_type, slice_qp, num_ref)
    width = len(rows[0])
    slice_class = 1 if slice_type == "P" else 0
    return [slice_nal(slice_header_bits(y * width, slice_type, picture_number, slice_qp - 26),
                      ops, slice_class, slice_qp, False, INIT_M, INIT_N)
            for y, ops in enumerate(row_ops)]


@pytest.mark.parametrize("kind", P_KINDS)
@pytest.mark.parametrize("num_ref", [1, 4])
def test_p_slice_round_trip_per_type(kind, num_ref):
    rows = random_picture(10 * P_KINDS.index(kind) + num_ref, 6, 4, "P", kind, num_ref)
    assert_round_trip(rows, "P", 30, num_ref)


@pytest.mark.parametrize("kind", I_KINDS)
def test_i_slice_round_trip_per_type(kind):
    rows = random_picture(len(kind), 6, 4, "I", kind)
    assert_round_trip(rows, "I", 24)


@pytest.mark.parametrize("seed", range(4))
def test_extreme_values_round_trip(seed):
    rows = random_picture(500 + seed, 5, 3, "P", None, 4, big=True)
    assert_round_trip(rows, "P", 51 if seed % 2 else 0, 4)


@pytest.mark.parametrize("slice_type, num_ref, seed", [
    ("P", 1, 11), ("P", 2, 12), ("P", 4, 13), ("I", 1, 14), ("P", 4, 15)])
def test_slices_match_the_independent_coder_bit_for_bit(slice_type, num_ref, seed):
    rows = random_picture(seed, 7, 5, slice_type, None, num_ref, big=seed == 15)
    model = model_log(rows, slice_type, 27, num_ref)
    _, spec, _ = spec_log(rows, slice_type, 27, num_ref)
    for position in spec:
        assert model[position].ops == spec[position], f"macroblock {position}"
    assert code_picture(rows, slice_type, 27, num_ref) == spec_nals(rows, slice_type, 27, num_ref)


def test_pure_python_slices_are_identical():
    settings = [(21, "P", 4), (22, "I", 1), (23, "P", 1)]
    code = ("import json\n"
            "from workloads import code_picture, random_picture\n"
            f"settings = {settings!r}\n"
            "print(json.dumps([[n.hex() for n in code_picture(random_picture(s, 6, 4, t, None, r,"
            " True), t, 33, r)] for s, t, r in settings]))\n")
    pure = json.loads(run_python(code, pure=True))
    here = [[nal.hex() for nal in code_picture(random_picture(s, 6, 4, t, None, r, True), t, 33,
                                               r)] for s, t, r in settings]
    assert pure == here

    decoded = run_python(
        "import json\n"
        "from mosaic.grid import Grid\n"
        "from mosaic.headers import PPS, SPS\n"
        "from mosaic.slicecodec import decode_slice\n"
        f"nals = {[n for n in here[0]]!r}\n"
        "grid = Grid(6, 4)\n"
        "print(json.dumps([decode_slice(bytes.fromhex(n), grid, SPS(6, 4), "
        "PPS(num_ref_idx_l0_default=4))[1] for n in nals]))\n", pure=True)
    _, bins = decode_picture([bytes.fromhex(n) for n in here[0]], 6, 4, 4)
    assert json.loads(decoded) == bins


def test_skip_canonical_form():
    rows = [[Macroblock(), Macroblock(kind="p16x16", qp=30, partitions=[(0, 0, 0)])]]
    nals = assert_round_trip(rows, "P", 30)
    grid, _ = decode_picture(nals, 2, 1, 1)
    assert grid.macroblock(0, 0) == Macroblock()
    assert grid.macroblock(1, 0).kind == "p16x16"


# Decoder rejections, built with the reference encoder

def single_macroblock_nal(ops, slice_type="P", slice_qp=30, override=None):
    header = slice_header_bits(0, slice_type, 3, slice_qp - 26, override=override)
    return slice_nal(header, ops + [("t", 1)], 1 if slice_type == "P" else 0, slice_qp, False,
                     INIT_M, INIT_N)


def p16x16_ops(mvd_x=(("d", 40, 0),), qp_ops=(("d", 60, 0),), refs=()):
    """P16x16 at (0, 0) with no neighbors, cbp 0."""
    ops = [("d", 11, 0), ("d", 14, 0), ("d", 15, 0), ("d", 16, 0)]
    ops += list(refs) + list(mvd_x) + [("d", 47, 0)]
    ops += [("d", 73, 0), ("d", 74, 0), ("d", 75, 0), ("d", 76, 0), ("d", 77, 0)]
    return ops + list(qp_ops)


def decode_single(nal, num_ref=1):
    grid = Grid(1, 1)
    decode_slice(nal, grid, SPS(1, 1), PPS(pic_init_qp=26, num_ref_idx_l0_default=num_ref))
    return grid.macroblock(0, 0)


def mvd_prefix(magnitude, sign):
    ops = [("d", 40, 1)] + [("d", 40 + min(k + 2, 6), 1) for k in range(1, 9)]
    value, k = magnitude - 9, 3
    while value >= 1 << k:
        ops.append(("b", 1))
        value -= 1 << k
        k += 1
    ops.append(("b", 0))
    ops += [("b", value >> bit & 1) for bit in range(k - 1, -1, -1)]
    return ops + [("b", sign)]


def test_hand_built_macroblock_decodes():
    mb = decode_single(single_macroblock_nal(p16x16_ops()))
    assert mb == Macroblock(kind="p16x16", qp=30, partitions=[(0, 0, 0)])


def test_rejects_ref_idx_beyond_active_references():
    ok = p16x16_ops(refs=[("d", 54, 1), ("d", 58, 0)])
    assert decode_single(single_macroblock_nal(ok, override=2), 4).partitions == [(1, 0, 0)]
    bad = p16x16_ops(refs=[("d", 54, 1), ("d", 58, 1), ("d", 59, 0)])
    with pytest.raises(DecodeError):
        decode_single(single_macroblock_nal(bad, override=2), 4)


def test_rejects_qp_delta_above_52():
    def qp_ops(mapped):
        return [("d", 60, 1)] + [("d", 62 if k == 1 else 63, 1) for k in range(1, mapped)] + [
            ("d", 63, 0)]
    assert decode_single(single_macroblock_nal(p16x16_ops(qp_ops=qp_ops(52)))).qp == 4
    with pytest.raises(DecodeError):
        decode_single(single_macroblock_nal(p16x16_ops(qp_ops=qp_ops(53))))


def test_rejects_pcm():
    ops = [("d", 3, 1), ("t", 1), ("d", 6, 0), ("d", 7, 0), ("d", 9, 1), ("d", 10, 0),
           ("d", 64, 0), ("d", 60, 0), ("d", 85 + 3, 0)]
    with pytest.raises(DecodeError):
        decode_single(single_macroblock_nal(ops, "I"))

    ops[1] = ("t", 0)
    mb = decode_single(single_macroblock_nal(ops, "I"))
    assert (mb.kind, mb.i16_mode, mb.qp) == ("i16x16", 2, 30)


def test_rejects_motion_vector_out_of_range():
    assert decode_single(single_macroblock_nal(
        p16x16_ops(mvd_x=mvd_prefix(8191, 0)))).partitions == [(0, 8191, 0)]
    assert decode_single(single_macroblock_nal(
        p16x16_ops(mvd_x=mvd_prefix(8192, 1)))).partitions == [(0, -8192, 0)]
    with pytest.raises(DecodeError):
        decode_single(single_macroblock_nal(p16x16_ops(mvd_x=mvd_prefix(8192, 0))))


def test_rejects_level_beyond_32767():
    def block_ops(magnitude):
        # cbp luma 1, one level at scan position 0 of block 0
        ops = [("d", 11, 0), ("d", 14, 0), ("d", 15, 0), ("d", 16, 0), ("d", 40, 0),
               ("d", 47, 0), ("d", 73, 1), ("d", 73, 0), ("d", 73, 0), ("d", 76, 0),
               ("d", 77, 0), ("d", 60, 0), ("d", 93, 1), ("d", 134, 1), ("d", 195, 1)]
        ops.append(("d", 247 + 1, 1))
        ops += [("d", 247 + 5, 1)] * 13
        value, k = magnitude - 15, 0
        while value >= 1 << k:
            ops.append(("b", 1))
            value -= 1 << k
            k += 1
        ops.append(("b", 0))
        ops += [("b", value >> bit & 1) for bit in range(k - 1, -1, -1)]
        ops += [("b", 0)] + [("d", 93 + 1, 0), ("d", 93 + 2, 0), ("d", 93 + 0, 0)]
        return ops
    mb = decode_single(single_macroblock_nal(block_ops(32767)))
    assert mb.blocks == {(2, 0): [32767] + [0] * 15}
    with pytest.raises(DecodeError):
        decode_single(single_macroblock_nal(block_ops(32768)))


def test_rejects_wrong_end_of_slice_and_trailing_bits():
    rows = random_picture(77, 4, 1, "P")
    nal = code_picture(rows, "P", 30)[0]
    grid = Grid(4, 1)
    decode_slice(nal, grid, SPS(4, 1), PPS())

    # end_of_slice_flag of 1 after the first macroblock
    row_ops, per_mb, _ = spec_log(rows, "P", 30)
    first_end = len(per_mb[(0, 0)])
    assert row_ops[0][first_end] == ("t", 0)
    early = slice_nal(slice_header_bits(0, "P", 7, 4), row_ops[0][:first_end] + [("t", 1)], 1,
                      30, False, INIT_M, INIT_N)
    with pytest.raises(DecodeError):
        decode_slice(early, Grid(4, 1), SPS(4, 1), PPS())

    # padding is allowed only as zero bytes
    from mosaic.headers import append_crc
    padded = append_crc(nal[:-4] + bytes(3))
    decode_slice(padded, Grid(4, 1), SPS(4, 1), PPS())
    with pytest.raises(DecodeError):
        decode_slice(append_crc(nal[:-4] + b"\x00\x01"), Grid(4, 1), SPS(4, 1), PPS())

    # the last byte of the arithmetic code holds the stop bit
    body = bytearray(nal[:-4])
    stop = len(body) - 1
    while body[stop] == 0:
        stop -= 1
    low_bit = body[stop] & -body[stop]
    body[stop] ^= low_bit
    with pytest.raises(DecodeError):
        decode_slice(append_crc(bytes(body)), Grid(4, 1), SPS(4, 1), PPS())

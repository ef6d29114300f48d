import random
import struct

import pytest

from mosaic.bits import BitReader, BitWriter, DecodeError
from mosaic.headers import (PPS, SPS, PictureHeader, SliceHeader, Tile, append_crc, check_crc,
                            crc32_ieee, nal_type, nal_wrap)
from reference import crc32_bitwise, rbsp, se, to_bytes, u, ue

UE_CODES = {0: "1", 1: "010", 2: "011", 3: "00100", 4: "00101", 6: "00111", 7: "0001000",
            14: "0001111", 15: "000010000"}
SE_CODES = {0: "1", 1: "010", -1: "011", 2: "00100", -2: "00101", 3: "00110", -3: "00111"}


def written(write):
    writer = BitWriter()
    write(writer)
    bits = "".join(format(b, "08b") for b in writer.data)
    return bits + format(writer.acc, f"0{writer.count}b") if writer.count else bits


@pytest.mark.parametrize("value, code", sorted(UE_CODES.items()))
def test_ue_known_codes(value, code):
    assert ue(value) == code
    assert written(lambda w: w.ue(value)) == code
    assert BitReader(to_bytes(code + "1" * (-len(code) % 8))).ue() == value


@pytest.mark.parametrize("value, code", sorted(SE_CODES.items()))
def test_se_known_codes(value, code):
    assert se(value) == code
    assert written(lambda w: w.se(value)) == code
    assert BitReader(to_bytes(code + "1" * (-len(code) % 8))).se() == value


def test_exp_golomb_round_trip():
    rng = random.Random(3)
    values = [rng.randrange(0, 1 << rng.randrange(1, 31)) for _ in range(500)]
    signed = [rng.randrange(-(1 << 20), 1 << 20) for _ in range(500)]
    writer = BitWriter()
    for value in values:
        writer.ue(value)
    for value in signed:
        writer.se(value)
    writer.trailing_bits()
    reader = BitReader(writer.bytes())
    assert [reader.ue() for _ in values] == values
    assert [reader.se() for _ in signed] == signed
    reader.trailing_bits()


def test_ue_limit_rejected():
    with pytest.raises(DecodeError):
        BitReader(to_bytes(ue(32) + "0" * (-len(ue(32)) % 8))).ue(31)


# CRC-32 and NAL units

def test_crc32_check_value():
    assert crc32_ieee(b"123456789") == 0xCBF43926
    assert crc32_bitwise(b"123456789") == 0xCBF43926


def test_slice_crc_least_significant_byte_first():
    nal = nal_wrap(1, b"\x12\x34\x56\x78\x9a")
    framed = append_crc(nal)
    assert framed[:-4] == nal
    assert framed[-4:] == struct.pack("<I", crc32_bitwise(nal))
    check_crc(framed)
    damaged = bytearray(framed)
    damaged[2] ^= 0x01
    with pytest.raises(DecodeError):
        check_crc(bytes(damaged))


@pytest.mark.parametrize("kind, byte", [(1, 0x61), (5, 0x65), (7, 0x67), (8, 0x68), (9, 0x69)])
def test_nal_header_byte(kind, byte):
    nal = nal_wrap(kind, b"\x80")
    assert nal[0] == byte
    assert nal_type(nal) == kind


@pytest.mark.parametrize("byte", [0xE1, 0x41, 0x62, 0x66])
def test_nal_header_rejected(byte):
    with pytest.raises(DecodeError):
        nal_type(bytes([byte, 0x80]))


# Parameter sets and headers against hand-built bit strings

def test_sps_hand_bytes():
    assert SPS(1, 1).to_nal() == bytes.fromhex("674df2800005dc40")

    sps = SPS(60, 34, seq_parameter_set_id=3, crop_bottom=16, max_num_ref_frames=4,
              picture_period_ticks=3000)
    bits = u(8, 77) + ue(3) + ue(59) + ue(33) + ue(16) + ue(4) + u(32, 3000)
    assert sps.to_nal() == b"\x67" + rbsp(bits)
    assert SPS.from_nal(sps.to_nal()) == sps


def test_sps_round_trip_limits():
    for sps in (SPS(255, 255, 31, 31, 1, 0xFFFFFFFF), SPS(240, 136, 0, 16, 4, 3000)):
        assert SPS.from_nal(sps.to_nal()) == sps


def test_pps_tile_map_hand_bytes():
    tiles = [Tile(0, 0, 6, 4), Tile(6, 0, 6, 4), Tile(2, 4, 10, 3)]
    pps = PPS(pic_parameter_set_id=1, seq_parameter_set_id=2, pic_init_qp=30,
              num_ref_idx_l0_default=4, tiles=tiles)
    bits = ue(1) + ue(2) + se(4) + ue(3) + ue(2)
    for tile in tiles:
        bits += ue(tile.x) + ue(tile.y) + ue(tile.width - 1) + ue(tile.height - 1)
    assert pps.to_nal() == b"\x68" + rbsp(bits)
    parsed = PPS.from_nal(pps.to_nal())
    assert parsed == pps
    assert list(parsed.tiles) == tiles


def test_pps_without_tiles_covers_the_picture():
    sps = SPS(8, 6)
    pps = PPS(pic_init_qp=20)
    bits = ue(0) + ue(0) + se(-6) + ue(0) + ue(0) + ue(0) + ue(0) + ue(7) + ue(5)
    assert pps.to_nal(sps) == b"\x68" + rbsp(bits)
    assert PPS.from_nal(pps.to_nal(sps)).tiles == [Tile(0, 0, 8, 6)]


def test_pps_sixteen_tiles_round_trip():
    tiles = [Tile(60 * (k % 4), 34 * (k // 4), 60, 34) for k in range(16)]
    pps = PPS(num_ref_idx_l0_default=4, tiles=tiles)
    assert PPS.from_nal(pps.to_nal()) == pps


def test_picture_header_hand_bytes():
    header = PictureHeader(picture_number=0x1234, pic_parameter_set_id=0, picture_kind=2,
                           reference_barrier_flag=1, capture_time=0x89ABCDEF)
    bits = u(16, 0x1234) + ue(0) + u(2, 2) + u(1, 1) + u(32, 0x89ABCDEF)
    assert header.to_nal() == b"\x69" + rbsp(bits)
    assert PictureHeader.from_nal(header.to_nal()) == header


def test_picture_header_round_trip():
    for kind, barrier in ((0, 0), (1, 1), (2, 1), (0, 1)):
        header = PictureHeader(65535, 7, kind, barrier, 90000)
        assert PictureHeader.from_nal(header.to_nal()) == header


def slice_header_bits(header):
    bits = ue(header.first_mb_in_slice) + ue(header.slice_type) + ue(header.pic_parameter_set_id)
    bits += u(16, header.picture_number)
    if header.slice_type == 0:
        bits += u(1, header.num_ref_idx_override)
        if header.num_ref_idx_override:
            bits += ue(header.num_ref_idx_l0_active - 1)
    bits += se(header.slice_qp_delta)
    return bits + "1" * (-len(bits) % 8)


@pytest.mark.parametrize("header", [
    SliceHeader(first_mb_in_slice=0, slice_type=2, picture_number=0, slice_qp_delta=0),
    SliceHeader(first_mb_in_slice=120, slice_type=0, picture_number=513, slice_qp_delta=-4),
    SliceHeader(first_mb_in_slice=60 * 33, slice_type=0, picture_number=65535,
                slice_qp_delta=6, pic_parameter_set_id=2, num_ref_idx_override=1,
                num_ref_idx_l0_active=3),
    SliceHeader(first_mb_in_slice=7, slice_type=0, picture_number=9, slice_qp_delta=25,
                num_ref_idx_override=1, num_ref_idx_l0_active=1),
])
def test_slice_header_hand_bits(header):
    assert written(header.write) == slice_header_bits(header)
    reader = BitReader(to_bytes(slice_header_bits(header)))
    assert SliceHeader.parse(reader) == header
    assert reader.byte_aligned()


def test_slice_header_qp_and_references():
    pps = PPS(pic_init_qp=30, num_ref_idx_l0_default=3)
    header = SliceHeader(0, 0, 0, slice_qp_delta=-2)
    assert header.slice_qp(pps) == 28
    assert header.num_ref_idx(pps) == 3
    header.num_ref_idx_override, header.num_ref_idx_l0_active = 1, 2
    assert header.num_ref_idx(pps) == 2
    assert SliceHeader(0, 2, 0).num_ref_idx(pps) == 1


def test_slice_header_alignment_bit_must_be_one():
    bits = ue(0) + ue(2) + ue(0) + u(16, 0) + se(0)
    with pytest.raises(DecodeError):
        SliceHeader.parse(BitReader(to_bytes(bits + "0" * (-len(bits) % 8))))

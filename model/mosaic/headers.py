"""Parameter sets, picture and slice headers, NAL wrapping and the slice CRC."""

import struct
import zlib
from collections import namedtuple
from dataclasses import dataclass, field

from .bits import BitReader, BitWriter, DecodeError

NAL_SLICE = 1
NAL_IDR_SLICE = 5
NAL_SPS = 7
NAL_PPS = 8
NAL_PICTURE_HEADER = 9
NAL_TYPES = (NAL_SLICE, NAL_IDR_SLICE, NAL_SPS, NAL_PPS, NAL_PICTURE_HEADER)
NAL_REF_IDC = 3

SLICE_TYPE_P = 0
SLICE_TYPE_I = 2

PICTURE_P = 0
PICTURE_INTRA = 1
PICTURE_IDR = 2

PROFILE_IDC = 77

Tile = namedtuple("Tile", "x y width height")


def crc32_ieee(data):
    return zlib.crc32(data) & 0xFFFFFFFF


def nal_wrap(nal_type, payload):
    return bytes([(NAL_REF_IDC << 5) | nal_type]) + bytes(payload)


def nal_type(nal):
    if not nal:
        raise DecodeError("empty NAL unit")
    header = nal[0]
    if header & 0x80 or (header >> 5) != NAL_REF_IDC or (header & 31) not in NAL_TYPES:
        raise DecodeError(f"bad NAL header byte 0x{header:02x}")
    return header & 31


def append_crc(nal):
    return bytes(nal) + struct.pack("<I", crc32_ieee(nal))


def check_crc(nal):
    if len(nal) < 6:
        raise DecodeError("slice NAL unit too short")
    if struct.unpack("<I", nal[-4:])[0] != crc32_ieee(nal[:-4]):
        raise DecodeError("slice CRC-32 mismatch")


def _header_payload(write):
    writer = BitWriter()
    write(writer)
    writer.trailing_bits()
    return writer.bytes()


def _reader_for(nal, expected_type):
    if nal_type(nal) != expected_type:
        raise DecodeError(f"expected NAL type {expected_type}, got {nal_type(nal)}")
    return BitReader(nal, 1)


@dataclass
class SPS:
    width_in_mbs: int
    height_in_mbs: int
    seq_parameter_set_id: int = 0
    crop_bottom: int = 0
    max_num_ref_frames: int = 4
    picture_period_ticks: int = 3000
    profile_idc: int = PROFILE_IDC

    def write(self, writer):
        writer.u(8, self.profile_idc)
        writer.ue(self.seq_parameter_set_id)
        writer.ue(self.width_in_mbs - 1)
        writer.ue(self.height_in_mbs - 1)
        writer.ue(self.crop_bottom)
        writer.ue(self.max_num_ref_frames)
        writer.u(32, self.picture_period_ticks)

    @classmethod
    def parse(cls, reader):
        profile = reader.u(8)
        if profile != PROFILE_IDC:
            raise DecodeError(f"profile_idc {profile}")
        sps_id = reader.ue(31)
        width = reader.ue(254) + 1
        height = reader.ue(254) + 1
        crop = reader.ue(31)
        refs = reader.ue(4)
        if refs < 1:
            raise DecodeError("max_num_ref_frames is 0")
        period = reader.u(32)
        return cls(width, height, sps_id, crop, refs, period, profile)

    def to_nal(self):
        return nal_wrap(NAL_SPS, _header_payload(self.write))

    @classmethod
    def from_nal(cls, nal):
        reader = _reader_for(nal, NAL_SPS)
        sps = cls.parse(reader)
        reader.trailing_bits()
        return sps


@dataclass
class PPS:
    pic_parameter_set_id: int = 0
    seq_parameter_set_id: int = 0
    pic_init_qp: int = 26
    num_ref_idx_l0_default: int = 1
    tiles: list = field(default_factory=list)

    def tile_list(self, sps=None):
        """Tiles as written; an empty list means one tile over the picture."""
        if self.tiles:
            return [Tile(*t) for t in self.tiles]
        if sps is None:
            raise ValueError("a PPS without tiles needs the SPS for its single tile")
        return [Tile(0, 0, sps.width_in_mbs, sps.height_in_mbs)]

    def write(self, writer, sps=None):
        writer.ue(self.pic_parameter_set_id)
        writer.ue(self.seq_parameter_set_id)
        writer.se(self.pic_init_qp - 26)
        writer.ue(self.num_ref_idx_l0_default - 1)
        tiles = self.tile_list(sps)
        if not 1 <= len(tiles) <= 16:
            raise ValueError("a PPS holds 1..16 tiles")
        writer.ue(len(tiles) - 1)
        for tile in tiles:
            writer.ue(tile.x)
            writer.ue(tile.y)
            writer.ue(tile.width - 1)
            writer.ue(tile.height - 1)

    @classmethod
    def parse(cls, reader):
        pps_id = reader.ue(31)
        sps_id = reader.ue(31)
        qp = 26 + reader.se(-26, 25)
        refs = reader.ue(3) + 1
        count = reader.ue(15) + 1
        tiles = []
        for _ in range(count):
            x = reader.ue(254)
            y = reader.ue(254)
            width = reader.ue(254) + 1
            height = reader.ue(254) + 1
            tiles.append(Tile(x, y, width, height))
        return cls(pps_id, sps_id, qp, refs, tiles)

    def to_nal(self, sps=None):
        return nal_wrap(NAL_PPS, _header_payload(lambda w: self.write(w, sps)))

    @classmethod
    def from_nal(cls, nal):
        reader = _reader_for(nal, NAL_PPS)
        pps = cls.parse(reader)
        reader.trailing_bits()
        return pps


@dataclass
class PictureHeader:
    picture_number: int
    pic_parameter_set_id: int = 0
    picture_kind: int = PICTURE_P
    reference_barrier_flag: int = 0
    capture_time: int = 0

    def write(self, writer):
        writer.u(16, self.picture_number & 0xFFFF)
        writer.ue(self.pic_parameter_set_id)
        writer.u(2, self.picture_kind)
        writer.u(1, self.reference_barrier_flag)
        writer.u(32, self.capture_time & 0xFFFFFFFF)

    @classmethod
    def parse(cls, reader):
        number = reader.u(16)
        pps_id = reader.ue(31)
        kind = reader.u(2)
        if kind == 3:
            raise DecodeError("reserved picture_kind 3")
        barrier = reader.u(1)
        if kind != PICTURE_P and not barrier:
            raise DecodeError("intra picture without reference_barrier_flag")
        capture = reader.u(32)
        return cls(number, pps_id, kind, barrier, capture)

    def to_nal(self):
        return nal_wrap(NAL_PICTURE_HEADER, _header_payload(self.write))

    @classmethod
    def from_nal(cls, nal):
        reader = _reader_for(nal, NAL_PICTURE_HEADER)
        header = cls.parse(reader)
        reader.trailing_bits()
        return header


@dataclass
class SliceHeader:
    first_mb_in_slice: int
    slice_type: int
    picture_number: int
    slice_qp_delta: int = 0
    pic_parameter_set_id: int = 0
    num_ref_idx_override: int = 0
    num_ref_idx_l0_active: int = 1

    @property
    def is_intra(self):
        return self.slice_type == SLICE_TYPE_I

    def slice_qp(self, pps):
        return pps.pic_init_qp + self.slice_qp_delta

    def num_ref_idx(self, pps):
        if self.is_intra:
            return 1
        if self.num_ref_idx_override:
            return self.num_ref_idx_l0_active
        return pps.num_ref_idx_l0_default

    def write(self, writer):
        writer.ue(self.first_mb_in_slice)
        writer.ue(self.slice_type)
        writer.ue(self.pic_parameter_set_id)
        writer.u(16, self.picture_number & 0xFFFF)
        if self.slice_type == SLICE_TYPE_P:
            writer.u(1, self.num_ref_idx_override)
            if self.num_ref_idx_override:
                writer.ue(self.num_ref_idx_l0_active - 1)
        writer.se(self.slice_qp_delta)
        writer.align(1)

    @classmethod
    def parse(cls, reader):
        first_mb = reader.ue(255 * 255)
        slice_type = reader.ue(9)
        if slice_type not in (SLICE_TYPE_P, SLICE_TYPE_I):
            raise DecodeError(f"slice_type {slice_type} not supported")
        pps_id = reader.ue(31)
        number = reader.u(16)
        override = 0
        active = 1
        if slice_type == SLICE_TYPE_P:
            override = reader.u(1)
            if override:
                active = reader.ue(3) + 1
        delta = reader.se(-51, 51)
        while not reader.byte_aligned():
            if reader.bit() != 1:
                raise DecodeError("cabac_alignment_one_bit is 0")
        return cls(first_mb, slice_type, number, delta, pps_id, override, active)

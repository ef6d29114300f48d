import json
import os
import struct

import pytest

from conftest import CASES
from mosaic import mosaicdec
from mosaic.cases import port_b_frames
from mosaic.gateway import OutputNal
from mosaic.transport import (Endpoint, FragmentHeader, TransportError, build_frame,
                              fragment_nal, ip_checksum, parse_frame)
from reference import crc32_bitwise

SOURCE = Endpoint(0x020000001003, 0x0A000067, 7003)
PORT_A = Endpoint(0x02000000000A, 0x0A00000A, 5004)

HAND_HEADER = FragmentHeader(stream=0x12, sequence=0x3456, picture=0x789A, nal_type=5,
                             row=0x0102, payload_length=1400, nal_length=0x12345,
                             offset=0x1400, last=True, length_valid=True)
HAND_BYTES = bytes.fromhex("1c12" "3456" "789a" "05" "00" "0102" "0578" "00012345" "00001400")


def test_fragment_header_pack():
    assert HAND_HEADER.pack() == HAND_BYTES
    middle = FragmentHeader(stream=0x40, sequence=1, picture=2, nal_type=1, row=135,
                            payload_length=1, nal_length=0, offset=2800, last=False,
                            length_valid=False)
    assert middle.pack() == bytes.fromhex("1040" "0001" "0002" "01" "00" "0087" "0001"
                                          "00000000" "00000af0")
    source_middle = FragmentHeader(stream=0x13, sequence=0xFFFF, picture=0, nal_type=7, row=0,
                                   payload_length=1400, nal_length=3000, offset=1400,
                                   last=False, length_valid=True)
    assert source_middle.pack() == bytes.fromhex("1413" "ffff" "0000" "07" "00" "0000" "0578"
                                                 "00000bb8" "00000578")


def test_fragment_header_parse():
    assert FragmentHeader.parse(HAND_BYTES) == HAND_HEADER
    flags_only = bytes([0x14]) + HAND_BYTES[1:]
    parsed = FragmentHeader.parse(flags_only)
    assert (parsed.version, parsed.last, parsed.length_valid) == (1, False, True)
    with pytest.raises(TransportError):
        FragmentHeader.parse(HAND_BYTES[:19])


def test_source_fragments_carry_the_length_everywhere():
    nal = bytes(range(256)) * 11 + b"\x01\x02"
    pieces = fragment_nal(nal, stream=0x13, picture=9, nal_type=1, row=4, sequence=65534)
    assert [len(p) for _, p in pieces] == [1400, 1400, 18]
    assert [h.offset for h, _ in pieces] == [0, 1400, 2800]
    assert [h.sequence for h, _ in pieces] == [65534, 65535, 0]
    assert all(h.length_valid and h.nal_length == len(nal) for h, _ in pieces)
    assert [h.last for h, _ in pieces] == [False, False, True]
    assert b"".join(p for _, p in pieces) == nal


def test_gateway_fragments_carry_the_length_in_the_last_only():
    nal = bytes(3000)
    pieces = fragment_nal(nal, stream=0x40, picture=1, nal_type=1, row=7, sequence=10,
                          length_in_every=False)
    assert [(h.length_valid, h.nal_length, h.last) for h, _ in pieces] == [
        (False, 0, False), (False, 0, False), (True, 3000, True)]
    small = fragment_nal(bytes(40), 0x40, 1, 9, 0, 0, length_in_every=False)
    assert [(h.length_valid, h.nal_length, h.last) for h, _ in small] == [(True, 40, True)]


# Ethernet, IPv4 and UDP

def test_ipv4_checksum_known_header():
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert ip_checksum(header) == 0xB861
    assert ip_checksum(header[:10] + b"\xb8\x61" + header[12:]) == 0


def test_frame_layout_and_fcs():
    payload = HAND_BYTES + b"\xaa" * 30
    frame = build_frame(SOURCE, PORT_A, payload)
    assert frame[0:6] == PORT_A.mac.to_bytes(6, "big")
    assert frame[6:12] == SOURCE.mac.to_bytes(6, "big")
    assert frame[12:14] == b"\x08\x00"

    ip = frame[14:34]
    version_ihl, _, total, ident, flags, ttl, protocol, _, src, dst = struct.unpack(
        ">BBHHHBBHII", ip)
    assert (version_ihl, flags, ttl, protocol) == (0x45, 0x4000, 64, 17)
    assert (src, dst, ident) == (SOURCE.ip, PORT_A.ip, 0)
    assert total == 20 + 8 + len(payload)
    assert ip_checksum(ip) == 0

    sport, dport, length, checksum = struct.unpack(">HHHH", frame[34:42])
    assert (sport, dport, length, checksum) == (SOURCE.port, PORT_A.port, 8 + len(payload), 0)
    assert frame[42:-4] == payload

    assert frame[-4:] == struct.pack("<I", crc32_bitwise(frame[:-4]))
    assert crc32_bitwise(frame) == 0x2144DF1C


def test_largest_frame_size():
    # Ethernet 14, IPv4 20, UDP 8, fragment header 20, payload 1400 and FCS 4 bytes
    header = FragmentHeader(1, 0, 0, 1, 0, 1400, 1400, 0, True, True)
    frame = build_frame(SOURCE, PORT_A, header.pack() + bytes(1400))
    assert len(frame) == 1466


def test_parse_frame_accepts_and_drops():
    header = FragmentHeader(0x13, 5, 2, 1, 3, 10, 10, 0, True, True)
    good = build_frame(SOURCE, PORT_A, header.pack() + bytes(10))
    parsed = parse_frame(good, PORT_A.mac, PORT_A.ip, PORT_A.port)
    assert parsed.header == header and parsed.payload == bytes(10)

    broadcast = build_frame(SOURCE, Endpoint(b"\xff" * 6, PORT_A.ip, PORT_A.port),
                            header.pack() + bytes(10))
    parse_frame(broadcast, PORT_A.mac, PORT_A.ip, PORT_A.port)

    def refit(frame):
        return frame[:-4] + struct.pack("<I", crc32_bitwise(frame[:-4]))

    def patched(offset, value):
        frame = bytearray(good)
        frame[offset:offset + len(value)] = value
        return refit(bytes(frame))

    ip = bytearray(good[14:34])
    ip[6:8] = b"\x20\x00"
    ip[10:12] = b"\x00\x00"
    ip[10:12] = struct.pack(">H", ip_checksum(bytes(ip)))
    drops = {
        "fcs": good[:-1] + bytes([good[-1] ^ 1]),
        "mac": patched(0, b"\x02\x00\x00\x00\x00\x0b"),
        "checksum": patched(24, b"\x00\x00"),
        "fragment": patched(14, bytes(ip)),
        "ip": build_frame(SOURCE, Endpoint(PORT_A.mac, PORT_A.ip + 1, PORT_A.port),
                          header.pack() + bytes(10)),
        "port": build_frame(SOURCE, Endpoint(PORT_A.mac, PORT_A.ip, 5005),
                            header.pack() + bytes(10)),
        "udp length": patched(38, struct.pack(">H", 8 + 29)),
        "payload length": build_frame(SOURCE, PORT_A, FragmentHeader(
            0x13, 5, 2, 1, 3, 11, 11, 0, True, True).pack() + bytes(10)),
        "short": refit(good[:30] + good[-4:]),
    }
    accepted = []
    for name, frame in drops.items():
        try:
            parse_frame(frame, PORT_A.mac, PORT_A.ip, PORT_A.port)
            accepted.append(name)
        except TransportError:
            pass
    assert accepted == []


# Port B output of a committed case

def case_output(name):
    folder = os.path.join(CASES, name)
    with open(os.path.join(folder, "case.json")) as handle:
        case = json.load(handle)
    nals = [OutputNal(m, picture, kind, row, data)
            for m, picture, kind, row, data in mosaicdec.read_nals(
                os.path.join(folder, "expected.txt"))]
    return case, nals


@pytest.mark.parametrize("name", ["two_mosaics", "grid4x4"])
def test_port_b_fragments(name):
    case, nals = case_output(name)
    layout = mosaicdec.layout_for(case, case["first_picture"])
    frames = port_b_frames(nals, layout)
    wall = int(case["network"]["wall"]["mac"], 16), int(case["network"]["wall"]["ip"], 16)
    ports = (case["network"]["wall"]["port"], case["network"]["wall_port_1"])

    sequence = {}
    position = 0
    for nal in nals:
        data = b""
        fragments = []
        while len(data) < len(nal.data):
            frame = parse_frame(frames[position], wall[0], wall[1])
            position += 1
            header = frame.header
            fragments.append(header)
            assert header.offset == len(data)
            assert header.payload_length <= 1400
            assert header.stream == layout.mosaics[nal.mosaic].stream
            assert frame.destination_port == ports[nal.mosaic]
            assert header.sequence == sequence.get(nal.mosaic, 0)
            sequence[nal.mosaic] = header.sequence + 1
            assert (header.picture, header.nal_type, header.row) == (
                nal.picture, nal.nal_type, nal.row)
            data += frame.payload
        assert data == nal.data
        assert [(h.last, h.length_valid) for h in fragments] == [
            (False, False)] * (len(fragments) - 1) + [(True, True)]
        assert [h.nal_length for h in fragments[:-1]] == [0] * (len(fragments) - 1)
        assert fragments[-1].nal_length == len(nal.data)
    assert position == len(frames)

    problems = []
    received = mosaicdec.port_b_nals([(12, f) for f in frames], case, problems)
    assert problems == []
    assert [n[4] for n in received] == [nal.data for nal in nals]


def test_port_b_receiver_flags_order_faults():
    case, nals = case_output("grid4x4")
    layout = mosaicdec.layout_for(case, case["first_picture"])
    frames = port_b_frames(nals, layout)
    slices = [i for i, frame in enumerate(frames) if parse_frame(frame).header.nal_type in (1, 5)
              and not parse_frame(frame).header.last]
    assert slices, "no slice of two fragments in the case"
    first = slices[0]
    swapped = frames[:first] + [frames[first + 1], frames[first]] + frames[first + 2:]
    problems = []
    mosaicdec.port_b_nals([(12, f) for f in swapped], case, problems)
    assert problems

    header_first = [i for i, frame in enumerate(frames)
                    if parse_frame(frame).header.nal_type == 9][1]
    moved = frames[:header_first] + frames[header_first + 1:header_first + 2] + [
        frames[header_first]] + frames[header_first + 2:]
    problems = []
    mosaicdec.port_b_nals([(12, f) for f in moved], case, problems)
    assert any("before its picture header" in p for p in problems)


def test_source_frames_of_a_clean_case():
    folder = os.path.join(CASES, "two_mosaics")
    open_nals = {}
    for _, data in mosaicdec.read_frames(os.path.join(folder, "frames.txt")):
        frame = parse_frame(data)
        header = frame.header
        assert header.length_valid and header.nal_length > 0
        assert header.offset + header.payload_length <= header.nal_length
        expected = open_nals.get(header.stream, 0)
        assert header.offset == expected, "fragments out of offset order"
        done = header.offset + header.payload_length == header.nal_length
        assert header.last == done
        open_nals[header.stream] = 0 if done else header.offset + header.payload_length

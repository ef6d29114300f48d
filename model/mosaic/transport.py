"""Fragment headers and Ethernet/IPv4/UDP frames of ports A and B."""

import struct
import zlib
from dataclasses import dataclass

VERSION = 1
HEADER_BYTES = 20
MAX_PAYLOAD = 1400
ETHERTYPE_IPV4 = 0x0800
MIN_FRAME = 64
MAX_FRAME = 1522
BROADCAST = b"\xff" * 6


class TransportError(Exception):
    """A frame or fragment that the receiver drops."""


@dataclass
class FragmentHeader:
    stream: int
    sequence: int
    picture: int
    nal_type: int
    row: int
    payload_length: int
    nal_length: int
    offset: int
    last: bool = False
    length_valid: bool = True
    version: int = VERSION

    def pack(self):
        flags = (self.version << 4) | (int(self.last) << 3) | (int(self.length_valid) << 2)
        return struct.pack(">BBHHBBHHII", flags, self.stream, self.sequence & 0xFFFF,
                           self.picture & 0xFFFF, self.nal_type, 0, self.row,
                           self.payload_length, self.nal_length, self.offset)

    @classmethod
    def parse(cls, data):
        if len(data) < HEADER_BYTES:
            raise TransportError("fragment header truncated")
        (flags, stream, sequence, picture, nal_type, _reserved, row, payload_length,
         nal_length, offset) = struct.unpack(">BBHHBBHHII", data[:HEADER_BYTES])
        return cls(stream=stream, sequence=sequence, picture=picture, nal_type=nal_type,
                   row=row, payload_length=payload_length, nal_length=nal_length,
                   offset=offset, last=bool(flags & 8), length_valid=bool(flags & 4),
                   version=flags >> 4)


def fragment_nal(nal, stream, picture, nal_type, row, sequence, length_in_every=True,
                 max_payload=MAX_PAYLOAD):
    """Split one NAL unit into (header, payload) pairs in offset order.

    Sources set length_valid everywhere. The gateway output sets it only in the
    last fragment and sends nal_length 0 before it.
    """
    fragments = []
    offset = 0
    while offset < len(nal):
        payload = nal[offset:offset + max_payload]
        last = offset + len(payload) == len(nal)
        valid = length_in_every or last
        header = FragmentHeader(stream=stream, sequence=sequence & 0xFFFF, picture=picture,
                                nal_type=nal_type, row=row, payload_length=len(payload),
                                nal_length=len(nal) if valid else 0, offset=offset,
                                last=last, length_valid=valid)
        fragments.append((header, bytes(payload)))
        sequence += 1
        offset += len(payload)
    return fragments


# IPv4 and Ethernet

def ip_checksum(header):
    total = 0
    for index in range(0, len(header), 2):
        total += (header[index] << 8) | header[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def fcs(data):
    return struct.pack("<I", zlib.crc32(data) & 0xFFFFFFFF)


@dataclass
class Endpoint:
    mac: bytes
    ip: int
    port: int


def mac_bytes(value):
    if isinstance(value, (bytes, bytearray)):
        return bytes(value)
    return int(value).to_bytes(6, "big")


def build_frame(source, destination, payload, identification=0):
    """Ethernet II frame with IPv4 and UDP around `payload`, FCS appended."""
    udp_length = 8 + len(payload)
    total_length = 20 + udp_length
    ip_header = bytearray(struct.pack(">BBHHHBBHII", 0x45, 0, total_length,
                                      identification & 0xFFFF, 0x4000, 64, 17, 0,
                                      source.ip, destination.ip))
    struct.pack_into(">H", ip_header, 10, ip_checksum(ip_header))
    udp_header = struct.pack(">HHHH", source.port, destination.port, udp_length, 0)
    frame = (mac_bytes(destination.mac) + mac_bytes(source.mac)
             + struct.pack(">H", ETHERTYPE_IPV4) + bytes(ip_header) + udp_header + payload)
    return frame + fcs(frame)


def build_fragment_frame(source, destination, header, payload, identification=0):
    return build_frame(source, destination, header.pack() + payload, identification)


@dataclass
class Frame:
    destination_mac: bytes
    source_mac: bytes
    source_ip: int
    destination_ip: int
    source_port: int
    destination_port: int
    header: FragmentHeader
    payload: bytes


def parse_frame(frame, mac=None, ip=None, port=None):
    """Check a frame as port A does and return a Frame.

    Raises TransportError naming the drop reason. The reason strings starting
    with "mac:" are the MAC's drops (size, FCS), the others the parser's.
    """
    if len(frame) < MIN_FRAME or len(frame) > MAX_FRAME:
        raise TransportError("mac: frame length")
    if fcs(frame[:-4]) != frame[-4:]:
        raise TransportError("mac: fcs")
    destination_mac = frame[0:6]
    if mac is not None and destination_mac not in (mac_bytes(mac), BROADCAST):
        raise TransportError("filter: destination mac")
    if struct.unpack(">H", frame[12:14])[0] != ETHERTYPE_IPV4:
        raise TransportError("filter: ethertype")
    ip_header = frame[14:34]
    (version_ihl, _tos, total_length, _ident, flags_fragment, _ttl, protocol, _checksum,
     source_ip, destination_ip) = struct.unpack(">BBHHHBBHII", ip_header)
    if version_ihl != 0x45 or protocol != 17:
        raise TransportError("filter: ipv4 header")
    if ip_checksum(ip_header) != 0:
        raise TransportError("filter: ipv4 checksum")
    if flags_fragment & 0x3FFF:
        raise TransportError("filter: ipv4 fragment")
    if ip is not None and destination_ip != ip:
        raise TransportError("filter: destination ip")
    if 14 + total_length > len(frame) - 4:
        raise TransportError("filter: ipv4 length")
    source_port, destination_port, udp_length, _udp_checksum = struct.unpack(
        ">HHHH", frame[34:42])
    if port is not None and destination_port != port:
        raise TransportError("filter: udp port")
    if udp_length != total_length - 20:
        raise TransportError("filter: udp length")
    body = frame[42:14 + total_length]
    header = FragmentHeader.parse(body)
    payload = body[HEADER_BYTES:]
    if header.payload_length != len(payload):
        raise TransportError("filter: payload length")
    return Frame(destination_mac, frame[6:12], source_ip, destination_ip, source_port,
                 destination_port, header, bytes(payload))


class Reassembler:
    """Collects the gateway's output fragments of one mosaic into NAL units.

    Fragments of one NAL unit must arrive in offset order. Different NAL units
    may interleave, so they are keyed by (picture, nal_type, row).
    """

    def __init__(self):
        self.open = {}
        self.done = []
        self.expected_sequence = None
        self.problems = []

    def add(self, header, payload):
        if self.expected_sequence is not None and header.sequence != self.expected_sequence:
            self.problems.append(f"sequence {header.sequence}, expected "
                                 f"{self.expected_sequence}")
        self.expected_sequence = (header.sequence + 1) & 0xFFFF
        key = (header.picture, header.nal_type, header.row)
        data = self.open.setdefault(key, bytearray())
        if header.offset != len(data):
            self.problems.append(f"{key}: offset {header.offset}, expected {len(data)}")
        if header.length_valid != header.last:
            self.problems.append(f"{key}: length_valid {int(header.length_valid)} in a "
                                 f"fragment with last {int(header.last)}")
        if not header.last and header.nal_length != 0:
            self.problems.append(f"{key}: nal_length {header.nal_length} before the last "
                                 f"fragment")
        data += payload
        if header.last:
            if header.nal_length != len(data):
                self.problems.append(f"{key}: nal_length {header.nal_length}, "
                                     f"received {len(data)}")
            self.done.append((key, bytes(data)))
            del self.open[key]

#!/usr/bin/env python3
"""Check port B frames captured by the top-level testbench against a model case.

usage: check_top_output.py CASE_DIR CAPTURE [--last-picture N] [--resets LOG]
                           [--times FILE] [--latency]
       check_top_output.py --plusargs CASE_DIR [--last-picture N] [--reset]
       check_top_output.py --self-test
"""

import argparse
import copy
import json
import os
import struct
import sys
import tempfile
import zlib

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(root, "model"))

from mosaic import mosaicdec  # noqa: E402
from mosaic.bits import DecodeError  # noqa: E402
from mosaic.cabac import SLICE_I, SLICE_P, Decoder  # noqa: E402
from mosaic.cases import port_b_frames  # noqa: E402
from mosaic.gateway import OutputNal  # noqa: E402
from mosaic.grid import Grid  # noqa: E402
from mosaic.headers import (NAL_IDR_SLICE, NAL_PICTURE_HEADER, NAL_PPS, NAL_SLICE,  # noqa: E402
                            NAL_SPS, PICTURE_IDR, PPS, SLICE_TYPE_I, SPS, PictureHeader,
                            check_crc)
from mosaic.slicecodec import decode_slice, parse_slice_header  # noqa: E402
from mosaic.syntax import SliceState, decode_macroblock  # noqa: E402

HEADER_TYPES = (NAL_SPS, NAL_PPS, NAL_PICTURE_HEADER)
SLICE_TYPES = (NAL_SLICE, NAL_IDR_SLICE)
TYPE_NAMES = {NAL_SLICE: "slice", NAL_IDR_SLICE: "IDR slice", NAL_SPS: "SPS", NAL_PPS: "PPS",
              NAL_PICTURE_HEADER: "picture header"}
MAX_PAYLOAD = 1400
SHOWN = 40

# Fixed start-up before port A: PLL lock, SDRAM power-up and the register
# program with its read-back, with room to spare.
SETUP_US = 1500


class Fatal(Exception):
    """Input that cannot be read or found."""


class Tally:
    def __init__(self, quiet=False):
        self.passed = 0
        self.failed = 0
        self.quiet = quiet
        self.notes = []
        self.equal = 0
        self.compared = 0
        self.tiles = 0

    def check(self, ok, message):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            if not self.quiet and self.failed <= SHOWN:
                print(f"FAIL: {message}")
            elif not self.quiet and self.failed == SHOWN + 1:
                print("FAIL: ... further failures not shown")
        return ok

    def note(self, message):
        self.notes.append(message)
        if not self.quiet:
            print(message)


# Case files

def load_case(case_dir):
    path = os.path.join(case_dir, "case.json")
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise Fatal(f"cannot read {path}: {error}")


def read_table(path, fields):
    rows = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                parts = text.split()
                if fields is not None and len(parts) != fields:
                    raise Fatal(f"{path}:{number}: {len(parts)} fields, expected {fields}")
                rows.append((number, parts))
    except OSError as error:
        raise Fatal(f"cannot read {path}: {error}")
    return rows


def read_frames(path, capture=False):
    """Frames as (gap, bytes). In a port B capture a frame that a reset cut
    before its first byte is a line with the gap alone."""
    frames = []
    for number, parts in read_table(path, None if capture else 2):
        if len(parts) != 2 and not (capture and len(parts) == 1):
            raise Fatal(f"{path}:{number}: {len(parts)} fields, expected 2")
        gap, data = parts[0], parts[1] if len(parts) == 2 else ""
        try:
            frames.append((int(gap), bytes.fromhex(data)))
        except ValueError:
            raise Fatal(f"{path}:{number}: not a gap and a hex frame")
    return frames


def read_expected(case_dir):
    path = os.path.join(case_dir, "expected.txt")
    nals = []
    for number, parts in read_table(path, 5):
        try:
            mosaic, picture, kind, row = (int(p) for p in parts[:4])
            nals.append((mosaic, picture, kind, row, bytes.fromhex(parts[4])))
        except ValueError:
            raise Fatal(f"{path}:{number}: not a NAL unit line")
    return nals


def picture_range(case, last_picture=None):
    first, last = case.get("first_picture"), case.get("last_picture")
    if first is None or last is None:
        raise Fatal("case.json has no picture range")
    if last_picture is not None:
        if not first <= last_picture <= last:
            raise Fatal(f"--last-picture {last_picture} outside the case's {first}..{last}")
        last = last_picture
    return first, last


def in_range(picture, first, last):
    return (picture - first) & 0xFFFF <= last - first


def frame_end_times(frames):
    """End of each port A frame in ns from the start of port A."""
    time = 0
    ends = []
    for gap, data in frames:
        time += (gap + 8 + len(data)) * 8
        ends.append(time)
    return ends


def port_a_picture(data):
    """Picture number of a port A frame, or None when it is not a fragment."""
    if len(data) < 14 + 20 + 8 + 20 + 4:
        return None
    return struct.unpack(">H", data[46:48])[0]


def plusargs(case_dir, last_picture, reset_picture):
    case = load_case(case_dir)
    first, last = picture_range(case, last_picture)
    expected = [n for n in read_expected(case_dir) if in_range(n[1], first, last)]
    of_last = sum(1 for n in expected if n[1] == last)
    if not expected or not of_last:
        raise Fatal(f"{case_dir}: no expected NAL units in pictures {first}..{last}")
    frames = read_frames(os.path.join(case_dir, "frames.txt"))
    ends = frame_end_times(frames)
    port_a_end = 0
    for (_, data), end in zip(frames, ends):
        picture = port_a_picture(data)
        if picture is None or (picture - first) & 0xFFFF <= last - first:
            port_a_end = end
    # The register program may read registers after the last frame.
    for _, parts in read_table(os.path.join(case_dir, "registers.txt"), None):
        if parts[0] == "wait_ns":
            port_a_end = max(port_a_end, int(parts[1]))
    period_us = case["picture_period_cycles"] / 90.0
    timeout = SETUP_US + port_a_end / 1000.0 + 2 * period_us
    text = (f"+case={os.path.abspath(case_dir)} +last_nals={of_last} +first={first} "
            f"+last={last} +timeout_us={timeout:.0f}")
    if case.get("resets"):
        # The register program resets a domain; what an aborted picture sends
        # is free, so the run waits for the last picture only.
        return text + " +nals=0 +reset_log=resets.txt"
    if reset_picture is None:
        return text + f" +nals={len(expected)}"

    # The reset starts after the middle frame of the picture, in mid-traffic.
    frames_of = [i for i, (_, data) in enumerate(frames) if port_a_picture(data) == reset_picture]
    if not frames_of:
        raise Fatal(f"{case_dir}: port A sends no frame of picture {reset_picture}")
    return text + f" +nals=0 +reset_frame={frames_of[len(frames_of) // 2]}"


# Port B frames

def endpoints(case):
    network = case["network"]
    return {
        "source": (bytes.fromhex(network["port_b"]["mac"]), int(network["port_b"]["ip"], 16),
                   network["port_b"]["port"]),
        "wall": (bytes.fromhex(network["wall"]["mac"]), int(network["wall"]["ip"], 16)),
        "ports": (network["wall"]["port"], network["wall_port_1"]),
    }


def ip_checksum(header):
    total = 0
    for index in range(0, len(header), 2):
        total += (header[index] << 8) | header[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def parse_port_b(data, net, streams):
    """One port B frame as (mosaic, header fields, payload); raises ValueError naming the fault."""
    if not 64 <= len(data) <= 1522:
        raise ValueError(f"length {len(data)}")
    if struct.pack("<I", zlib.crc32(data[:-4]) & 0xFFFFFFFF) != data[-4:]:
        raise ValueError("bad FCS")
    if data[0:6] != net["wall"][0] or data[6:12] != net["source"][0]:
        raise ValueError(f"MAC addresses {data[0:6].hex()} <- {data[6:12].hex()}")
    if data[12:14] != b"\x08\x00":
        raise ValueError(f"EtherType {data[12:14].hex()}")
    ip = data[14:34]
    (version_ihl, _tos, total_length, identification, flags_fragment, ttl, protocol, _checksum,
     source_ip, destination_ip) = struct.unpack(">BBHHHBBHII", ip)
    if version_ihl != 0x45 or protocol != 17 or ttl != 64:
        raise ValueError("IPv4 version, IHL, TTL or protocol")
    if ip_checksum(ip) != 0:
        raise ValueError("IPv4 header checksum")
    if flags_fragment != 0x4000 or identification != 0:
        raise ValueError(f"IPv4 flags {flags_fragment:04x}, identification {identification}")
    if source_ip != net["source"][1] or destination_ip != net["wall"][1]:
        raise ValueError(f"IPv4 addresses {source_ip:08x} -> {destination_ip:08x}")
    if 14 + total_length + 4 != len(data):
        raise ValueError(f"IPv4 length {total_length} in a {len(data)}-byte frame")
    source_port, destination_port, udp_length, udp_checksum = struct.unpack(">HHHH", data[34:42])
    if udp_length != total_length - 20 or udp_checksum != 0:
        raise ValueError(f"UDP length {udp_length} or checksum {udp_checksum:04x}")
    if source_port != net["source"][2]:
        raise ValueError(f"UDP source port {source_port}")
    body = data[42:-4]
    if len(body) < 21:
        raise ValueError("no fragment header and payload")
    (flags, stream, sequence, picture, nal_type, reserved, row, payload_length, nal_length,
     offset) = struct.unpack(">BBHHBBHHII", body[:20])
    if flags >> 4 != 1 or flags & 3 or reserved:
        raise ValueError(f"fragment flags {flags:02x} or reserved byte {reserved}")
    payload = body[20:]
    if payload_length != len(payload) or not 1 <= payload_length <= MAX_PAYLOAD:
        raise ValueError(f"payload_length {payload_length} with {len(payload)} bytes")
    mosaic = streams.get(stream)
    if mosaic is None:
        raise ValueError(f"stream {stream}")
    if destination_port != net["ports"][mosaic]:
        raise ValueError(f"mosaic {mosaic} sent to UDP port {destination_port}")
    header = {"last": bool(flags & 8), "length_valid": bool(flags & 4), "sequence": sequence,
              "picture": picture, "nal_type": nal_type, "row": row, "nal_length": nal_length,
              "offset": offset}
    return mosaic, header, payload


def output_streams(case):
    streams = {}
    for entry in case["layouts"]:
        for m, config in enumerate(entry["mosaics"]):
            if config["enable"]:
                streams[config["stream"]] = m
    return streams


class Reassembly:
    """Port B fragments of both mosaics, in capture order, into NAL units."""

    def __init__(self, tally, restarts=0):
        self.tally = tally
        self.open = {}
        self.nals = []
        self.sequence = {}
        self.restarts = {0: restarts, 1: restarts}
        self.complete = set()
        self.headers_seen = {}
        self.fragments = []

    def add(self, index, mosaic, h, payload):
        tally = self.tally
        expected = self.sequence.get(mosaic)
        if expected is not None and h["sequence"] != expected:
            if h["sequence"] == 0 and self.restarts[mosaic] > 0:
                self.restarts[mosaic] -= 1
                tally.note(f"note: mosaic {mosaic} sequence restarts at frame {index}")
            else:
                tally.check(False, f"port B frame {index}: mosaic {mosaic} sequence "
                                   f"{h['sequence']}, expected {expected}")
        self.sequence[mosaic] = (h["sequence"] + 1) & 0xFFFF

        key = (mosaic, h["picture"], h["nal_type"], h["row"])
        self.fragments.append((index, key, h["offset"], h["last"]))
        where = f"port B frame {index}: mosaic {mosaic} picture {h['picture']} " \
                f"{TYPE_NAMES.get(h['nal_type'], h['nal_type'])} row {h['row']}"
        entry = self.open.get(key)
        if entry is None:
            if key in self.complete:
                tally.check(False, f"{where}: NAL unit sent twice")
            entry = self.open[key] = {"data": bytearray(), "frames": [], "ok": True,
                                      "short": False}
            if h["nal_type"] in SLICE_TYPES:
                header_key = (mosaic, h["picture"])
                entry["ok"] &= tally.check(header_key in self.headers_seen,
                                           f"{where}: slice before its picture header")
        ok = True
        if h["offset"] != len(entry["data"]):
            ok = tally.check(False, f"{where}: offset {h['offset']}, expected "
                                    f"{len(entry['data'])}")
        if h["length_valid"] != h["last"]:
            ok = tally.check(False, f"{where}: length_valid {int(h['length_valid'])} with last "
                                    f"{int(h['last'])}")
        if not h["last"] and h["nal_length"] != 0:
            ok = tally.check(False, f"{where}: nal_length {h['nal_length']} before the last "
                                    f"fragment")
        if entry["short"]:
            ok = tally.check(False, f"{where}: fragment after one shorter than {MAX_PAYLOAD} "
                                    f"bytes")
        if len(payload) != MAX_PAYLOAD:
            entry["short"] = True
        entry["data"] += payload
        entry["frames"].append(index)
        entry["ok"] &= ok
        if h["last"]:
            if h["nal_length"] != len(entry["data"]):
                entry["ok"] = tally.check(False, f"{where}: nal_length {h['nal_length']}, "
                                                 f"received {len(entry['data'])}")
            del self.open[key]
            self.complete.add(key)
            self.nals.append((mosaic, h["picture"], h["nal_type"], h["row"],
                              bytes(entry["data"]), index))
            if h["nal_type"] == NAL_PICTURE_HEADER:
                self.headers_seen[(mosaic, h["picture"])] = index
            if entry["ok"]:
                tally.check(True, "fragments of one NAL unit")


def reassemble(frames, case, tally, restarts=0, resets=()):
    net = endpoints(case)
    streams = output_streams(case)
    assembly = Reassembly(tally, restarts)
    # The transmit MAC restarts with clk_sys, so the frame on the wire may be cut.
    cut = {wire_frame(r) for r in resets if r["domain"] == 0} - {None}
    bad = 0
    for index, (_, data) in enumerate(frames):
        try:
            mosaic, header, payload = parse_port_b(data, net, streams)
        except ValueError as error:
            if index in cut:
                carried = ""
                if len(data) > 51:
                    carried = (f" (picture {struct.unpack('>H', data[46:48])[0]} "
                               f"{TYPE_NAMES.get(data[48], data[48])})")
                tally.note(f"note: port B frame {index} cut by the clk_sys reset{carried}: {error}")
            else:
                bad += 1
                tally.check(False, f"port B frame {index}: {error}")
            continue
        assembly.add(index, mosaic, header, payload)
    tally.check(bad == 0 and frames, f"{len(frames) - bad} of {len(frames)} port B frames "
                                     f"well formed")
    return assembly


# Order of header NAL units

def check_order(nals, expected, first, last, tally):
    """Parameter sets before the picture header they belong to, IDR pictures included."""
    wanted = {}
    for m, picture, kind, row, data in expected:
        if kind in (NAL_SPS, NAL_PPS):
            wanted.setdefault((m, picture), set()).add(kind)
    seen = {}
    for m, picture, kind, row, data, index in nals:
        if not in_range(picture, first, last):
            continue
        before = seen.setdefault((m, picture), set())
        before.add(kind)
        if kind != NAL_PICTURE_HEADER:
            continue
        try:
            idr = PictureHeader.from_nal(data).picture_kind == PICTURE_IDR
        except (DecodeError, ValueError) as error:
            tally.check(False, f"mosaic {m} picture {picture}: picture header does not parse: "
                               f"{error}")
            continue
        need = set(wanted.get((m, picture), ()))
        if idr:
            need |= {NAL_SPS, NAL_PPS}
        missing = sorted(TYPE_NAMES[k] for k in need - before)
        tally.check(not missing, f"mosaic {m} picture {picture}: picture header before its "
                                 f"{' and '.join(missing)}")


# Comparison with the model

def compare(nals, expected, first, last, tally, skip=()):
    """Captured NAL units against the model's, keyed by (mosaic, picture, type, row)."""
    got = {}
    for m, picture, kind, row, data, index in nals:
        if in_range(picture, first, last) and (m, picture) not in skip:
            got.setdefault((m, picture, kind, row), []).append((data, index))
    first_failure = None
    by_picture = {}
    in_effect = {}
    for m, picture, kind, row, data in expected:
        units = by_picture.setdefault((m, picture), {})
        if kind in (NAL_SPS, NAL_PPS):
            in_effect[(m, kind)] = data
        for key in (NAL_SPS, NAL_PPS):
            if (m, key) in in_effect:
                units[(key, 0)] = in_effect[(m, key)]
        units[(kind, row)] = data
    for m, picture, kind, row, data in expected:
        if not in_range(picture, first, last) or (m, picture) in skip:
            continue
        where = f"mosaic {m} picture {picture} {TYPE_NAMES.get(kind, kind)} row {row}"
        tally.compared += 1
        found = got.get((m, picture, kind, row))
        if not found:
            tally.check(False, f"{where}: missing")
            continue
        captured, index = found.pop(0)
        if tally.check(captured == data, f"{where}: differs from the model"):
            tally.equal += 1
            continue
        if first_failure is None:
            first_failure = (where, index, diagnose(kind, row, data, captured,
                                                    by_picture[(m, picture)]))
    for (m, picture, kind, row), left in sorted(got.items()):
        for _, index in left:
            tally.check(False, f"mosaic {m} picture {picture} {TYPE_NAMES.get(kind, kind)} "
                               f"row {row}: not expected (frame {index})")
    if first_failure and not tally.quiet:
        where, index, text = first_failure
        print(f"first mismatch: {where} (last fragment in port B frame {index})")
        for line in text:
            print(f"  {line}")


def first_bit(a, b):
    for position, (x, y) in enumerate(zip(a, b)):
        if x != y:
            return position * 8 + (8 - (x ^ y).bit_length())
    return min(len(a), len(b)) * 8


def diagnose(kind, row, expected, captured, picture_units):
    lines = [f"{len(captured)} bytes against {len(expected)}, first different bit "
             f"{first_bit(expected, captured)} (byte {first_bit(expected, captured) // 8})"]
    if kind in HEADER_TYPES:
        parser = {NAL_SPS: SPS, NAL_PPS: PPS, NAL_PICTURE_HEADER: PictureHeader}[kind]
        try:
            want, have = vars(parser.from_nal(expected)), vars(parser.from_nal(captured))
            fields = [f"{k} {have.get(k)} (model {v})" for k, v in want.items()
                      if have.get(k) != v]
            lines.append("header unit: " + (", ".join(fields) or "fields equal, coding differs"))
        except (DecodeError, ValueError, KeyError) as error:
            lines.append(f"header unit: the NAL unit does not parse: {error}")
        return lines
    try:
        check_crc(captured)
    except DecodeError:
        lines.append("lane: slice CRC-32 is wrong (the bytes before it may still be right)")
    try:
        lines.extend(slice_difference(row, expected, captured, picture_units))
    except (DecodeError, ValueError, KeyError, IndexError) as error:
        lines.append(f"no macroblock diagnosis: {error}")
    return lines


def slice_difference(row, expected, captured, units):
    """First macroblock at which a captured slice leaves the model's, decoded in mosaic view."""
    sps = SPS.from_nal(units[(NAL_SPS, 0)]) if (NAL_SPS, 0) in units else None
    pps = PPS.from_nal(units[(NAL_PPS, 0)]) if (NAL_PPS, 0) in units else None
    if sps is None or pps is None:
        raise ValueError("no SPS and PPS before the picture")
    grid = Grid(sps.width_in_mbs, sps.height_in_mbs, pps.tiles)
    slices = {r: data for (k, r), data in units.items() if k in SLICE_TYPES}
    for r in range(row):
        decode_slice(slices[r], grid, sps, pps)
    reference = copy.deepcopy(grid)
    decode_slice(expected, reference, sps, pps)

    want, start = parse_slice_header(expected)
    have, start = parse_slice_header(captured)
    if vars(want) != vars(have):
        fields = [f"{k} {vars(have).get(k)} (model {v})" for k, v in vars(want).items()
                  if vars(have).get(k) != v]
        return ["lane encode: slice header differs: " + ", ".join(fields)]
    qp = have.slice_qp(pps)
    state = SliceState(SLICE_I if have.slice_type == SLICE_TYPE_I else SLICE_P, qp,
                       have.num_ref_idx(pps))
    decoder = Decoder(captured, start, len(captured) - 4)
    decoder.init_contexts(state.slice_class, qp)
    for x in range(grid.width):
        try:
            decode_macroblock(decoder, grid, x, row, state)
            end = decoder.decode_terminate()
            decoder.check()
        except DecodeError as error:
            return [f"lane encode: the slice stops decoding at macroblock ({x}, {row}): {error}"]
        ours, model = grid.macroblock(x, row).canonical(), reference.macroblock(x, row).canonical()
        if ours != model:
            fields = [f"{k} {vars(ours)[k]} (model {v})" for k, v in vars(model).items()
                      if vars(ours)[k] != v]
            return [f"macroblock ({x}, {row}) differs in content: " + "; ".join(fields)[:400]]
        if end != (x == grid.width - 1):
            return [f"lane encode: end_of_slice_flag {end} at macroblock ({x}, {row})"]
    return ["every macroblock decodes to the model's content, so the coding differs "
            "(contexts, bins or padding)"]


# Mosaic decode and per-tile check

def tile_check(case_dir, case, nals, first, last, tally, skip=()):
    sources = mosaicdec.SourceStreams(read_frames(os.path.join(case_dir, "frames.txt")), case)
    case = copy.deepcopy(case)
    by_picture = {}
    for m, picture, kind, row, data, _ in nals:
        by_picture.setdefault((m, picture), []).append((kind, row, data))
    for entry in case["mosaic_pictures"]:
        m, number = entry["mosaic"], entry["picture"]
        if not in_range(number, first, last) or (m, number & 0xFFFF) in skip:
            continue
        problems = []
        try:
            checked = mosaicdec.check_picture(case, entry, by_picture.get((m, number & 0xFFFF), []),
                                              sources, problems)
        except (mosaicdec.CheckError, DecodeError, ValueError, KeyError, StopIteration) as error:
            problems.append(str(error) or type(error).__name__)
            checked = 0
        where = f"mosaic {m} picture {number}: tile check"
        if problems:
            tally.check(False, f"{where}: {len(problems)} problems, first: {problems[0]}")
        elif tally.check(checked > 0, f"{where}: nothing checked"):
            tally.tiles += 1


# Latency against the slowest source

def read_times(path):
    times = []
    for number, parts in read_table(path, 1):
        try:
            times.append(float(parts[0]))
        except ValueError:
            raise Fatal(f"{path}:{number}: not a time in ns")
    return times


def check_latency(case_dir, case, frames, times, first, last, tally):
    """Every mosaic picture's last port B frame within one period of the last port A
    frame of that picture from a source of the mosaic.

    A source that sent picture N-1 and sends nothing of picture N is still awaited
    until the deadline start(N) + P + J, so such a picture may take P + J + L, L
    being the case's largest lane time (source contract, timing)."""
    period = case["picture_period_cycles"] / 0.09
    late_j = case["late_j_cycles"] / 0.09
    lane_time = case["largest_lane_time_us"] * 1000
    if not tally.check(len(times) == len(frames), f"latency: {len(times)} port B times for "
                                                  f"{len(frames)} frames"):
        return

    # last port A frame of each picture, per mosaic
    port_a = read_frames(os.path.join(case_dir, "frames.txt"))
    arrived = {}
    sent = set()
    for (_, data), end in zip(port_a, frame_end_times(port_a)):
        picture = port_a_picture(data)
        if picture is not None:
            sent.add((data[43], picture))
        if picture is None or not in_range(picture, first, last):
            continue
        layout = mosaicdec.layout_for(case, picture)
        for source in layout.sources:
            if source.enable and source.stream == data[43]:
                key = (source.mosaic, picture)
                arrived[key] = max(arrived.get(key, 0), end)

    net = endpoints(case)
    streams = output_streams(case)
    left = {}
    for (_, data), time in zip(frames, times):
        try:
            mosaic, header, _ = parse_port_b(data, net, streams)
        except ValueError:
            continue
        if in_range(header["picture"], first, last):
            key = (mosaic, header["picture"])
            left[key] = max(left.get(key, 0), time)

    worst = None
    for key in sorted(set(arrived) | set(left)):
        m, picture = key
        if key not in arrived or key not in left:
            tally.note(f"note: latency of mosaic {m} picture {picture} not checked, "
                       f"no {'port A' if key not in arrived else 'port B'} frame")
            continue
        delay = left[key] - arrived[key]
        stopped = [s.stream for s in mosaicdec.layout_for(case, picture).sources
                   if s.enable and s.mosaic == m and (s.stream, picture - 1) in sent
                   and (s.stream, picture) not in sent]
        bound = period + late_j + lane_time if stopped else period
        if stopped:
            tally.note(f"note: mosaic {m} picture {picture}: stream {stopped[0]:#x} stops after "
                       f"picture {picture - 1}, so P + J + L is allowed")
        worst = delay if worst is None else max(worst, delay)
        tally.check(delay <= bound, f"mosaic {m} picture {picture}: last port B frame "
                                    f"{delay / 1000:.1f} us after the last port A frame, "
                                    f"more than {bound / 1000:.1f} us")
    tally.check(worst is not None, "latency: no picture with port A and port B frames")
    if worst is not None:
        tally.note(f"note: latency at most {worst / 1000:.1f} us against a period of "
                   f"{period / 1000:.1f} us")


# Pictures around a soft reset

def read_resets(path):
    resets = []
    for number, parts in read_table(path, 6):
        try:
            if parts[0] != "reset":
                raise ValueError
            resets.append({"domain": int(parts[1]), "start": float(parts[2]),
                           "end": float(parts[3]), "frames_start": int(parts[4]),
                           "frames_end": int(parts[5])})
        except ValueError:
            raise Fatal(f"{path}:{number}: not a reset line")
    if not resets:
        raise Fatal(f"{path}: no reset recorded")
    return resets


def source_intra_pictures(case_dir):
    """Per picture number, whether every source sent it as an intra picture."""
    kinds = {}
    for _, data in read_frames(os.path.join(case_dir, "frames.txt")):
        if len(data) < 63 or data[48] != NAL_PICTURE_HEADER:
            continue
        picture = struct.unpack(">H", data[46:48])[0]
        try:
            kind = PictureHeader.from_nal(data[62:-4]).picture_kind
        except (DecodeError, ValueError):
            continue
        kinds.setdefault(picture, set()).add(kind != 0)
    return {picture: all(flags) for picture, flags in kinds.items()}


def first_arrivals(case_dir):
    """Per picture number, the end of its first port A frame in ns."""
    frames = read_frames(os.path.join(case_dir, "frames.txt"))
    arrivals = {}
    for (_, data), end in zip(frames, frame_end_times(frames)):
        picture = port_a_picture(data)
        if picture is not None:
            arrivals.setdefault(picture, end)
    return arrivals


def disturbed_pictures(case_dir, reset, assembly, expected, first, last, tally):
    """Mosaic pictures that the reset may change, and the first one after it in each mosaic.

    Pictures completed on port B before the reset are compared as usual. From
    the first picture after the reset in which every source sends an intra
    picture (and which is not the IDR that a clk_lane reset forces) the
    output must equal the model's again. After a clk_sys reset that picture
    must also arrive on port A after the reset. The pictures between get the
    loose check.
    """
    domain = reset["domain"]
    if domain == 3:
        return set(), {}
    touched = {p for _, p, _, _, _, i in assembly.nals
               if i >= reset["frames_start"] and in_range(p, first, last)}
    touched |= {p for _, p, _, _ in assembly.open if in_range(p, first, last)}
    if domain == 0:
        # a picture begun before the reset whose other NAL units the reset dropped
        wanted, got = {}, {}
        for m, p, _, _, _ in expected:
            wanted[(m, p)] = wanted.get((m, p), 0) + 1
        for m, p, _, _, _, i in assembly.nals:
            if i < reset["frames_start"]:
                got[(m, p)] = got.get((m, p), 0) + 1
        touched |= {p for (m, p), n in got.items()
                    if n < wanted.get((m, p), 0) and in_range(p, first, last)}
    if domain == 1:
        # the picture in flight is aborted and may send nothing after the reset
        before = [p for _, p, _, _, _, i in assembly.nals
                  if i < reset["frames_start"] and in_range(p, first, last)]
        if before:
            touched.add(max(before))
    if not touched:
        tally.check(False, f"reset of domain {domain}: no picture of {first}..{last} after it")
        return set(), {}
    affected_from = min(touched)
    after = {}
    for (m, picture), index in assembly.headers_seen.items():
        if index >= reset["frames_end"] and in_range(picture, first, last):
            after[m] = min(after.get(m, picture), picture)
    start = max(after.values()) if domain == 1 and after else affected_from
    intra = source_intra_pictures(case_dir)
    if domain == 0:
        # The SDRAM restarts empty, so an intra picture that came in before the
        # reset may lose rows that the lanes had not read yet.
        arrived = first_arrivals(case_dir)
        intra = {p: flag and arrived.get(p, 0) >= reset["end"] for p, flag in intra.items()}
    rejoin = next((p for p in range(start + 1, last + 1) if intra.get(p)), None)
    loose = {(m, p) for m in (0, 1) for p in range(affected_from, (rejoin or last + 1))}
    tally.note(f"note: reset of domain {domain}: pictures {affected_from}.."
               f"{(rejoin - 1) if rejoin is not None else last} get the loose check, exact "
               f"again from {rejoin if rejoin is not None else 'none (no intra picture left)'}")
    return loose, after


def loose_check(case_dir, case, assembly, loose, after, reset, tally, restart=None):
    """Every macroblock of a disturbed picture is its source's or filler."""
    sources = mosaicdec.SourceStreams(read_frames(os.path.join(case_dir, "frames.txt")), case)
    by_picture = {}
    parameters = {}
    earliest = min(p for _, p in loose)
    for m, picture, kind, row, data, index in assembly.nals:
        by_picture.setdefault((m, picture), []).append((kind, row, data, index))
        if (picture - earliest) & 0x8000 and kind in (NAL_SPS, NAL_PPS):
            parameters[(m, "sps" if kind == NAL_SPS else "pps")] = (
                SPS.from_nal(data) if kind == NAL_SPS else PPS.from_nal(data))
    domain = reset["domain"]
    for (m, picture) in sorted(loose, key=lambda k: (k[1], k[0])):
        layout = mosaicdec.layout_for(case, picture)
        config = layout.mosaics[m]
        if not config.enable:
            continue
        units = by_picture.get((m, picture), [])
        where = f"mosaic {m} picture {picture}"
        for kind, _, data, _ in units:
            if kind == NAL_SPS:
                parameters[(m, "sps")] = SPS.from_nal(data)
            elif kind == NAL_PPS:
                parameters[(m, "pps")] = PPS.from_nal(data)
        headers = [d for k, _, d, _ in units if k == NAL_PICTURE_HEADER]
        slices = {r: d for k, r, d, _ in units if k in SLICE_TYPES}
        complete = len(headers) == 1 and sorted(slices) == list(range(config.height))
        started_before = any(i < reset["frames_end"] for _, _, _, i in units) or any(
            key[:2] == (m, picture) for key in assembly.open)
        aborted = domain == 1 and m in after and picture < after[m]
        if not complete and domain == 0:
            # Only what went out before the reset may be missing its rest, and a
            # picture before the restart may be dropped whole.
            sent = [i for i, key, _, _ in assembly.fragments if key[:2] == (m, picture)]
            if sent and not any(after_reset(i, reset) for i in sent):
                tally.note(f"note: {where} is cut by the clk_sys reset ({len(headers)} picture "
                           f"headers, {len(slices)} slices), nothing of it after the reset")
                continue
            if not sent and m in (restart or {}) and (picture - restart[m]) & 0x8000:
                tally.note(f"note: {where} is dropped by the clk_sys reset")
                continue
        elif not complete and (domain == 1 and started_before or aborted):
            tally.note(f"note: {where} is cut by the reset ({len(headers)} picture headers, "
                       f"{len(slices)} slices)")
            continue
        if not tally.check(complete, f"{where}: {len(headers)} picture headers and "
                                     f"{len(slices)} of {config.height} slices"):
            continue
        idr = PictureHeader.from_nal(headers[0]).picture_kind == PICTURE_IDR
        problems = loose_picture(m, picture, idr, slices, parameters, layout, sources)
        tally.check(not problems, f"{where}: {len(problems)} macroblocks wrong, first "
                                  + (problems[0] if problems else ""))
    if domain == 1:
        tally.check(bool(after), "a picture header after the clk_lane reset")
        for m, picture in sorted(after.items()):
            header = next(d for n, p, k, _, d, i in assembly.nals if (n, p, k) == (
                m, picture, NAL_PICTURE_HEADER) and i >= reset["frames_end"])
            tally.check(PictureHeader.from_nal(header).picture_kind == PICTURE_IDR,
                        f"mosaic {m} picture {picture}: the first picture after the clk_lane "
                        f"reset is no IDR")


def loose_picture(m, picture, idr, slices, parameters, layout, sources):
    sps, pps = parameters.get((m, "sps")), parameters.get((m, "pps"))
    if sps is None or pps is None:
        return ["no SPS or PPS"]
    grid = Grid(sps.width_in_mbs, sps.height_in_mbs, pps.tiles)
    problems = []
    slice_qp = []
    for row in range(sps.height_in_mbs):
        header = None
        try:
            header, _ = decode_slice(slices[row], grid, sps, pps)
        except (DecodeError, ValueError) as error:
            return [f"row {row} does not decode: {error}"]
        if (header.slice_type == SLICE_TYPE_I) != idr:
            problems.append(f"row {row}: slice type {header.slice_type} in a "
                            f"{'IDR' if idr else 'P'} picture")
        slice_qp.append(header.slice_qp(pps))
    owner = layout.owners(m)
    source_rows = {}
    for y in range(sps.height_in_mbs):
        qp = slice_qp[y]
        for x in range(sps.width_in_mbs):
            mb = grid.macroblock(x, y).canonical()
            filler = (mb.kind == "skip" and not idr) or (
                mb.kind == "i16x16" and mb.i16_mode == 2 and mb.chroma_mode == 0
                and not mb.cbp_luma and not mb.cbp_chroma and not mb.blocks and mb.qp == qp)
            source_ok = False
            if not filler and owner[y][x] is not None:
                s, tile = owner[y][x]
                rows = source_rows.setdefault(s, decoded_rows(sources, s, picture, tile))
                line = rows.get(y - tile.y)
                source_ok = line is not None and line[x - tile.x].canonical() == mb
            if not filler and not source_ok:
                problems.append(f"({x}, {y}) is {mb.kind}, neither its source's macroblock "
                                f"nor filler")
            if mb.kind != "skip":
                qp = mb.qp
    return problems


def decoded_rows(sources, s, picture, tile):
    rows = {}
    for count in range(1, tile.height + 1):
        try:
            rows = sources.rows(s, picture, {r: tile.width for r in range(count)})
        except (mosaicdec.CheckError, DecodeError, ValueError, KeyError, TypeError):
            break
    return rows


# Port B after a clk_sys reset

def wire_frame(reset):
    """Index of the port B frame on the wire when a clk_sys reset began, or None."""
    return reset["frames_start"] if reset["frames_start"] < reset["frames_end"] else None


def after_reset(index, reset):
    cut = wire_frame(reset)
    return index > cut if cut is not None else index >= reset["frames_start"]


def sys_reset_check(case, assembly, reset, first, last, tally):
    """Every NAL unit whole on one side of the reset, and each mosaic restarting at an IDR.

    Returns the number of the IDR picture at which each mosaic restarts.
    """
    units = {}
    for index, key, offset, _ in assembly.fragments:
        if in_range(key[1], first, last):
            units.setdefault(key, []).append((index, offset))

    # NAL units cut in two or left open
    for key, parts in sorted(units.items()):
        m, picture, kind, row = key
        where = f"mosaic {m} picture {picture} {TYPE_NAMES.get(kind, kind)} row {row}"
        sides = {after_reset(index, reset) for index, _ in parts}
        tally.check(sides != {False, True}, f"{where}: fragments on both sides of the clk_sys "
                                            f"reset (port B frames {parts[0][0]} to "
                                            f"{parts[-1][0]})")
        if key in assembly.open and sides == {False}:
            tally.note(f"note: {where} is cut by the clk_sys reset, nothing of it after the reset")
        elif key in assembly.open:
            tally.check(False, f"{where}: unfinished after the clk_sys reset")

    # Order of what each mosaic sends after the reset
    done = set()
    headers = {}
    first_after = {}
    slice_faults = set()
    for index, key, offset, final in assembly.fragments:
        if not after_reset(index, reset) or not in_range(key[1], first, last):
            continue
        m, picture, kind, row = key
        first_after.setdefault(m, (key, offset))
        if kind in SLICE_TYPES and (m, picture) not in headers and key not in slice_faults:
            slice_faults.add(key)
            tally.check(False, f"mosaic {m} picture {picture} {TYPE_NAMES[kind]} row {row}: sent "
                               f"after the clk_sys reset (port B frame {index}) without its "
                               f"picture header after the reset")
        if final:
            done.add(key)
            if kind == NAL_PICTURE_HEADER:
                headers[(m, picture)] = (index, {k for k in done if k[:2] == (m, picture)})

    # Restart at an IDR whose every NAL unit follows the reset
    restart = {}
    for m in sorted(set(output_streams(case).values())):
        if m not in first_after:
            tally.check(False, f"mosaic {m}: nothing on port B after the clk_sys reset")
            continue
        (_, picture, kind, _), offset = first_after[m]
        restart[m] = picture
        where = f"mosaic {m} picture {picture}"
        tally.check(kind == NAL_SPS and offset == 0,
                    f"mosaic {m}: the first fragment after the clk_sys reset is {where} "
                    f"{TYPE_NAMES.get(kind, kind)} at offset {offset}, not the start of an SPS")
        if not tally.check((m, picture) in headers, f"{where}: first picture after the clk_sys "
                                                    f"reset, no picture header after the reset"):
            continue
        header = next(d for n, p, k, _, d, i in assembly.nals
                      if (n, p, k, i) == (m, picture, NAL_PICTURE_HEADER, headers[(m, picture)][0]))
        try:
            idr = PictureHeader.from_nal(header).picture_kind == PICTURE_IDR
        except (DecodeError, ValueError):
            idr = False
        tally.check(idr, f"{where}: first picture after the clk_sys reset is no IDR")
        before = headers[(m, picture)][1]
        missing = [TYPE_NAMES[k] for k in (NAL_SPS, NAL_PPS) if (m, picture, k, 0) not in before]
        tally.check(not missing, f"{where}: picture header after the clk_sys reset before its "
                                 f"{' and '.join(missing)}")
    tally.note("note: after the clk_sys reset port B restarts at "
               + (", ".join(f"mosaic {m} picture {p}" for m, p in sorted(restart.items()))
                  or "no picture"))
    reference_check(case, assembly, reset, restart, done, first, last, tally)
    return restart


def reference_check(case, assembly, reset, restart, done, first, last, tally):
    """No picture after the restart refers to one that port B did not send whole after it."""
    parameters = {}
    pictures = {}
    for m, picture, kind, row, data, index in assembly.nals:
        if kind == NAL_SPS:
            parameters[(m, "sps")] = data
        elif kind == NAL_PPS:
            parameters[(m, "pps")] = data
        elif (kind == NAL_PICTURE_HEADER and after_reset(index, reset)
              and in_range(picture, first, last)):
            pictures[(m, picture)] = (parameters.get((m, "sps")), parameters.get((m, "pps")))

    whole = set()
    for (m, picture) in pictures:
        height = mosaicdec.layout_for(case, picture).mosaics[m].height
        if all(any((m, picture, k, row) in done for k in SLICE_TYPES) for row in range(height)):
            whole.add((m, picture))

    for (m, picture), (sps, pps) in sorted(pictures.items(), key=lambda item: item[0]):
        if m not in restart or picture == restart[m]:
            continue
        where = f"mosaic {m} picture {picture}"
        if not tally.check(not (picture - restart[m]) & 0x8000,
                           f"{where}: sent after the clk_sys reset, before its restart at "
                           f"picture {restart[m]}"):
            continue
        if sps is None or pps is None:
            tally.check(False, f"{where}: no SPS and PPS before it")
            continue
        try:
            references = picture_references(assembly, m, picture, SPS.from_nal(sps),
                                            PPS.from_nal(pps))
        except (DecodeError, ValueError, KeyError) as error:
            tally.check(False, f"{where}: slices do not decode for the reference check: {error}")
            continue
        bad = [(k, position) for k, position in references
               if (m, (picture - 1 - k) & 0xFFFF) not in whole
               or (picture - 1 - k - restart[m]) & 0x8000]
        if bad:
            k, (x, y) = bad[0]
            tally.check(False, f"{where}: ref_idx {k} at ({x}, {y}) refers to picture "
                               f"{(picture - 1 - k) & 0xFFFF}, which port B did not send whole "
                               f"from the restart at picture {restart[m]} on")
        else:
            tally.check(True, f"{where}: references")


def picture_references(assembly, m, picture, sps, pps):
    """(ref_idx, (x, y)) of every inter or skip macroblock of a picture's slices."""
    slices = {row: data for n, p, k, row, data, _ in assembly.nals
              if (n, p) == (m, picture) and k in SLICE_TYPES}
    grid = Grid(sps.width_in_mbs, sps.height_in_mbs, pps.tiles)
    references = []
    for row in range(sps.height_in_mbs):
        if row not in slices:
            break
        header, _ = decode_slice(slices[row], grid, sps, pps)
        if header.slice_type == SLICE_TYPE_I:
            continue
        for x in range(sps.width_in_mbs):
            mb = grid.macroblock(x, row)
            if mb.kind == "skip":
                references.append((0, (x, row)))
            elif not mb.intra:
                references.extend((ref, (x, row)) for ref, _, _ in mb.partitions)
    return references


# The check

def check(case_dir, capture, last_picture=None, resets_path=None, quiet=False, times_path=None,
          latency=False):
    tally = Tally(quiet)
    case = load_case(case_dir)
    first, last = picture_range(case, last_picture)
    expected = read_expected(case_dir)
    frames = read_frames(capture, capture=True)
    resets = read_resets(resets_path) if resets_path else []
    latency = latency or case.get("latency_check", False)
    if latency and not times_path:
        raise Fatal(f"{case_dir}: the latency check needs the port B frame times (--times)")
    times = read_times(times_path) if latency else None
    if case.get("resets") and not resets:
        raise Fatal(f"{case_dir} resets a domain, and no reset log was given (--resets)")
    restarts = sum(1 for r in resets if r["domain"] == 0)

    assembly = reassemble(frames, case, tally, restarts, resets)
    check_order(assembly.nals, expected, first, last, tally)

    loose = set()
    restart = {}
    if resets and resets[0]["domain"] == 0:
        restart = sys_reset_check(case, assembly, resets[0], first, last, tally)
    if resets:
        loose, after = disturbed_pictures(case_dir, resets[0], assembly, expected, first, last,
                                          tally)
        if loose:
            loose_check(case_dir, case, assembly, loose, after, resets[0], tally, restart)
    for (m, picture, kind, row) in sorted(assembly.open):
        if in_range(picture, first, last) and (m, picture) not in loose:
            tally.check(False, f"mosaic {m} picture {picture} {TYPE_NAMES.get(kind, kind)} "
                               f"row {row}: unfinished")
    compare(assembly.nals, expected, first, last, tally, loose)
    tile_check(case_dir, case, assembly.nals, first, last, tally, loose)
    if latency:
        check_latency(case_dir, case, frames, times, first, last, tally)
    if not quiet:
        print(f"port B: {len(frames)} frames, {len(assembly.nals)} NAL units; {tally.equal} of "
              f"{tally.compared} model NAL units of pictures {first}..{last} equal; "
              f"{tally.tiles} mosaic pictures pass the tile check")
    return tally


# Self-test on a clean capture built from the model, then broken ones

def write_capture(path, frames):
    with open(path, "w") as out:
        for data in frames:
            out.write(f"12 {data.hex()}\n")


def model_capture(case_dir, order=None):
    case = load_case(case_dir)
    nals = [OutputNal(m, p, k, r, d) for m, p, k, r, d in read_expected(case_dir)]
    if order:
        nals = order(nals)
    return port_b_frames(nals, mosaicdec.layout_for(case, case["first_picture"]))


def move_after(kind, anchor):
    """NAL order with picture 1's first `kind` unit moved behind its first `anchor` unit."""
    def order(nals):
        nals = list(nals)
        moved = next(i for i, n in enumerate(nals) if (n.picture, n.nal_type) == (1, kind))
        unit = nals.pop(moved)
        target = next(i for i, n in enumerate(nals) if (n.picture, n.nal_type) == (1, anchor))
        nals.insert(target + 1, unit)
        return nals
    return order


def refresh_fcs(data):
    return data[:-4] + struct.pack("<I", zlib.crc32(data[:-4]) & 0xFFFFFFFF)


def sys_reset_variants(good):
    """Captures around a clk_sys reset, with the port B frame counts at its start and end."""
    cut = good[0][:40]
    header = next(i for i, d in enumerate(good) if struct.unpack(">H", d[46:48])[0] == 1)
    return [
        ("clk_sys reset before port B starts", good, (0, 0), True),
        ("clk_sys reset cuts the first SPS, which is sent again", [cut] + good, (0, 1), True),
        ("a cut frame that was not on the wire at the clk_sys reset",
         good[:1] + [good[1][:40]] + good[1:], (0, 0), False),
        ("slices after the clk_sys reset without their picture header", good,
         (header + 1, header + 1), False),
    ]


def self_test():
    case_dir = os.path.join(root, "tests", "cases", "qp_seam")
    good = model_capture(case_dir)
    slice_frame = next(i for i, d in enumerate(good) if d[48] == NAL_SLICE and len(d) > 100)
    flipped = bytearray(good[slice_frame])
    flipped[80] ^= 0x10
    variants = [
        ("clean capture", good, True),
        ("one payload bit flipped, FCS recomputed", good[:slice_frame]
         + [refresh_fcs(bytes(flipped))] + good[slice_frame + 1:], False),
        ("one payload bit flipped", good[:slice_frame] + [bytes(flipped)]
         + good[slice_frame + 1:], False),
        ("one frame dropped", good[:slice_frame] + good[slice_frame + 1:], False),
        ("two frames swapped", good[:slice_frame] + [good[slice_frame + 1], good[slice_frame]]
         + good[slice_frame + 2:], False),
        ("empty capture", [], False),
        ("slice before its picture header",
         model_capture(case_dir, move_after(NAL_PICTURE_HEADER, NAL_SLICE)), False),
        ("slices of a picture out of row order",
         model_capture(case_dir, move_after(NAL_SLICE, NAL_SLICE)), True),
    ]
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, frames, should_pass in variants:
            path = os.path.join(folder, "capture.txt")
            write_capture(path, frames)
            tally = check(case_dir, path, quiet=True)
            ok = (tally.failed == 0 and tally.passed > 0) == should_pass
            print(f"self-test {name}: {tally.passed} passed, {tally.failed} failed, "
                  f"{'as it should' if ok else 'WRONG'}")
            passed += ok
            failed += not ok

        # The latency check, with each frame timed after the last port A frame of its
        # picture, then one picture a period and a microsecond later.
        case = load_case(case_dir)
        port_a = read_frames(os.path.join(case_dir, "frames.txt"))
        arrived = {}
        for (_, data), end in zip(port_a, frame_end_times(port_a)):
            arrived[port_a_picture(data)] = end
        period = case["picture_period_cycles"] / 0.09
        capture = os.path.join(folder, "capture.txt")
        write_capture(capture, good)
        for name, extra, should_pass in (("latency within a period", 0, True),
                                         ("latency over a period", period + 1000, False)):
            timed = os.path.join(folder, "times.txt")
            with open(timed, "w") as out:
                for data in good:
                    picture = struct.unpack(">H", data[46:48])[0]
                    late = extra if picture == 1 else 0
                    out.write(f"{arrived[picture] + 20000 + late:.1f}\n")
            tally = check(case_dir, capture, quiet=True, times_path=timed, latency=True)
            ok = (tally.failed == 0 and tally.passed > 0) == should_pass
            print(f"self-test {name}: {tally.passed} passed, {tally.failed} failed, "
                  f"{'as it should' if ok else 'WRONG'}")
            passed += ok
            failed += not ok
        for name, frames, (start, end), should_pass in sys_reset_variants(good):
            path = os.path.join(folder, "capture.txt")
            write_capture(path, frames)
            log = os.path.join(folder, "resets.txt")
            with open(log, "w") as out:
                out.write(f"reset 0 1000.0 3000.0 {start} {end}\n")
            tally = check(case_dir, path, resets_path=log, quiet=True)
            ok = (tally.failed == 0 and tally.passed > 0) == should_pass
            print(f"self-test {name}: {tally.passed} passed, {tally.failed} failed, "
                  f"{'as it should' if ok else 'WRONG'}")
            passed += ok
            failed += not ok

        missing = os.path.join(folder, "missing.txt")
        try:
            check(case_dir, missing, quiet=True)
            ok = False
        except Fatal:
            ok = True
        print(f"self-test missing capture: {'refused' if ok else 'WRONG, accepted'}")
        passed += ok
        failed += not ok
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case_dir", nargs="?")
    parser.add_argument("capture", nargs="?")
    parser.add_argument("--last-picture", type=int)
    parser.add_argument("--resets", metavar="LOG")
    parser.add_argument("--plusargs", action="store_true")
    parser.add_argument("--reset-picture", type=int, metavar="N",
                        help="with --plusargs: a soft reset in the middle of picture N")
    parser.add_argument("--times", metavar="FILE", help="port B frame end times in ns")
    parser.add_argument("--latency", action="store_true",
                        help="check the latency also when the case does not ask for it")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            passed, failed = self_test()
        elif args.plusargs:
            if not args.case_dir:
                parser.error("--plusargs needs CASE_DIR")
            print(plusargs(args.case_dir, args.last_picture, args.reset_picture))
            return 0
        else:
            if not args.case_dir or not args.capture:
                parser.error("CASE_DIR and CAPTURE are needed")
            tally = check(args.case_dir, args.capture, args.last_picture, args.resets,
                          times_path=args.times, latency=args.latency)
            passed, failed = tally.passed, tally.failed
    except Fatal as error:
        print(f"FAIL: {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())

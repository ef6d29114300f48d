"""Mosaic decoder and per-tile check against the sources, for model and RTL output.

usage: python3 -m mosaic.mosaicdec CASE_DIR [OUTPUT]

OUTPUT is a file of mosaic NAL units in the expected.txt format or of port B
frames in the frames.txt format (default: the case's expected.txt). The
exit status is 0 only when every check passes.
"""

import json
import os
import sys

from .bits import DecodeError
from .gateway import Layout, MosaicConfig, SourceConfig, decode_source_row
from .grid import Grid
from .headers import (NAL_IDR_SLICE, NAL_PICTURE_HEADER, NAL_PPS, NAL_SLICE, NAL_SPS,
                      PICTURE_IDR, PICTURE_P, PPS, SLICE_TYPE_I, SLICE_TYPE_P, SPS,
                      PictureHeader, Tile, nal_type)
from .slicecodec import decode_slice
from .transport import Reassembler, TransportError, parse_frame


class CheckError(Exception):
    pass


def read_lines(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line and not line.startswith("#"):
                yield number, line.split()


def read_nals(path):
    """Mosaic NAL units from expected.txt lines: (mosaic, picture, type, row, bytes)."""
    nals = []
    for number, fields in read_lines(path):
        if len(fields) != 5:
            raise CheckError(f"{path}:{number}: expected 5 fields, got {len(fields)}")
        mosaic, picture, kind, row = (int(f) for f in fields[:4])
        nals.append((mosaic, picture, kind, row, bytes.fromhex(fields[4])))
    return nals


def read_frames(path):
    frames = []
    for number, fields in read_lines(path):
        if len(fields) != 2:
            raise CheckError(f"{path}:{number}: expected 2 fields, got {len(fields)}")
        frames.append((int(fields[0]), bytes.fromhex(fields[1])))
    return frames


def endpoint(entry):
    return int(entry["mac"], 16), int(entry["ip"], 16), entry["port"]


def port_b_nals(frames, case, problems):
    """Reassemble port B frames into NAL units, checking addressing and order rules."""
    network = case["network"]
    wall_mac, wall_ip, wall_port = endpoint(network["wall"])
    b_mac, b_ip, b_port = endpoint(network["port_b"])
    ports = {wall_port: 0, network["wall_port_1"]: 1}
    streams = {}
    for m in (0, 1):
        config = layout_for(case, case.get("first_picture") or 0).mosaics[m]
        streams[config.stream] = m
    assemblers = {}
    seen_headers = {}
    nals = []
    for index, (_, data) in enumerate(frames):
        try:
            frame = parse_frame(data, wall_mac, wall_ip)
        except TransportError as error:
            problems.append(f"port B frame {index}: {error}")
            continue
        header = frame.header
        if (int.from_bytes(frame.source_mac, "big") != b_mac or frame.source_ip != b_ip
                or frame.source_port != b_port):
            problems.append(f"port B frame {index}: source address")
        m = streams.get(header.stream)
        if m is None or ports.get(frame.destination_port) != m:
            problems.append(f"port B frame {index}: stream {header.stream} to port "
                            f"{frame.destination_port}")
            continue
        if header.nal_type in (NAL_SLICE, NAL_IDR_SLICE):
            if not seen_headers.get((m, header.picture)):
                problems.append(f"port B frame {index}: slice of picture {header.picture} "
                                f"before its picture header")
        assembler = assemblers.setdefault(m, Reassembler())
        assembler.add(header, frame.payload)
        for (picture, kind, row), nal in assembler.done:
            nals.append((m, picture, kind, row, nal))
            if kind == NAL_PICTURE_HEADER:
                seen_headers[(m, picture)] = True
        assembler.done.clear()
    for m, assembler in assemblers.items():
        problems.extend(f"mosaic {m}: {p}" for p in assembler.problems)
        if assembler.open:
            problems.append(f"mosaic {m}: unfinished NAL units {sorted(assembler.open)}")
    return nals


# Layouts as programmed

def layout_for(case, picture):
    chosen = case["layouts"][0]
    for entry in case["layouts"]:
        if entry["picture"] <= picture:
            chosen = entry
    mosaics = tuple(MosaicConfig(**m) for m in chosen["mosaics"])
    sources = [SourceConfig() for _ in range(16)]
    for s, config in chosen["sources"].items():
        sources[int(s)] = SourceConfig(**config)
    return Layout(mosaics, tuple(sources))


# Sources as received on port A

class SourceStreams:
    """Source NAL units by (source, picture), reassembled from port A frames."""

    def __init__(self, frames, case):
        self.slices = {}
        self.parameters = {}
        self.kind = {}
        streams = {0x10 + int(s): int(s) for s in case["sources"]}
        latest = {}
        pieces = {}
        for _, data in frames:
            try:
                frame = parse_frame(data)
            except TransportError:
                continue
            header = frame.header
            s = streams.get(header.stream)
            if s is None:
                continue
            key = (s, header.picture, header.nal_type, header.row)
            parts = pieces.setdefault(key, {})
            parts[header.offset] = frame.payload
            nal = b"".join(parts[o] for o in sorted(parts))
            offsets = sorted(parts)
            if (len(nal) != header.nal_length or offsets[0] != 0
                    or any(offsets[i] + len(parts[offsets[i]]) != offsets[i + 1]
                           for i in range(len(offsets) - 1))):
                continue
            del pieces[key]
            kind = header.nal_type
            if kind == NAL_SPS:
                latest[(s, "sps")] = nal
            elif kind == NAL_PPS:
                latest[(s, "pps")] = nal
            elif kind == NAL_PICTURE_HEADER:
                self.parameters[(s, header.picture)] = (latest.get((s, "sps")),
                                                        latest.get((s, "pps")))
                try:
                    self.kind[(s, header.picture)] = PictureHeader.from_nal(nal).picture_kind
                except DecodeError:
                    pass
            else:
                self.slices[(s, header.picture, header.row)] = nal
        self.grids = {}

    def rows(self, s, picture, extents):
        """Source-view macroblocks of the rows in `extents` (row -> columns to decode)."""
        sps_nal, pps_nal = self.parameters[(s, picture)]
        sps, pps = SPS.from_nal(sps_nal), PPS.from_nal(pps_nal)
        grid = Grid(sps.width_in_mbs, sps.height_in_mbs)
        out = {}
        for row in range(max(extents) + 1):
            columns = extents.get(row, 0)
            if not columns:
                break
            nal = self.slices.get((s, picture, row))
            if nal is None:
                raise CheckError(f"source {s} picture {picture} row {row} was not received")
            facts = _Facts(picture, self.kind.get((s, picture), PICTURE_P) != PICTURE_P)
            decoded = decode_source_row(nal, grid, row, sps, pps, facts, None, columns)
            if decoded.valid < columns:
                raise CheckError(f"source {s} picture {picture} row {row} decodes only "
                                 f"{decoded.valid} of {columns} macroblocks: {decoded.error}")
            out[row] = decoded.mbs
        return out


class _Facts:
    def __init__(self, number, intra):
        self.number = number
        self.intra = intra


# The check

def expand(runs):
    kinds = []
    for run in runs.split():
        kinds.extend(run[0] * int(run[1:]))
    return kinds


def check(case_dir, output=None):
    with open(os.path.join(case_dir, "case.json")) as handle:
        case = json.load(handle)
    problems = []
    expected_path = os.path.join(case_dir, "expected.txt")
    output = output or expected_path
    with open(output) as handle:
        sample = next((line.split() for line in handle
                       if line.strip() and not line.startswith("#")), [])
    if len(sample) == 2:
        nals = port_b_nals(read_frames(output), case, problems)
    else:
        nals = read_nals(output)
    if os.path.abspath(output) != os.path.abspath(expected_path):
        compare(nals, read_nals(expected_path), problems)

    sources = SourceStreams(read_frames(os.path.join(case_dir, "frames.txt")), case)
    by_picture = {}
    for m, picture, kind, row, data in nals:
        by_picture.setdefault((m, picture), []).append((kind, row, data))

    checked = 0
    for entry in case["mosaic_pictures"]:
        m, number = entry["mosaic"], entry["picture"]
        units = by_picture.pop((m, number & 0xFFFF), [])
        try:
            checked += check_picture(case, entry, units, sources, problems)
        except (CheckError, DecodeError, ValueError, KeyError) as error:
            problems.append(f"mosaic {m} picture {number}: {error}")
    for key in sorted(by_picture):
        problems.append(f"mosaic {key[0]} picture {key[1]}: not in the case")
    return problems, checked


def compare(nals, expected, problems):
    got = {}
    for m, picture, kind, row, data in nals:
        got.setdefault((m, picture, kind, row), []).append(data)
    for m, picture, kind, row, data in expected:
        found = got.get((m, picture, kind, row))
        if not found:
            problems.append(f"mosaic {m} picture {picture} type {kind} row {row}: missing")
        elif found.pop(0) != data:
            problems.append(f"mosaic {m} picture {picture} type {kind} row {row}: differs "
                            f"from the model")
    for key, left in got.items():
        if left:
            problems.append(f"mosaic {key[0]} picture {key[1]} type {key[2]} row {key[3]}: "
                            f"not expected")


def check_picture(case, entry, units, sources, problems):
    m, number, idr = entry["mosaic"], entry["picture"], entry["idr"]
    where = f"mosaic {m} picture {number}"
    layout = layout_for(case, number)
    config = layout.mosaics[m]
    headers = [(k, d) for k, _, d in units if k in (NAL_SPS, NAL_PPS, NAL_PICTURE_HEADER)]
    kinds = [k for k, _ in headers]
    if kinds.count(NAL_PICTURE_HEADER) != 1:
        raise CheckError(f"{kinds.count(NAL_PICTURE_HEADER)} picture headers")
    if idr and (NAL_SPS not in kinds or NAL_PPS not in kinds):
        problems.append(f"{where}: IDR picture without SPS and PPS")

    # Parameter sets against the programmed layout
    state = case.setdefault("_parameters", {})
    for kind, data in headers:
        if kind == NAL_SPS:
            state[(m, "sps")] = SPS.from_nal(data)
        elif kind == NAL_PPS:
            state[(m, "pps")] = PPS.from_nal(data)
    sps, pps = state.get((m, "sps")), state.get((m, "pps"))
    if sps is None or pps is None:
        raise CheckError("no SPS or PPS before the picture")
    if ((sps.width_in_mbs, sps.height_in_mbs, sps.crop_bottom, sps.max_num_ref_frames)
            != (config.width, config.height, config.crop, 4)):
        problems.append(f"{where}: SPS does not match MOSAIC_CONFIG")
    valid = layout.valid_tiles(m)
    programmed = [layout.sources[s].tile for s in valid] or [Tile(0, 0, config.width,
                                                                 config.height)]
    if list(pps.tiles) != programmed:
        problems.append(f"{where}: PPS tile map {list(pps.tiles)} is not the programmed "
                        f"layout {programmed}")
    if pps.num_ref_idx_l0_default != 4:
        problems.append(f"{where}: PPS num_ref_idx_l0_default {pps.num_ref_idx_l0_default}")
    header = PictureHeader.from_nal(next(d for k, d in headers if k == NAL_PICTURE_HEADER))
    if header.picture_kind != (PICTURE_IDR if idr else PICTURE_P):
        problems.append(f"{where}: picture_kind {header.picture_kind}")

    # Mosaic-view decode
    slices = {row: data for kind, row, data in units if kind in (NAL_SLICE, NAL_IDR_SLICE)}
    if sorted(slices) != list(range(config.height)):
        raise CheckError(f"slices for rows {sorted(slices)}")
    grid = Grid(config.width, config.height, pps.tiles)
    slice_qp = []
    for row in range(config.height):
        data = slices[row]
        if nal_type(data) != (NAL_IDR_SLICE if idr else NAL_SLICE):
            problems.append(f"{where} row {row}: NAL type {nal_type(data)}")
        slice_header, _ = decode_slice(data, grid, sps, pps)
        if slice_header.slice_type != (SLICE_TYPE_I if idr else SLICE_TYPE_P):
            problems.append(f"{where} row {row}: slice type {slice_header.slice_type}")
        if slice_header.first_mb_in_slice != row * config.width:
            problems.append(f"{where} row {row}: first_mb_in_slice")
        slice_qp.append(slice_header.slice_qp(pps))
    if slice_qp != entry["row_qp"]:
        problems.append(f"{where}: slice QPs differ from the model")

    # Expected macroblock kinds
    kinds = [expand(runs) for runs in entry["map"]]
    owner = layout.owners(m)
    extents = {}
    for y in range(config.height):
        for x in range(config.width):
            if kinds[y][x] == "s":
                if owner[y][x] is None:
                    raise CheckError(f"source macroblock ({x}, {y}) outside every tile")
                s, tile = owner[y][x]
                rows = extents.setdefault(s, {})
                rows[y - tile.y] = max(rows.get(y - tile.y, 0), x - tile.x + 1)
    source_rows = {s: sources.rows(s, number & 0xFFFF, rows) for s, rows in extents.items()}

    count = 0
    for y in range(config.height):
        qp = slice_qp[y]
        for x in range(config.width):
            mb = grid.macroblock(x, y)
            kind = kinds[y][x]
            if kind == "s":
                s, tile = owner[y][x]
                source_mb = source_rows[s][y - tile.y][x - tile.x]
                if mb.canonical() != source_mb.canonical():
                    problems.append(f"{where} ({x}, {y}): source {s} macroblock "
                                    f"({x - tile.x}, {y - tile.y}) differs: {mb.kind} vs "
                                    f"{source_mb.kind}")
            elif kind == "k":
                if mb.kind != "skip":
                    problems.append(f"{where} ({x}, {y}): {mb.kind} where skip filler belongs")
            else:
                filler = mb.canonical()
                if (filler.kind != "i16x16" or filler.i16_mode != 2 or filler.chroma_mode != 0
                        or filler.cbp_luma or filler.cbp_chroma or filler.blocks
                        or filler.qp != qp):
                    problems.append(f"{where} ({x}, {y}): not intra filler at QP {qp}")
            if mb.kind != "skip":
                qp = mb.qp
            count += 1
    return count


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    try:
        problems, checked = check(argv[1], argv[2] if len(argv) == 3 else None)
    except (OSError, CheckError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL: {error}")
        return 1
    for problem in problems[:50]:
        print(problem)
    if len(problems) > 50:
        print(f"... {len(problems) - 50} more")
    if problems or not checked:
        print(f"FAIL: {len(problems)} problems, {checked} macroblocks checked")
        return 1
    print(f"PASS: {checked} macroblocks checked")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

import os

import pytest

import casework
from conftest import CASES, case_names
from mosaic import cases, gateway, mosaicdec, source
from mosaic.cases import Case, SourceSpec, grid_layout
from mosaic.gateway import Layout, MosaicConfig, SourceConfig, decode_source_row
from mosaic.grid import Grid
from mosaic.headers import (NAL_PICTURE_HEADER, NAL_PPS, PPS, SPS, SliceHeader, append_crc,
                            nal_type)
from mosaic.slicecodec import decode_slice, encode_slice
from mosaic.syntax import Macroblock
from mosaic.transport import fragment_nal

# Per case and source: nonzero counters other than PICTURES, PICTURES, state after each picture
CASE_FACTS = {
    "stall": {1: ({"LATE_PICTURES": 3}, 3, ["live", "late", "late", "late", "live", "live"])},
    # the model has no clk_sys reset, only the sources' gap in pictures 11 to 14
    "sys_reset_header": {s: ({"LATE_PICTURES": 4}, 14, ["live"] * 11 + ["late"] * 4 + ["live"] * 3)
                         for s in range(4)},
    "sys_reset_behind": {s: ({"LATE_PICTURES": 4}, 14, ["live"] * 10 + ["late"] * 4 + ["live"] * 4)
                         for s in range(4)},
    "sys_reset_lost_rows": {0: ({"LATE_PICTURES": 2}, 6, ["live"] * 3 + ["late"] * 2 + ["live"] * 3)},
    "sys_reset_queued": {s: ({"LATE_PICTURES": 1}, 5, ["live"] * 3 + ["late"] + ["live"] * 2)
                         for s in range(2)},
    "stall_intra": {1: ({"LATE_PICTURES": 4}, 5, ["live", "live"] + ["late"] * 6 + ["live"])},
    "late_previous": {1: ({"LATE_PICTURES": 1}, 4, ["live", "late", "late", "late", "live"])},
    "lost_datagram": {3: ({"SEQUENCE_GAPS": 1}, 4,
                          ["live", "corrupt", "corrupt", "corrupt", "live"])},
    "crc_error": {2: ({"CRC_ERRORS": 1}, 4, ["live", "live", "corrupt", "corrupt", "live"])},
    "oversize": {0: ({"OVERSIZE": 1}, 4, ["live", "corrupt", "corrupt", "corrupt", "live"])},
    "out_of_order": {1: ({}, 4, ["live", "corrupt", "corrupt", "corrupt", "live"])},
    "interleaved": {0: ({}, 4, ["live", "corrupt", "corrupt", "corrupt", "live"])},
    "rejoin_reference": {1: ({"CRC_ERRORS": 1, "DECODE_ERRORS": 1}, 6,
                             ["live", "corrupt", "corrupt", "live", "corrupt", "corrupt",
                              "live"])},
    "intra_row_fail": {1: ({"DECODE_ERRORS": 1}, 3, ["corrupt"] * 3),
                       2: ({"SEQUENCE_GAPS": 1}, 2, ["corrupt"] * 3)},
    "move_slow_header": {2: ({"CRC_ERRORS": 1}, 3, ["live"] + ["corrupt"] * 3)},
    "tile_move": {0: ({}, 5, ["live", "live", "waiting", "waiting", "live"]),
                  1: ({}, 5, ["live", "live", "waiting", "waiting", "live"])},
    "size_change": {0: ({}, 6, ["live", "live", "waiting", "waiting", "live", "live"]),
                    1: ({}, 6, ["live", "live", "waiting", "waiting", "live", "live"])},
    "silent_sources": {s: ({"LATE_PICTURES": 3}, 5, ["live"] * 3 + ["late"] * 3 + ["live"] * 3)
                       for s in (0, 1)},
    "silent_commit": {0: ({"LATE_PICTURES": 2}, 3, ["live"] * 3 + ["late"] * 2),
                      1: ({"LATE_PICTURES": 2}, 3, ["live"] * 3 + ["late"] * 2),
                      2: ({"LATE_PICTURES": 1}, 2, ["waiting", "live", "live", "live"])},
    "late_rejoin": {1: ({"CRC_ERRORS": 1}, 3, ["live"] + ["corrupt"] * 3)},
    "late_rejoin_wide": {1: ({"CRC_ERRORS": 1}, 3, ["live", "corrupt", "live", "live"])},
    "mismatch_rejoin": {0: ({}, 7, ["live"] * 2 + ["mismatch"] * 2 + ["live"] * 3)},
    "mismatch_rejoin_order": {0: ({}, 7, ["live"] * 2 + ["mismatch"] * 2 + ["live"] * 3)},
    "join_latency": {1: ({}, 2, ["waiting"] * 3 + ["live"] * 2)},
    "stopped_latency": {1: ({"LATE_PICTURES": 5}, 2, ["live"] * 2 + ["late"] * 6)},
    "join_latency_lane_reset": {s: ({}, 10, ["live"] * 3 + ["waiting"] * 4 + ["live"] * 3)
                                for s in (2, 3)},
    "late_pictures_count": {1: ({"LATE_PICTURES": 1}, 5, ["live"] * 3 + ["late"] * 3)},
    "stall_live": {1: ({"LATE_PICTURES": 1}, 4, ["live"] * 3 + ["late"] * 2),
                   2: ({"SEQUENCE_GAPS": 1}, 4, ["live"] * 3 + ["corrupt"] * 2),
                   3: ({"CRC_ERRORS": 1, "LATE_PICTURES": 1}, 3, ["live"] * 2 + ["corrupt"] * 3)},
    "pictures_count": {0: ({}, 2, ["live"] * 3),
                       1: ({"LATE_PICTURES": 1}, 2, ["live", "late", "late"])},
    "two_lane_errors": {0: ({"CRC_ERRORS": 1, "DECODE_ERRORS": 1}, 6,
                            ["live", "live", "corrupt", "corrupt", "live", "corrupt",
                             "corrupt"]),
                        1: ({"DECODE_ERRORS": 1}, 7, ["live"] * 5 + ["corrupt"] * 2)},
    "bin_limit": {0: ({"DECODE_ERRORS": 2}, 5, ["live"] * 2 + ["corrupt"] * 4),
                  1: ({"DECODE_ERRORS": 1}, 5, ["live"] * 4 + ["corrupt"] * 2)},
}
FIRST_FAULT = {
    "stall": (1, 1, "late"), "stall_intra": (1, 2, "late"), "late_previous": (1, 1, "late"),
    "lost_datagram": (3, 1, "gap"), "crc_error": (2, 2, "crc"), "oversize": (0, 1, "oversize"),
    "out_of_order": (1, 1, "order"), "interleaved": (0, 1, "order"),
    "rejoin_reference": (1, 1, "crc"), "intra_row_fail": (1, 0, "decode"),
    "move_slow_header": (2, 1, "crc"),
}


def states(case, s):
    return [entry["sources"][str(s)]["state"] for entry in case["mosaic_pictures"]
            if str(s) in entry["sources"]]


@pytest.mark.parametrize("name", case_names())
def test_counters_and_states(name):
    case, _, _, _ = casework.load(name)
    facts = CASE_FACTS.get(name, {})
    pictures = case["pictures"]
    shown = case["last_picture"] - case["first_picture"] + 1
    for s, counters in case["counters"].items():
        s = int(s)
        expected, received, sequence = facts.get(s, ({}, pictures, ["live"] * shown))
        nonzero = {k: v for k, v in counters.items() if v and k != "PICTURES"}
        assert nonzero == expected, f"source {s}"
        if name == "size_change" and s == 2:
            continue
        assert counters["PICTURES"] == received, f"source {s}"
        assert states(case, s) == sequence, f"source {s}"


@pytest.mark.parametrize("name", sorted(FIRST_FAULT))
def test_first_fault_reason(name):
    case, _, _, _ = casework.load(name)
    s, picture, reason = FIRST_FAULT[name]
    entry = [e for e in case["mosaic_pictures"] if e["picture"] == picture][0]
    assert entry["sources"][str(s)].get("reason") == reason


def test_late_previous_picture_within_j_is_shown():
    case, frames, writes, _ = casework.load("late_previous")
    layout = casework.programmed_layouts(writes)[0]
    port = casework.PortA(frames, layout)
    period = case["picture_period_cycles"] / 90e6
    late = case["late_j_cycles"] / 90e6
    starts, late_for = casework.timer(port, layout, period, late, 0, case["last_picture"])

    done = port.complete(0, 1, 4)
    assert starts[1] + period < done <= starts[1] + period + late, "source 0 is not late by < J"
    assert (0, 1) not in late_for and (1, 1) in late_for

    result = casework.replayed("late_previous")
    assert result.starts == pytest.approx(starts)
    assert case["mosaic_pictures"][1]["sources"]["0"]["use"] == "live"
    assert case["mosaic_pictures"][1]["sources"]["0"]["rows"] == 4


@pytest.mark.parametrize("name", ["grid4x4", "two_mosaics", "qp_seam", "tile_move",
                                  "move_slow_header", "stall", "stall_intra", "late_previous"])
def test_picture_timer(name):
    case, frames, writes, _ = casework.load(name)
    layout = casework.programmed_layouts(writes)[0]
    port = casework.PortA(frames, layout)
    period = case["picture_period_cycles"] / 90e6
    late = case["late_j_cycles"] / 90e6
    starts, late_for = casework.timer(port, layout, period, late, case["first_picture"],
                                      case["last_picture"])
    result = casework.replayed(name)
    assert result.starts == pytest.approx(starts)
    late_model = {(s, n) for s, parser in enumerate(result.parsers)
                  for n, pic in parser.pictures.items() if pic.fail_reason == "late"}
    assert late_model == late_for


def test_lane_reset_forces_an_idr():
    _, frames, writes, _ = casework.load("qp_seam")
    clean = casework.replayed("qp_seam")
    moment = (clean.starts[0] + clean.starts[1]) / 2
    result = casework.replay(frames, writes, [gateway.LaneReset(moment)])
    pictures = {p.number: p for p in result.pictures}
    assert [pictures[n].idr for n in (0, 1, 2)] == [True, True, False]
    assert all(k == gateway.INTRA_FILLER for row in pictures[1].expected for k in row)
    assert all(k == gateway.SKIP_FILLER for row in pictures[2].expected for k in row)
    kinds = [(n.picture, n.nal_type) for n in result.output if n.picture == 1]
    assert kinds[:3] == [(1, 7), (1, 8), (1, 9)]
    assert all(kind == 5 for _, kind in kinds[3:])


def test_lane_reset_after_part_of_a_picture():
    case, frames, writes, _ = casework.load("lane_reset_inflight")
    resets = cases.soft_resets(writes)
    assert [domain for domain, _, _ in resets] == ["lane"]
    _, start, _ = resets[0]
    result = casework.replayed("lane_reset_inflight")
    assert result.starts[3] < start < result.starts[4]
    numbers = [p.number for p in result.pictures]
    assert numbers == sorted(set(numbers))
    assert [p.idr for p in result.pictures] == [True, False, False, False, True, False, False]
    assert all(parser.counters.late_pictures == 0 for parser in result.parsers)

    # Without the reset the model keeps picture 4 a P picture.
    plain = casework.replay(frames, writes, [])
    assert not [p for p in plain.pictures if p.number == 4][0].idr


def test_register_program_resets_and_expectations():
    with open(os.path.join(CASES, "sys_reset_fetch", "registers.txt")) as handle:
        lines = handle.read().splitlines()
    control = [line for line in lines if line.startswith("write 0x002 ")]
    assert control[-2:] == ["write 0x002 0x00000101", "write 0x002 0x00000001"]
    expect = [line.split() for line in lines if line.startswith("expect ")]
    assert ["expect", "0x215", "0xFFFFFFFF", "0x00000006"] in expect
    assert lines.index("poll 0x200 0x00000001 0x00000000") < lines.index(" ".join(expect[0]))


def test_case_writer_refuses_unpredictable_resets():
    base = dict(pictures=4, sources=small_sources(2, 2601, intra_period=4),
                layouts=[(0, grid_layout(2, 1, 6, 4))], period_cycles=180_000,
                late_cycles=27_000)
    # a clk_sys reset while the sources are sending picture 1
    with pytest.raises(ValueError, match="clk_sys reset"):
        cases.build(Case("open", "", resets=[cases.SoftReset("sys", 1, 20e-6, 2e-6)], **base))
    # a clk_lane reset right at the start of picture 1
    with pytest.raises(ValueError, match="picture start"):
        cases.build(Case("start", "", resets=[cases.SoftReset("lane", 1, 0.0, 2e-6)], **base))
    # a clk_lane counter that the reset restarts
    with pytest.raises(ValueError, match="restarts"):
        cases.build(Case("count", "", resets=[cases.SoftReset("lane", 2, 0.3 * 2e-3, 2e-6)],
                         expect=[("MOSAIC_PICTURES", 0)], **base))


# Cases built in memory

def small_sources(count, seed, **options):
    return {s: SourceSpec(6, 4, seed + s, phase=0.05 + 0.004 * s, **options)
            for s in range(count)}


def test_row_over_the_row_limit(tmp_path):
    limit_bytes = source.row_bit_limit(4) // 8

    def pad_to(total):
        def edit(streams):
            nals = streams[0][1]
            index = [i for i, nal in enumerate(nals) if nal_type(nal) in (1, 5)][1]
            nals[index] = source.pad_slice(nals[index], total - len(nals[index]))
            assert 8 * sum(len(n) for n in nals if nal_type(n) in (1, 5)) < 533_333
        return edit

    case = Case("row_limit", "one slice over R(h), the picture under its limit", pictures=6,
                sources=small_sources(2, 2101, intra_period=4),
                layouts=[(0, grid_layout(2, 1, 6, 4))], period_cycles=180_000,
                late_cycles=27_000)

    over = casework.build(case, edit_streams=pad_to(limit_bytes + 1))
    assert over.map(1) == ["s12", "k6 s6", "k6 s6", "k6 s6"]
    assert [over.map(p) for p in (2, 3)] == [["k6 s6"] * 4] * 2
    assert over.map(4) == ["s12"] * 4
    assert over.result.parsers[0].counters.oversize == 1
    assert over.picture(1).outcomes[0].reason == "oversize"
    problems, checked = mosaicdec.check(over.write(str(tmp_path)))
    assert problems == [] and checked

    at_limit = casework.build(case, edit_streams=pad_to(limit_bytes))
    assert at_limit.map(1) == ["s12"] * 4
    assert at_limit.result.parsers[0].counters.oversize == 0


def test_failure_in_an_intra_row_outside_an_idr(tmp_path):
    sources = small_sources(3, 2201, intra_period=4)
    sources[2] = SourceSpec(6, 4, 2203, phase=0.058, intra_period=4, fragment_bytes=24)
    case = Case("intra_row_p", "sources fail in the middle of the rows of an intra picture",
                pictures=6, sources=sources, layouts=[(0, grid_layout(3, 1, 6, 4))],
                faults=[("syntax", 1, 4, 1), ("drop", 2, 4, 2, None, 1)],
                period_cycles=180_000, late_cycles=27_000)
    built = casework.build(case)
    column = int(built.notes[0].rsplit("column", 1)[1])
    assert 0 < column < 6

    picture = built.picture(4)
    assert not picture.idr
    kept = [column]
    for r in (2, 3):
        runs = built.map(4)[r].split()
        assert runs[0][0] == "s" and runs[1][0] == "k" and len(runs) == 2
        kept.append(int(runs[0][1:]) - 6)
    # a row below keeps no more columns than the row above, less only after its own fault
    assert kept[0] >= kept[1] >= kept[2] >= 0
    drops = sum(1 for upper, lower in zip(kept, kept[1:]) if lower < upper)
    assert built.result.parsers[1].counters.decode_errors == 1 + drops
    assert built.map(4)[:2] == ["s18", f"s{6 + column} k{6 - column} s6"]
    assert built.map(5) == ["s6 k12"] * 4

    path = built.write(str(tmp_path))
    problems, checked = mosaicdec.check(path)
    assert problems == [] and checked

    # every row of the mosaic's intra picture 4 is a P slice, with intra source macroblocks
    _, _, _, nals = casework.load(case.name, str(tmp_path))
    grid = Grid(18, 4)
    sps = SPS.from_nal([d for _, _, k, _, d in nals if k == 7][-1])
    pps = PPS.from_nal([d for _, _, k, _, d in nals if k == 8][-1])
    slices = [(k, d) for _, p, k, _, d in nals if p == 4 and k in (1, 5)]
    assert len(slices) == 4
    for kind, data in slices:
        header, _ = decode_slice(data, grid, sps, pps)
        assert kind == 1 and header.slice_type == 0
    assert grid.macroblock(0, 0).intra and grid.macroblock(6, 0).intra


def test_gaps_invalid_tiles_and_a_removed_tile(tmp_path):
    mosaics = (MosaicConfig(True, 14, 9, 0, 0x40), MosaicConfig())
    first = [SourceConfig() for _ in range(16)]
    first[0] = SourceConfig(True, 0, 0x10, 0, 0, 6, 4)
    first[1] = SourceConfig(True, 0, 0x11, 7, 1, 6, 4)
    first[2] = SourceConfig(True, 0, 0x12, 10, 5, 6, 4)
    first[3] = SourceConfig(True, 0, 0x13, 0, 5, 5, 4)
    second = list(first)
    second[1] = SourceConfig(False, 0, 0x11, 7, 1, 6, 4)
    case = Case("gaps", "gaps, a tile past the edge, a size mismatch and a removed tile",
                pictures=4, sources=small_sources(4, 2301, intra_period=8),
                layouts=[(0, Layout(mosaics, tuple(first))), (2, Layout(mosaics, tuple(second)))],
                period_cycles=180_000, late_cycles=27_000)
    built = casework.build(case)

    assert list(built.picture(0).tiles) == [(0, 0, 6, 4), (7, 1, 6, 4), (0, 5, 5, 4)]
    assert list(built.picture(2).tiles) == [(0, 0, 6, 4), (0, 5, 5, 4)]

    def expected(tiles, fill):
        rows = [[fill] * 14 for _ in range(9)]
        for x, y, w, h, letter in tiles:
            for r in range(y, y + h):
                for c in range(x, x + w):
                    rows[r][c] = letter
        return casework.runs(rows)

    assert built.map(0) == expected([(0, 0, 6, 4, "s"), (7, 1, 6, 4, "s")], "i")
    assert built.map(1) == expected([(0, 0, 6, 4, "s"), (7, 1, 6, 4, "s")], "k")
    assert built.map(2) == expected([(0, 0, 6, 4, "s"), (0, 5, 5, 4, "k")], "i")
    assert built.map(3) == expected([(0, 0, 6, 4, "s")], "k")
    assert built.picture(1).outcomes[3].state == gateway.MISMATCH

    path = built.write(str(tmp_path))
    problems, checked = mosaicdec.check(path)
    assert problems == [] and checked


# The stream parser, fed by hand

def parser_stream(width=3, height=2, pictures=2, seed=31, first=0):
    encoder = source.SourceEncoder(width, height, seed, intra_period=8, initial_qp=36,
                                   first_picture_number=first)
    stream = []
    for index in range(pictures):
        number = (first + index) & 0xFFFF
        row = 0
        for nal in encoder.next_picture():
            kind = nal_type(nal)
            stream.append((number, kind, row if kind in (1, 5) else 0, bytes(nal)))
            if kind in (1, 5):
                row += 1
    return stream


def fragments(stream, size=8):
    out = []
    sequence = 0
    for number, kind, row, nal in stream:
        pieces = fragment_nal(nal, 0x10, number, kind, row, sequence, max_payload=size)
        sequence += len(pieces)
        out.extend(pieces)
    return out


def feed(pieces):
    parser = gateway.SourceParser(0)
    for k, (header, payload) in enumerate(pieces):
        parser.fragment(header, payload, 0.001 * k)
    return parser


def test_parser_accepts_a_clean_stream():
    parser = feed(fragments(parser_stream()))
    assert parser.counters.pictures == 2
    for number in (0, 1):
        pic = parser.pictures[number]
        assert pic.complete_time is not None and pic.fail_time is None
        assert sorted(pic.slices) == [0, 1]


def first_slice_fragment(pieces, picture, row=0, index=1):
    matches = [k for k, (h, _) in enumerate(pieces)
               if h.picture == picture and h.nal_type in (1, 5) and h.row == row]
    return matches[index]


def corrupt_picture(pieces, picture=1):
    parser = feed(pieces)
    return parser, parser.pictures[picture]


def with_header(piece, **changes):
    header, payload = piece
    return type(header)(**{**vars(header), **changes}), payload


def test_parser_sequence_gap_and_repeat():
    pieces = fragments(parser_stream())
    k = first_slice_fragment(pieces, 1)
    parser, pic = corrupt_picture(pieces[:k] + pieces[k + 1:])
    assert pic.fail_reason == "gap" and parser.counters.sequence_gaps == 1
    assert parser.pictures[0].fail_time is None

    parser, pic = corrupt_picture(pieces[:k + 1] + [pieces[k]] + pieces[k + 1:])
    assert pic.fail_time is not None and parser.counters.sequence_gaps >= 1


@pytest.mark.parametrize("fault", ["length_valid", "nal_length", "past_end", "offset", "row",
                                   "picture", "version"])
def test_parser_fragment_faults(fault):
    pieces = fragments(parser_stream())
    k = first_slice_fragment(pieces, 1)
    header, payload = pieces[k]
    changes = {
        "length_valid": {"length_valid": False},
        "nal_length": {"nal_length": header.nal_length + 8},
        "past_end": {"nal_length": header.offset + len(payload) - 1},
        "offset": {"offset": header.offset + 1},
        "row": {"row": header.row + 1},
        "picture": {"picture": header.picture + 1},
        "version": {"version": 2},
    }
    pieces[k] = with_header(pieces[k], **changes[fault])
    parser, pic = corrupt_picture(pieces)
    assert pic.fail_time is not None and pic.complete_time is None

    # A fragment that claims picture 2 makes the rest of picture 1 stale.
    stale = sum(1 for h, _ in pieces[k + 1:] if h.picture == 1) if fault == "picture" else 0
    assert parser.counters.sequence_gaps == stale
    assert parser.pictures[0].fail_time is None and parser.counters.pictures == 1


def test_parser_new_nal_before_the_previous_ended():
    pieces = fragments(parser_stream())
    k = first_slice_fragment(pieces, 1, row=0)
    j = first_slice_fragment(pieces, 1, row=1, index=0)
    reordered = pieces[:k] + [pieces[j]] + pieces[k:j] + pieces[j + 1:]
    for position, (header, payload) in enumerate(reordered):
        reordered[position] = with_header((header, payload), sequence=position)
    parser, pic = corrupt_picture(reordered)
    assert pic.fail_time is not None and parser.counters.sequence_gaps == 0


def test_parser_crc_and_slice_order():
    stream = parser_stream()
    index = [i for i, item in enumerate(stream) if item[0] == 1 and item[1] in (1, 5)][0]
    number, kind, row, nal = stream[index]
    broken = list(stream)
    broken[index] = (number, kind, row, nal[:-1] + bytes([nal[-1] ^ 0x10]))
    parser, pic = corrupt_picture(fragments(broken))
    assert pic.fail_reason == "crc" and parser.counters.crc_errors == 1

    swapped = list(stream)
    swapped[index], swapped[index + 1] = swapped[index + 1], swapped[index]
    parser, pic = corrupt_picture(fragments(swapped))
    assert pic.fail_time is not None and pic.complete_time is None


def test_parser_resynchronizes_on_the_next_nal():
    stream = parser_stream(pictures=3)
    pieces = fragments(stream)
    k = first_slice_fragment(pieces, 1)
    parser = feed(pieces[:k] + pieces[k + 1:])
    assert parser.pictures[1].fail_time is not None
    assert parser.pictures[2].complete_time is not None
    assert parser.pictures[2].fail_time is None


# A fragment of an earlier picture, sent again with its old sequence number

def header_fragment(pieces, kind, picture):
    return [k for k, (h, _) in enumerate(pieces) if h.nal_type == kind and h.picture == picture][0]


def test_parser_drops_a_stale_parameter_set():
    # Picture 0's PPS again, right after picture 1's header. Taking it would
    # replace the PPS and restart the sequence from its old number.
    pieces = fragments(parser_stream(pictures=3))
    stale = pieces[header_fragment(pieces, NAL_PPS, 0)]
    k = header_fragment(pieces, NAL_PICTURE_HEADER, 1)
    parser = feed(pieces[:k + 1] + [stale] + pieces[k + 1:])
    assert parser.pps is parser.pictures[0].pps
    assert parser.counters.sequence_gaps == 1
    assert parser.pictures[1].fail_reason == "gap"
    assert parser.pictures[0].fail_time is None and parser.pictures[0].complete_time is not None
    assert parser.pictures[2].fail_time is None and parser.pictures[2].complete_time is not None


def test_parser_stale_fragment_inside_a_slice():
    pieces = fragments(parser_stream(pictures=3))
    stale = pieces[header_fragment(pieces, NAL_PICTURE_HEADER, 1)]
    k = first_slice_fragment(pieces, 2, index=0)
    parser = feed(pieces[:k + 1] + [stale] + pieces[k + 1:])
    assert parser.counters.sequence_gaps == 1
    assert parser.pictures[2].fail_reason == "gap"
    assert parser.pictures[1].fail_time is None and parser.pictures[1].complete_time is not None
    assert parser.counters.pictures == 2


def test_picture_numbers_compare_across_the_wrap():
    assert gateway.picture_before(0xFFFF, 0)
    assert gateway.picture_before(0x1234, 0x1235)
    assert not gateway.picture_before(0, 0xFFFF)
    assert not gateway.picture_before(7, 7)
    assert gateway.picture_before(0, 0x7FFF)
    assert not gateway.picture_before(0, 0x8000) and not gateway.picture_before(0x8000, 0)

    pieces = fragments(parser_stream(pictures=3, first=0xFFFF))
    assert parser_stream(pictures=3, first=0xFFFF)[-1][0] == 1
    assert feed(pieces).counters.pictures == 3

    stale = pieces[header_fragment(pieces, NAL_PICTURE_HEADER, 0xFFFF)]
    k = header_fragment(pieces, NAL_PICTURE_HEADER, 0)
    parser = feed(pieces[:k + 1] + [stale] + pieces[k + 1:])
    assert parser.counters.sequence_gaps == 1
    assert parser.pictures[0].fail_reason == "gap"
    assert parser.pictures[0xFFFF].fail_time is None
    assert parser.pictures[1].fail_time is None and parser.pictures[1].complete_time is not None


def test_parser_row_limit():
    stream = parser_stream(width=3, height=2)
    index = [i for i, item in enumerate(stream) if item[0] == 1 and item[1] in (1, 5)][0]
    number, kind, row, nal = stream[index]
    limit = source.row_bit_limit(2) // 8
    for size, corrupt in ((limit, False), (limit + 1, True)):
        padded = list(stream)
        padded[index] = (number, kind, row, bytes(source.pad_slice(nal, size - len(nal))))
        parser = feed(fragments(padded, 1400))
        assert (parser.pictures[1].fail_time is not None) == corrupt
        assert parser.counters.oversize == (1 if corrupt else 0)


# Faults that only the lane finds

class Picture:
    def __init__(self, number, intra=False):
        self.number = number
        self.intra = intra


def lane_slice(rows, height, number=5, refs=1, slice_type=0, override=None):
    width = len(rows)
    grid = Grid(width, height)
    for x, mb in enumerate(rows):
        grid.place(x, 0, mb)
    header = SliceHeader(0, slice_type, number, 0)
    if override:
        header.num_ref_idx_override, header.num_ref_idx_l0_active = 1, override
    pps = PPS(pic_init_qp=30, num_ref_idx_l0_default=refs)
    return encode_slice(grid, 0, header, pps), pps


def dense(width):
    ones = {(2, b): [1] * 16 for b in range(16)}
    return [Macroblock(kind="p16x16", qp=30, cbp_luma=15, partitions=[(0, 0, 0)],
                       blocks=dict(ones)) for _ in range(width)]


def test_lane_bin_limit():
    height = 200
    nal, pps = lane_slice(dense(4), height)
    assert 8 * len(nal) <= source.row_bit_limit(height), "the slice must pass the row limit"
    assert nal.bins > gateway.bin_limit(height)
    sps = SPS(4, height, max_num_ref_frames=4)
    row = decode_source_row(nal, Grid(4, height), 0, sps, pps, Picture(5), None, 4)
    assert row.error and row.valid < 4

    row = decode_source_row(nal, Grid(4, 6), 0, SPS(4, 6), pps, Picture(5), None, 4)
    assert row.error is None and row.valid == 4


def test_lane_slice_header_faults():
    mbs = [Macroblock(kind="p16x16", qp=30, partitions=[(0, 1, 1)])] * 3
    nal, pps = lane_slice(mbs, 2)
    sps = SPS(3, 2, max_num_ref_frames=2)
    assert decode_source_row(nal, Grid(3, 2), 0, sps, pps, Picture(5), None, 3).valid == 3
    for picture, grid_sps in ((Picture(6), sps), (Picture(5, intra=True), sps)):
        row = decode_source_row(nal, Grid(3, 2), 0, grid_sps, pps, picture, None, 3)
        assert row.error and row.valid == 0
    over, pps = lane_slice(mbs, 2, override=3)
    row = decode_source_row(over, Grid(3, 2), 0, sps, pps, Picture(5), None, 3)
    assert row.error and row.valid == 0


def test_lane_reference_barrier():
    mbs = [Macroblock(kind="p16x16", qp=30, partitions=[(0, 0, 0)]),
           Macroblock(kind="p16x16", qp=30, partitions=[(0, 2, 0)]),
           Macroblock(kind="p16x16", qp=30, partitions=[(1, 0, 0)]),
           Macroblock(kind="p16x16", qp=30, partitions=[(0, 0, 0)])]
    nal, pps = lane_slice(mbs, 2, number=10, refs=2)
    sps = SPS(4, 2)
    # picture 10 after a barrier at 9 may use ref_idx 0 only, after one at 8 also 1
    row = decode_source_row(nal, Grid(4, 2), 0, sps, pps, Picture(10), 9, 4)
    assert row.error and row.valid == 2
    row = decode_source_row(nal, Grid(4, 2), 0, sps, pps, Picture(10), 8, 4)
    assert row.error is None and row.valid == 4


def test_lane_stops_below_a_failed_column():
    mbs = [Macroblock(kind="p16x16", qp=30, partitions=[(0, 0, 0)])] * 5
    nal, pps = lane_slice(mbs, 2)
    row = decode_source_row(nal, Grid(5, 2), 0, SPS(5, 2), pps, Picture(5), None, 3)
    assert row.error is None and row.valid == 3


def test_lane_trailing_faults_fail_the_last_macroblock():
    mbs = [Macroblock(kind="p16x16", qp=30, partitions=[(0, 0, 0)])] * 3
    nal, pps = lane_slice(mbs, 2)
    padded = append_crc(bytes(nal[:-4]) + b"\x00\x04")
    row = decode_source_row(padded, Grid(3, 2), 0, SPS(3, 2), pps, Picture(5), None, 3)
    assert row.error and row.valid == 2

import filecmp
import hashlib
import os
import shutil
import subprocess
import sys

import pytest

import casework
from conftest import CASES, MODEL, ROOT, case_names, run_python
from mosaic import mosaicdec, slicecodec, syntax
from mosaic.headers import PPS, SPS, PictureHeader, Tile
from mosaic.slicecodec import parse_slice_header

NAMES = case_names()


@pytest.fixture(scope="module")
def loaded():
    cache = {}

    def get(name):
        if name not in cache:
            cache[name] = casework.load(name)
        return cache[name]
    return get


@pytest.fixture(scope="module")
def replayed():
    return casework.replayed


def test_cases_are_committed(committed_cases):
    expected = {"grid4x4", "single1080", "two_mosaics", "qp_seam", "tile_move",
                "move_slow_header", "stall", "stall_intra", "late_previous", "lost_datagram",
                "crc_error", "oversize", "out_of_order", "interleaved", "rejoin_reference",
                "intra_row_fail", "size_change"}
    assert expected <= set(committed_cases)


@pytest.mark.parametrize("name", NAMES)
def test_mosaic_decoder_check_passes(name):
    problems, checked = mosaicdec.check(os.path.join(CASES, name))
    assert problems == []
    assert checked > 0


def test_pure_python_rewrite_gives_the_same_mosaic():
    code = ("import hashlib, casework\n"
            "result = casework.replayed('qp_seam')\n"
            "print(hashlib.sha256(b''.join(n.data for n in result.output)).hexdigest())\n")
    pure = run_python(code, pure=True).strip()
    _, _, _, nals = casework.load("qp_seam")
    assert pure == hashlib.sha256(b"".join(n[4] for n in nals)).hexdigest()


def test_mosaic_decoder_command_line():
    env = dict(os.environ, PYTHONPATH=MODEL)
    result = subprocess.run([sys.executable, "-m", "mosaic.mosaicdec",
                             os.path.join(CASES, "qp_seam")], cwd=ROOT, env=env,
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.strip().splitlines()[-1].startswith("PASS")


@pytest.mark.parametrize("name", NAMES)
def test_replay_of_inputs_gives_expected_output(name, loaded, replayed):
    case, _, _, nals = loaded(name)
    result = replayed(name)
    produced = [(n.mosaic, n.picture & 0xFFFF, n.nal_type, n.row, n.data)
                for n in sorted(result.output, key=lambda n: n.mosaic)]
    assert produced == nals

    for s, counters in case["counters"].items():
        mine = result.parsers[int(s)].counters
        assert counters == {"SEQUENCE_GAPS": mine.sequence_gaps, "CRC_ERRORS": mine.crc_errors,
                            "OVERSIZE": mine.oversize, "LATE_PICTURES": mine.late_pictures,
                            "RING_OVERFLOWS": mine.ring_overflows, "PICTURES": mine.pictures,
                            "DECODE_ERRORS": mine.decode_errors}


def headers_by_picture(nals):
    """Per mosaic, the pictures in output order with their NAL units."""
    out = {}
    for m, picture, kind, row, data in nals:
        pictures = out.setdefault(m, [])
        if not pictures or pictures[-1][0] != picture:
            pictures.append((picture, []))
        pictures[-1][1].append((kind, row, data))
    return out


@pytest.mark.parametrize("name", NAMES)
def test_pps_tile_map_is_the_programmed_layout(name, loaded):
    case, _, writes, nals = loaded(name)
    programmed = casework.programmed_layouts(writes)
    assert len(programmed) == len(case["layouts"])
    for entry, layout in zip(case["layouts"], programmed):
        assert entry["mosaics"] == layout["mosaics"]
        assert {int(s): (v["mosaic"], v["stream"], Tile(v["x"], v["y"], v["width"], v["height"]))
                for s, v in entry["sources"].items()} == {
            s: (v["mosaic"], v["stream"], v["tile"]) for s, v in layout["sources"].items()}
    effective = casework.layouts_by_picture(case, writes)

    for m, pictures in headers_by_picture(nals).items():
        current = None
        for picture, units in pictures:
            layout = casework.layout_at(effective, picture)
            for kind, _, data in units:
                if kind == 8:
                    current = PPS.from_nal(data).tiles
            assert current is not None, f"mosaic {m} picture {picture} has no PPS"
            assert list(current) == casework.expected_pps_tiles(layout, m), (m, picture)


@pytest.mark.parametrize("name", NAMES)
def test_output_order_and_header_fields(name, loaded):
    case, _, writes, nals = loaded(name)
    programmed = casework.programmed_layouts(writes)
    period = [w.value for w in writes if w.address == 0x008][-1]
    previous_tiles = {}
    for m, pictures in headers_by_picture(nals).items():
        for index, (picture, units) in enumerate(pictures):
            kinds = [kind for kind, _, _ in units]
            header_at = kinds.index(9)
            assert kinds.count(9) == 1
            assert all(kind in (7, 8) for kind in kinds[:header_at])
            header = PictureHeader.from_nal(units[header_at][2])
            idr = header.picture_kind == 2
            assert (header.picture_kind, header.reference_barrier_flag) in ((0, 0), (2, 1))
            assert header.picture_number == picture
            if index == 0 or idr:
                assert kinds[:header_at] == [7, 8], "SPS and PPS before the first and IDR"
            tiles = [PPS.from_nal(d).tiles for k, _, d in units if k == 8]
            current = tiles[-1] if tiles else previous_tiles[m]
            if m in previous_tiles and current != previous_tiles[m]:
                assert tiles, "layout change without a PPS"
            previous_tiles[m] = current

            for kind, _, data in units:
                if kind == 7:
                    sps = SPS.from_nal(data)
                    config = [lay for lay in programmed if lay["mosaics"][m]["enable"]][-1]
                    assert (sps.seq_parameter_set_id, sps.max_num_ref_frames) == (0, 4)
                    assert sps.picture_period_ticks == period // 1000
                    assert sps.crop_bottom == config["mosaics"][m]["crop"]
                if kind == 8:
                    pps = PPS.from_nal(data)
                    assert (pps.pic_parameter_set_id, pps.seq_parameter_set_id) == (0, 0)
                    assert (pps.pic_init_qp, pps.num_ref_idx_l0_default) == (26, 4)

            slices = [(row, data) for kind, row, data in units[header_at + 1:]]
            assert all(kind in (1, 5) for kind in kinds[header_at + 1:])
            assert [row for row, _ in slices] == list(range(len(slices)))
            for row, data in slices:
                slice_header, _ = parse_slice_header(data)
                assert data[0] & 31 == (5 if idr else 1)
                assert slice_header.slice_type == (2 if idr else 0)
                assert slice_header.picture_number == picture
                assert slice_header.num_ref_idx_override == 0
                assert slice_header.pic_parameter_set_id == 0
                assert slice_header.first_mb_in_slice == row * (
                    len(mosaicdec.expand(case_map(case, m, picture)[0])))


def case_map(case, m, picture):
    for entry in case["mosaic_pictures"]:
        if entry["mosaic"] == m and entry["picture"] & 0xFFFF == picture:
            return entry["map"]
    raise KeyError((m, picture))


@pytest.mark.parametrize("name", NAMES)
def test_slice_qp_of_each_mosaic_row(name, loaded):
    case, frames, writes, nals = loaded(name)
    port = casework.port_a(frames, writes)
    effective = casework.layouts_by_picture(case, writes)

    for m, picture, kind, row, data in nals:
        if kind not in (1, 5):
            continue
        layout = casework.layout_at(effective, picture)
        header, _ = parse_slice_header(data)
        first = case_map(case, m, picture)[row].split()[0]
        owner = [(s, tile) for s, tile in casework.valid_tiles(layout, m)
                 if tile.x == 0 and tile.y <= row < tile.y + tile.height]
        expected = 26
        if first[0] == "s" and owner:
            s, tile = owner[0]
            source_slice = (port.nals.get((s, picture, 1, row - tile.y))
                            or port.nals[(s, picture, 5, row - tile.y)])
            pps_pictures = [p for (t, p, k, _) in port.nals if t == s and k == 8 and p <= picture]
            source_pps = PPS.from_nal(port.nals[(s, max(pps_pictures), 8, 0)][1])
            source_header, _ = parse_slice_header(source_slice[1])
            expected = source_header.slice_qp(source_pps)
        assert 26 + header.slice_qp_delta == expected, (m, picture, row)


@pytest.mark.parametrize("name", NAMES)
def test_capture_time_and_slice_size(name, loaded):
    case, frames, writes, nals = loaded(name)
    port = casework.port_a(frames, writes)
    effective = casework.layouts_by_picture(case, writes)
    ticks = [w.value for w in writes if w.address == 0x008][-1] // 1000

    known = {}
    for m, picture, kind, _, data in nals:
        if kind in (1, 5):
            assert 8 * len(data) < 1 << 20
        if kind != 9:
            continue
        layout = casework.layout_at(effective, picture)
        sent = [PictureHeader.from_nal(port.nals[(s, picture, 9, 0)][1]).capture_time
                for s, _ in casework.valid_tiles(layout, m) if (s, picture, 9, 0) in port.nals]
        header = PictureHeader.from_nal(data)
        if sent:
            assert header.capture_time == sent[0]
        elif m in known:
            last, time = known[m]
            assert header.capture_time == (time + (picture - last) * ticks) & 0xFFFFFFFF
        known[m] = picture, header.capture_time


@pytest.mark.parametrize("name", ["two_mosaics", "stall", "grid4x4"])
def test_running_row_numbers_and_segments(name, replayed):
    result = replayed(name)
    g = None
    for picture in result.pictures:
        for job in picture.jobs:
            if g is not None:
                assert job.g == g + 1
            g = job.g
            assert job.lane == job.g % 6
            x = 0
            for segment in job.segments:
                assert segment.x0 == x
                x += segment.width
            assert x == len(picture.expected[0])
    numbers = [(p.number, p.mosaic) for p in result.pictures]
    assert numbers == sorted(numbers)


# Expected macroblock kinds, from the faults each case injects

def rows_then(count, filler):
    return lambda r, c: "s" if r < count else filler


def cut(row, column, filler):
    return lambda r, c: filler if r >= row and c >= column else "s"


def whole(letter):
    return lambda r, c: letter


def late_rows(case, frames, writes, source, picture):
    layout = casework.programmed_layouts(writes)[0]
    port = casework.PortA(frames, layout)
    period = case["picture_period_cycles"] / 90e6
    late = case["late_j_cycles"] / 90e6
    starts, _ = casework.timer(port, layout, period, late, case["first_picture"],
                               case["last_picture"])
    return port.rows_by(source, picture, starts[picture] + period + late)


def failing_column(case):
    note = case["notes"][0]
    return int(note.rsplit("column", 1)[1])


def expectations(name, case, frames, writes):
    """Picture -> source -> kind(row, column), for every tile that is not all source."""
    k, i = "k", "i"
    table = {
        "grid4x4": {}, "single1080": {}, "two_mosaics": {}, "qp_seam": {},
        "tile_move": {2: {0: whole(i), 1: whole(i)}, 3: {0: whole(k), 1: whole(k)}},
        "move_slow_header": {1: {2: whole(k)}, 2: {2: whole(i)}, 3: {2: whole(k)}},
        "stall": {1: {1: rows_then(2, k)}, 2: {1: whole(k)}, 3: {1: whole(k)}},
        "stall_intra": {p: {1: whole(k)} for p in range(2, 8)},
        "lost_datagram": {1: {3: rows_then(2, k)}, 2: {3: whole(k)}, 3: {3: whole(k)}},
        "crc_error": {2: {2: rows_then(1, k)}, 3: {2: whole(k)}},
        "oversize": {p: {0: whole(k)} for p in (1, 2, 3)},
        "out_of_order": {1: {1: rows_then(2, k)}, 2: {1: whole(k)}, 3: {1: whole(k)}},
        "interleaved": {1: {0: rows_then(1, k)}, 2: {0: whole(k)}, 3: {0: whole(k)}},
        "rejoin_reference": {1: {1: whole(k)}, 2: {1: whole(k)}, 4: {1: cut(1, 2, k)},
                             5: {1: whole(k)}},
        "size_change": {2: {0: whole(i), 1: whole(i), 2: whole(i)},
                        3: {0: whole(k), 1: whole(k), 2: whole(k)}},
        "silent_sources": {p: {0: whole(k), 1: whole(k)} for p in (3, 4, 5, 8)},
        "silent_commit": {3: {0: whole(k), 1: whole(k)}, 4: {0: whole(k), 1: whole(k)},
                          5: {2: whole(i)}, 8: {2: whole(k)}},
        "late_rejoin": {p: {1: whole(k)} for p in (1, 2, 3)},
        "late_rejoin_wide": {1: {1: whole(k)}},
        "stall_live": {2: {3: whole(k)}, 3: {s: whole(k) for s in (1, 2, 3)},
                       4: {s: whole(k) for s in (1, 2, 3)}},
        "many_segments": {},
        "pictures_count": {1: {1: whole(k)}, 2: {0: whole(k), 1: whole(k)}},
        "two_lane_errors": {2: {0: rows_then(1, k)}, 3: {0: whole(k)},
                            5: {0: cut(1, 2, k), 1: cut(1, 0, k)},
                            6: {0: whole(k), 1: whole(k)}},
        "lane_reset_inflight": {}, "sys_reset_fetch": {},
        "sys_reset_header": {p: {s: whole(k) for s in range(4)} for p in range(11, 15)},
        "sys_reset_behind": {p: {s: whole(k) for s in range(4)} for p in range(10, 14)},
        "sys_reset_lost_rows": {3: {0: rows_then(1, k)}, 4: {0: whole(k)}},
        "sys_reset_queued": {3: {0: whole(k), 1: whole(k)}},
        "mismatch_rejoin": {p: {0: whole(k)} for p in (2, 3)},
        "mismatch_rejoin_order": {p: {0: whole(k)} for p in (2, 3)},
        "join_latency": {3: {1: whole(i)}, 4: {1: whole(k)}, 5: {1: whole(k)}},
        "stopped_latency": {p: {1: whole(k)} for p in range(2, 8)},
        "join_latency_lane_reset": {3: {2: whole(i), 3: whole(i)},
                                    **{p: {2: whole(k), 3: whole(k)} for p in (4, 5, 6)}},
        "late_pictures_count": {p: {1: whole(k)} for p in (3, 4, 5)},
        "bin_limit": {502: {0: cut(1, 3, k)}, 503: {0: whole(k)},
                      504: {0: cut(2, 3, k), 1: cut(67, 0, k)},
                      505: {0: whole(k), 1: whole(k)}},
    }
    if name == "late_previous":
        used = late_rows(case, frames, writes, 1, 1)
        assert 0 < used < 4, "source 1 should have some rows of picture 1 in time"
        table[name] = {1: {1: rows_then(used, k)}, 2: {1: whole(k)}, 3: {1: whole(k)}}
    if name == "intra_row_fail":
        column = failing_column(case)
        table[name] = {0: {1: cut(1, column, i), 2: rows_then(2, i)},
                       1: {1: whole(k), 2: whole(k)}, 2: {1: whole(k), 2: whole(k)}}
    return table[name]


@pytest.mark.parametrize("name", NAMES)
def test_macroblock_kinds_follow_the_faults(name, loaded):
    case, frames, writes, _ = loaded(name)
    if name not in ("grid4x4", "single1080", "two_mosaics", "qp_seam", "tile_move",
                    "move_slow_header", "stall", "stall_intra", "lost_datagram", "crc_error",
                    "oversize", "out_of_order", "interleaved", "rejoin_reference",
                    "size_change", "late_previous", "intra_row_fail", "silent_sources",
                    "silent_commit", "late_rejoin", "stall_live", "many_segments",
                    "pictures_count", "two_lane_errors", "lane_reset_inflight",
                    "sys_reset_fetch", "late_rejoin_wide", "mismatch_rejoin",
                    "mismatch_rejoin_order", "join_latency", "stopped_latency",
                    "join_latency_lane_reset", "late_pictures_count", "sys_reset_header",
                    "sys_reset_behind", "sys_reset_lost_rows", "sys_reset_queued",
                    "bin_limit"):
        pytest.fail(f"case {name} has no expected macroblock kinds here")
    table = expectations(name, case, frames, writes)
    effective = casework.layouts_by_picture(case, writes)
    previous_tiles = {}
    for entry in case["mosaic_pictures"]:
        m, picture = entry["mosaic"], entry["picture"]
        layout = casework.layout_at(effective, picture)
        config = layout["mosaics"][m]
        rules = table.get(picture, {})

        def kind(s, r, c):
            rule = rules.get(s)
            return rule(r, c) if rule else "s"
        # A gap has a reference only while the tile list stays the same.
        tiles = casework.valid_tiles(layout, m)
        gap = "i" if entry["idr"] or previous_tiles.get(m) != tiles else "k"
        previous_tiles[m] = tiles
        expected = casework.map_of(config["width"], config["height"], tiles, kind, gap)
        assert entry["map"] == casework.runs(expected), (m, picture)


def test_intra_source_macroblocks_in_p_rows():
    # Intra pictures of live sources outside an IDR still go into P slices.
    case, _, _, nals = casework.load("stall_intra")
    intra_picture = [e for e in case["mosaic_pictures"] if e["picture"] == 4][0]
    assert not intra_picture["idr"]
    slices = [data for _, p, kind, _, data in nals if p == 4 and kind in (1, 5)]
    assert slices and all(parse_slice_header(d)[0].slice_type == 0 for d in slices)


# The case files regenerate identically

@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    out = tmp_path_factory.mktemp("cases")
    env = dict(os.environ, PYTHONPATH=MODEL)
    env.pop("MOSAIC_PURE_PYTHON", None)
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "make_cases.py"),
                             "--out", str(out)], cwd=ROOT, env=env, capture_output=True,
                            text=True, timeout=900)
    assert result.returncode == 0, result.stdout + result.stderr
    return out


@pytest.mark.parametrize("name", NAMES)
def test_case_files_regenerate_identically(name, regenerated):
    fresh = os.path.join(regenerated, name)
    assert os.path.isdir(fresh), f"make_cases.py no longer writes {name}"
    files = sorted(os.listdir(os.path.join(CASES, name)))
    assert files == sorted(os.listdir(fresh))
    _, mismatch, errors = filecmp.cmpfiles(os.path.join(CASES, name), fresh, files,
                                           shallow=False)
    assert (mismatch, errors) == ([], [])


def test_generator_writes_no_uncommitted_case(regenerated):
    assert sorted(os.listdir(regenerated)) == NAMES


@pytest.mark.parametrize("name", NAMES)
def test_case_files_name_their_generator(name):
    folder = os.path.join(CASES, name)
    for file in ("frames.txt", "registers.txt", "expected.txt"):
        with open(os.path.join(folder, file)) as handle:
            first = handle.readline()
        assert first.startswith("#") and "make_cases.py" in first, file
    with open(os.path.join(folder, "case.json")) as handle:
        assert "make_cases.py" in handle.read(200)


# A rewrite that keeps the source view at one seam macroblock must fail the check

def source_view_rewrite(monkeypatch, frames, writes, width, seams, mode):
    """Replay with one inter macroblock at a seam coded against its source-view neighbors.

    Mode "view" hides the left and top-left neighbors from every decision of that
    macroblock. Mode "predictor" hides them from the motion-vector predictor only, so
    the mosaic still decodes and only the vectors come out wrong.
    """
    real_encode = slicecodec.encode_macroblock
    real_predict = syntax._Neighbors.predict_mv
    changed = []
    active = []

    def predict(self, code, part, ref):
        right = real_predict(self, code, part, ref)
        if not active:
            return right
        kept = self.A, self.D
        self.A = self.D = None
        try:
            wrong = real_predict(self, code, part, ref)
        finally:
            self.A, self.D = kept
        if wrong != right:
            changed.append(active[0])
        return wrong

    def encode(enc, grid, x, y, mb, state):
        if not (grid.width == width and x in seams and y > 0 and mb.kind.startswith("p")
                and not changed):
            return real_encode(enc, grid, x, y, mb, state)
        if mode == "predictor":
            active.append((x, y, mb.kind))
            try:
                return real_encode(enc, grid, x, y, mb, state)
            finally:
                active.clear()
        changed.append((x, y, mb.kind))
        seen = grid.neighbor
        grid.neighbor = lambda nx, ny: None if nx == x - 1 and ny in (y, y - 1) else seen(nx, ny)
        try:
            return real_encode(enc, grid, x, y, mb, state)
        finally:
            del grid.neighbor

    monkeypatch.setattr(slicecodec, "encode_macroblock", encode)
    monkeypatch.setattr(syntax._Neighbors, "predict_mv", predict)
    result = casework.replay(frames, writes)
    monkeypatch.undo()
    return result, changed


@pytest.mark.parametrize("mode", ["view", "predictor"])
def test_check_fails_on_a_source_view_rewrite(tmp_path, monkeypatch, loaded, mode):
    name = "two_mosaics"
    case, frames, writes, _ = loaded(name)
    width = case["layouts"][0]["mosaics"][0]["width"]
    seams = {int(v["x"]) for v in case["layouts"][0]["sources"].values()} - {0}
    result, changed = source_view_rewrite(monkeypatch, frames, writes, width, seams, mode)
    assert changed, "no inter macroblock at a seam whose rewrite changes"

    copy = tmp_path / name
    shutil.copytree(os.path.join(CASES, name), copy)
    with open(copy / "expected.txt", "w") as out:
        for nal in sorted(result.output, key=lambda n: n.mosaic):
            out.write(f"{nal.mosaic} {nal.picture & 0xFFFF} {nal.nal_type} {nal.row} "
                      f"{nal.data.hex()}\n")
    problems, _ = mosaicdec.check(str(copy))
    assert problems, f"the check passed a source-view rewrite at {changed[0]}"
    if mode == "predictor":
        x, y, _ = changed[0]
        assert any(f"({x}, {y})" in problem and "differs" in problem for problem in problems)

    problems, checked = mosaicdec.check(os.path.join(CASES, name))
    assert problems == [] and checked

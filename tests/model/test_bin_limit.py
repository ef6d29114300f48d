import pytest

import casework
from mosaic import gateway, schedule
from mosaic.gateway import SKIP_FILLER, SOURCE, decode_source_row
from mosaic.grid import Grid
from mosaic.headers import PPS, SPS, PictureHeader
from mosaic.slicecodec import decode_slice

NAME = "bin_limit"
HEIGHT = 68
LIMIT = 10_980
PICTURES = range(500, 505)
WIDTH = {0: 6, 1: 2}

# Rows whose bins the case sets, as (source, picture, row): the columns the lane
# keeps, and the bins it has counted when it stops (before the failing
# end_of_slice_flag, or after the final one)
CRAFTED = {
    (0, 502, 1): (3, 10_981),
    (0, 504, 2): (3, None),
    (1, 504, 67): (0, 10_981),
    (1, 502, 0): (2, 10_980),
    (1, 503, 2): (2, 10_981),
}
# The last column whose end_of_slice_flag the lane checks before it stops, and the
# bins before that flag
CHECKED = {
    (0, 502, 1): (2, None),
    (0, 504, 2): (2, LIMIT),
    (1, 502, 0): (0, None),
    (1, 503, 2): (0, None),
}


class Picture:
    def __init__(self, number, intra):
        self.number = number
        self.intra = intra


@pytest.fixture(scope="module")
def loaded():
    case, frames, writes, _ = casework.load(NAME)
    return case, writes, casework.port_a(frames, writes)


@pytest.fixture(scope="module")
def result():
    return casework.replayed(NAME)


def intra(s, number):
    return number in (500, 501) or (s, number) == (0, 504)


def slice_nal(port, s, number, row):
    return port.nals[(s, number, 5 if number == 500 else 1, row)][1]


def parameter_sets(port, s, number):
    sps = pps = None
    for earlier in range(PICTURES[0], number + 1):
        if (s, earlier, 7, 0) in port.nals:
            sps = SPS.from_nal(port.nals[(s, earlier, 7, 0)][1])
            pps = PPS.from_nal(port.nals[(s, earlier, 8, 0)][1])
    return sps, pps


def lane_row(port, s, number, row, columns=None):
    """A row as the lane decodes it, the rows above decoded whole first."""
    sps, pps = parameter_sets(port, s, number)
    grid = Grid(sps.width_in_mbs, sps.height_in_mbs)
    picture = Picture(number, intra(s, number))
    for y in range(row):
        above = decode_source_row(slice_nal(port, s, number, y), grid, y, sps, pps, picture,
                                  None, sps.width_in_mbs)
        assert above.error is None, (s, number, y)
    return decode_source_row(slice_nal(port, s, number, row), grid, row, sps, pps, picture,
                             None, columns or sps.width_in_mbs)


def mosaic_picture(result, number):
    return next(p for p in result.pictures if p.number == number)


def test_limits_of_a_68_row_source():
    assert schedule.row_limit_bits(HEIGHT) == 7_843
    assert gateway.bin_limit(HEIGHT) == LIMIT == (14 * 7_843) // 10


def test_case_setup(loaded, result):
    case, writes, port = loaded
    assert (case["picture_period_cycles"], case["late_j_cycles"]) == (36_000, 7_200)
    assert case["first_picture"] == PICTURES[0]
    layout = casework.programmed_layouts(writes)[0]
    assert (layout["mosaics"][0]["width"], layout["mosaics"][0]["height"]) == (8, HEIGHT)
    tiles = {s: (v["stream"], v["tile"]) for s, v in layout["sources"].items()}
    assert tiles == {0: (0x10, (0, 0, 6, HEIGHT)), 1: (0x11, (6, 0, 2, HEIGHT))}

    # IDR, intra and P pictures, parameter sets before every intra picture
    kinds = {(s, n): PictureHeader.from_nal(port.nals[(s, n, 9, 0)][1]).picture_kind
             for s in (0, 1) for n in PICTURES}
    assert [kinds[(0, n)] for n in PICTURES] == [2, 1, 0, 0, 1]
    assert [kinds[(1, n)] for n in PICTURES] == [2, 1, 0, 0, 0]
    for s, number in kinds:
        assert ((s, number, 7, 0) in port.nals) == intra(s, number)

    # every picture within the first 35 % of its period, and the header of intra
    # picture 504 of source 0 by start(504) + J with 5 % of a period to spare
    period = case["picture_period_cycles"] / gateway.LANE_HZ
    for s, number in kinds:
        times = [t for t, source, h in port.datagrams if source == s and h.picture == number]
        assert max(times) - result.starts[number] <= 0.35 * period, (s, number)
    late = case["late_j_cycles"] / gateway.LANE_HZ
    header_time = result.parsers[0].pictures[504].header_time
    assert header_time <= result.starts[504] + late - 0.05 * period


@pytest.mark.parametrize("key", sorted(CRAFTED))
def test_crafted_slice_bins(loaded, key):
    _, _, port = loaded
    kept, stop = CRAFTED[key]
    row = lane_row(port, *key)
    assert row.valid == kept
    if kept < WIDTH[key[0]]:
        assert row.error == f"slice exceeds {LIMIT} bins"
        assert row.bins > LIMIT
    else:
        assert row.error is None
    if stop is not None:
        assert row.bins == stop

    # Stopped after a column, the lane has counted that column's flag too.
    if key in CHECKED:
        column, before = CHECKED[key]
        counted = lane_row(port, *key, columns=column + 1)
        assert counted.error is None and counted.valid == column + 1
        assert counted.bins - 1 <= LIMIT
        if before is not None:
            assert counted.bins - 1 == before

    nal = slice_nal(port, *key)
    assert 8 * len(nal) <= schedule.row_limit_bits(HEIGHT)
    if key == (0, 502, 1):
        assert len(nal) == 756


def test_other_slices_are_well_within_the_limits(loaded):
    _, _, port = loaded
    for s in (0, 1):
        for number in PICTURES:
            sps, pps = parameter_sets(port, s, number)
            grid = Grid(sps.width_in_mbs, sps.height_in_mbs)
            bits = 0
            for row in range(HEIGHT):
                nal = slice_nal(port, s, number, row)
                _, bins = decode_slice(nal, grid, sps, pps)
                bits += 8 * len(nal)
                if (s, number, row) not in CRAFTED:
                    assert bins <= LIMIT // 2, (s, number, row)
                    assert 8 * len(nal) <= schedule.row_limit_bits(HEIGHT) // 2
            assert bits <= schedule.PICTURE_BITS


def test_tiles_of_each_picture(result):
    whole = [SOURCE] * 8
    for number in (500, 501):
        assert mosaic_picture(result, number).expected == [whole] * HEIGHT

    # Row 1 of source 0 fails at column 3, and the failed entries carry it down the tile.
    failed = [SOURCE] * 3 + [SKIP_FILLER] * 3 + [SOURCE] * 2
    assert mosaic_picture(result, 502).expected == [whole] + [failed] * (HEIGHT - 1)

    assert mosaic_picture(result, 503).expected == [[SKIP_FILLER] * 6 + [SOURCE] * 2] * HEIGHT

    # Source 0 rejoins and fails from column 3 of row 2, source 1 in its last row.
    last = [SOURCE] * 3 + [SKIP_FILLER] * 5
    assert mosaic_picture(result, 504).expected == ([whole] * 2 + [failed] * (HEIGHT - 3)
                                                    + [last])


def test_outcomes_counters_and_states(result):
    outcome = {(p.number, s): o for p in result.pictures for s, o in p.outcomes.items()}
    states = {key: gateway.STATE_NAMES[o.state] for key, o in outcome.items()}

    assert (outcome[(502, 0)].use, outcome[(502, 0)].reason) == ("live", "decode")
    assert outcome[(502, 0)].columns == {row: 3 for row in range(1, HEIGHT)}
    assert (outcome[(503, 0)].use, outcome[(503, 0)].rows) == ("waiting", 0)
    assert (outcome[(504, 0)].use, outcome[(504, 0)].reason) == ("rejoin", "decode")
    assert outcome[(504, 0)].columns == {row: 3 for row in range(2, HEIGHT)}
    assert [states[(n, 0)] for n in PICTURES] == ["live", "live", "corrupt", "corrupt",
                                                  "corrupt"]

    for number in (502, 503):
        assert (outcome[(number, 1)].columns, outcome[(number, 1)].reason) == ({}, None)
    assert outcome[(504, 1)].columns == {HEIGHT - 1: 0}
    assert outcome[(504, 1)].reason == "decode"
    assert [states[(n, 1)] for n in PICTURES] == ["live"] * 4 + ["corrupt"]

    # DECODE_ERRORS counts one slice in each picture that fails in a lane
    failures = {s: [n for n in PICTURES if outcome[(n, s)].reason == "decode"] for s in (0, 1)}
    assert failures == {0: [502, 504], 1: [504]}
    assert [result.parsers[s].counters.decode_errors for s in (0, 1)] == [2, 1]


def test_registers_read_by_the_top_level_run():
    expects = casework.read_expects(casework.registers_path(NAME))
    corrupt = gateway.CORRUPT
    assert sorted(expects) == [(0x100, 0x7, corrupt), (0x101, 0x7, corrupt),
                               (0x280, 0xFFFFFFFF, 2), (0x281, 0xFFFFFFFF, 1)]

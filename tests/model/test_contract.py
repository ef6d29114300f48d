import math
import random

import pytest

from mosaic import gateway, schedule, source
from mosaic.grid import Grid
from mosaic.headers import PPS, SPS, PictureHeader, nal_type
from mosaic.slicecodec import decode_slice, parse_slice_header

PICTURE_BITS = 533_333
PICTURE_BINS = 746_666
LANE_RATE = 90e6 * 0.85
PERIOD = 1 / 30


def row_limit(height):
    return min(PICTURE_BITS // height, 95_000 // math.ceil(height / 6))


@pytest.mark.parametrize("height, bits, bins", [
    (34, 15_686, 21_960), (45, 11_851, 16_591), (68, 7_843, 10_980), (30, 17_777, 24_887),
    (6, 88_888, 124_443), (7, 47_500, 66_500), (126, 4_232, 5_924), (1, 95_000, 133_000)])
def test_row_limit_values(height, bits, bins):
    assert row_limit(height) == bits
    assert schedule.row_limit_bits(height) == bits
    assert source.row_bit_limit(height) == bits
    assert source.row_bin_limit(height) == bins
    assert gateway.bin_limit(height) == bins
    assert bins == math.floor(1.4 * bits)


@pytest.mark.parametrize("height, largest", [(34, 533_324), (45, 533_295), (68, 533_324),
                                             (30, 533_310), (7, 332_500)])
def test_largest_picture_under_the_row_limit(height, largest):
    assert height * row_limit(height) == largest <= PICTURE_BITS


# Sources from the endpoint model

SOURCES = [
    # width, height, seed, rate, intra period, initial QP, pictures
    (60, 34, 9001, PICTURE_BITS, 30, 30, 3),
    (40, 7, 5, PICTURE_BITS, 3, 4, 5),
    (12, 30, 17, PICTURE_BITS, 2, 2, 3),
    (8, 6, 23, 40_000, 4, 20, 6),
]


@pytest.fixture(scope="module", params=SOURCES, ids=lambda s: f"{s[0]}x{s[1]}")
def coded_source(request):
    width, height, seed, rate, period, qp, count = request.param
    encoder = source.SourceEncoder(width, height, seed, rate_bits=rate, intra_period=period,
                                   initial_qp=qp)
    pictures = []
    for _ in range(count):
        pictures.append((encoder.next_picture(), dict(encoder.stats)))
    return width, height, pictures


def test_source_keeps_the_row_and_picture_limits(coded_source):
    _, height, pictures = coded_source
    bits_limit = row_limit(height)
    bins_limit = 14 * bits_limit // 10
    for nals, stats in pictures:
        slices = [nal for nal in nals if nal_type(nal) in (1, 5)]
        assert len(slices) == height
        bits = [8 * len(nal) for nal in slices]
        bins = [nal.bins for nal in slices]
        assert max(bits) <= bits_limit
        assert max(bins) <= bins_limit
        assert sum(bits) <= PICTURE_BITS
        assert sum(bins) <= PICTURE_BINS
        assert 10 * sum(bins) <= 14 * sum(bits), "picture above 1.4 bins per bit"
        assert stats["row_bits"] == bits and stats["row_bins"] == bins


def test_source_pictures_decode_with_their_counts(coded_source):
    width, height, pictures = coded_source
    sps = pps = None
    last_intra = None
    for number, (nals, _) in enumerate(pictures):
        kinds = [nal_type(nal) for nal in nals]
        header = PictureHeader.from_nal(nals[kinds.index(9)])
        intra = header.picture_kind != 0
        if intra:
            assert kinds[:3] == [7, 8, 9], "SPS and PPS before every intra picture"
            sps, pps = SPS.from_nal(nals[0]), PPS.from_nal(nals[1])
            assert (sps.width_in_mbs, sps.height_in_mbs) == (width, height)
            assert sps.max_num_ref_frames <= 4
            assert header.reference_barrier_flag == 1
            last_intra = number
        assert header.picture_number == number
        grid = Grid(width, height)
        for nal in nals[kinds.index(9) + 1:]:
            slice_header, _ = parse_slice_header(nal)
            assert slice_header.picture_number == number
            if intra:
                assert slice_header.slice_type == 2
            _, bins = decode_slice(nal, grid, sps, pps, max_bins=14 * row_limit(height) // 10)
            assert bins == nal.bins
        for y in range(height):
            for mb in grid.row(y):
                for ref, _, _ in mb.partitions:
                    assert ref <= number - 1 - last_intra, "reference before the last intra"


def test_some_source_rows_reach_the_limit():
    encoder = source.SourceEncoder(40, 7, 5, rate_bits=PICTURE_BITS, intra_period=3,
                                   initial_qp=4)
    nals = encoder.next_picture()
    bits = [8 * len(nal) for nal in nals if nal_type(nal) in (1, 5)]
    assert max(bits) > 0.9 * row_limit(7), "the encoder never came near the row limit"


# Lane schedule

def lane_schedule(rows, rate, lanes=6):
    """Lane g mod 6. Row g waits at column x until row g-1 has passed it.

    A row passes its own columns as it writes them and every column once it
    has finished. It finishes when its last macroblock is written and row
    g-1 has finished, and only then does its lane take the next row.
    """
    lane_free = [0.0] * lanes
    written = []
    finish = []
    for g, row in enumerate(rows):
        def passed(x):
            if g == 0:
                return 0.0
            return written[g - 1][x] if x < len(written[g - 1]) else finish[g - 1]

        time = lane_free[g % lanes]
        times = []
        for x, bins in enumerate(row):
            time = max(time, passed(x)) + bins / rate
            times.append(time)
        end = max([time] + finish[-1:])
        lane_free[g % lanes] = end
        written.append(times)
        finish.append(end)
    return finish


def mosaic_rows(columns, tile_rows, width, height, bins):
    rows = []
    for y in range(tile_rows * height):
        row = []
        for c in range(columns):
            s = (y // height) * columns + c
            row += [bins(s, y % height) / width] * width
        rows.append(row)
    return rows


def model_time(rows, rate=LANE_RATE):
    return schedule.run([schedule.Row(list(r)) for r in rows], rate=rate).makespan


def test_schedule_hand_example():
    rows = [[1.0, 1.0]] * 3
    assert lane_schedule(rows, 1.0, lanes=2) == [2.0, 3.0, 4.0]
    result = schedule.run([schedule.Row([1.0, 1.0]) for _ in range(3)], lanes=2, rate=1.0)
    assert result.finish == [2.0, 3.0, 4.0]
    assert result.start == [0.0, 1.0, 2.0]


def test_schedule_row_above_narrower_or_wider():
    # Row 1 writes its two columns by 3 but finishes only with row 0 at 4.
    # Row 2 waits for it at columns 2 and 3. Letting row 1 finish at 3 gave
    # [4, 3, 6], with row 1 done before the row above it, which is the
    # store overwrite of counterexample C1.
    rows = [[1.0] * 4, [1.0] * 2, [1.0] * 4]
    assert lane_schedule(rows, 1.0) == [4.0, 4.0, 6.0]
    result = schedule.run([schedule.Row(list(r)) for r in rows], rate=1.0)
    assert result.finish == [4.0, 4.0, 6.0]
    assert result.start == [0.0, 1.0, 2.0]


def test_schedule_narrow_row_below_a_narrow_row():
    # Rows 1 and 2 are both narrow, and both finish with row 0.
    rows = [[1.0] * 4, [1.0] * 2, [1.0] * 2, [1.0] * 4]
    assert lane_schedule(rows, 1.0) == [4.0, 4.0, 4.0, 7.0]
    result = schedule.run([schedule.Row(list(r)) for r in rows], rate=1.0)
    assert result.finish == [4.0, 4.0, 4.0, 7.0]


def test_schedule_lane_waits_for_a_slow_wider_row():
    # Three lanes, as in the wavefront model's C1 trace. Row 1 is slow in
    # columns 2 and 3, and row 2 is a one-row mosaic of two columns. Row 2
    # finishes with row 1 at 13, so lane 2 is busy until then, and row 3 on
    # lane 0 waits for it at columns 2 and 3. Finishing row 2 at 4 gave
    # [4, 13, 4, 8], where row 3 rewrites lane 0's entry 2 at 7, before row 1
    # has passed column 2 at 8.
    rows = [[1.0] * 4, [1.0, 1.0, 5.0, 5.0], [1.0] * 2, [1.0] * 4]
    assert lane_schedule(rows, 1.0, lanes=3) == [4.0, 13.0, 13.0, 15.0]
    result = schedule.run([schedule.Row(list(r)) for r in rows], lanes=3, rate=1.0)
    assert result.finish == [4.0, 13.0, 13.0, 15.0]
    assert result.start == [0.0, 1.0, 2.0, 4.0]
    assert result.finish == sorted(result.finish)


def test_schedule_agrees_with_the_start_rule():
    rng = random.Random(8)
    for trial in range(40):
        mixed = trial % 2 == 1
        width = rng.randint(1, 12)
        rows = [[rng.choice((0.0, 1.0, 5.0, rng.random()))
                 for _ in range(rng.randint(1, 12) if mixed else width)]
                for _ in range(rng.randint(1, 30))]
        mine = lane_schedule(rows, 2.0)
        theirs = schedule.run([schedule.Row(list(r)) for r in rows], rate=2.0)
        assert theirs.finish == pytest.approx(mine)


def concentrated(source_index, row):
    return PICTURE_BINS / 3 if 10 <= row <= 12 else 0.0


def test_s1_concentrated_rows_overrun_the_lanes():
    rows = mosaic_rows(4, 4, 60, 34, concentrated)
    assert sum(map(sum, rows)) == pytest.approx(16 * PICTURE_BINS)
    assert max(map(sum, rows)) == pytest.approx(995_555, abs=1)

    at_full_rate = max(lane_schedule(rows, 90e6))
    assert at_full_rate == pytest.approx(0.0442, abs=0.001)
    assert model_time(rows, 90e6) == pytest.approx(at_full_rate)

    assert model_time(rows) == pytest.approx(0.0525, abs=0.0001)
    assert model_time(rows) > 0.026


def test_balanced_lane_time():
    budget = 16 * PICTURE_BINS / (6 * LANE_RATE)
    assert budget == pytest.approx(0.0260, abs=0.00005)
    assert 2 * PERIOD - 2 * 0.026 == pytest.approx(0.0146, abs=0.0001)
    assert PERIOD - 0.026 == pytest.approx(0.0073, abs=0.0001)
    assert 450_000 / 90e6 < PERIOD - 0.026 - 0.0002

    # worst L under the row limit: 16 sources, 95,000 bits a chain
    worst = 16 * 1.4 * 95_000 / LANE_RATE
    assert worst == pytest.approx(0.0278, abs=0.00005)
    assert 450_000 / 90e6 < PERIOD - worst - 0.0002


@pytest.mark.parametrize("layout, expected", [
    ((4, 4, 60, 34), 0.0264),
    ((4, 4, 60, 30), 0.0261),
    ((16, 1, 15, 126), 0.0260),
    ((4, 4, 60, 6), 0.0262),
    ((16, 1, 15, 7), 0.0278),
])
def test_worst_case_under_the_row_limit(layout, expected):
    columns, _, _, height = layout
    cap = 14 * row_limit(height) / 10

    def chain_bins(g0):
        def bins(s, r):
            top = (s // columns) * height
            chain = [k for k in range(height) if (top + k - g0) % 6 == 0 and top + k >= g0]
            if r in chain:
                return cap
            rest = PICTURE_BINS - len(chain) * cap
            return min(cap, rest / (height - len(chain))) if height > len(chain) else 0.0
        return bins

    worst = max(max(lane_schedule(mosaic_rows(*layout, chain_bins(g0)), LANE_RATE))
                for g0 in range(6))
    assert worst == pytest.approx(expected, abs=0.00006)
    assert worst <= 0.0278 + 0.00005
    if height == 34:
        assert worst <= 0.0265


@pytest.mark.parametrize("layout", [(4, 4, 60, 34), (4, 4, 60, 30), (16, 1, 15, 136),
                                    (2, 8, 120, 17), (4, 4, 60, 6), (8, 2, 30, 68)])
def test_random_placements_under_the_row_limit(layout):
    columns, tile_rows, _, height = layout
    cap = 14 * row_limit(height) / 10
    rng = random.Random(height)
    worst = 0.0
    for share in (0.3, 0.6, 0.9):
        per = {}
        for s in range(columns * tile_rows):
            rows = [cap if rng.random() < share else rng.random() * cap for _ in range(height)]
            total = sum(rows)
            per[s] = [v * min(1.0, PICTURE_BINS / total) for v in rows]
        rows = mosaic_rows(*layout, lambda s, r: per[s][r])
        time = max(lane_schedule(rows, LANE_RATE))
        assert model_time(rows) == pytest.approx(time)
        worst = max(worst, time)
    assert worst <= 0.0278 + 0.00005


def test_simple_row_limit_fails_for_short_tiles():
    cap = 1.4 * (PICTURE_BITS // 7)

    def bins(s, r):
        return cap if r < 5 else PICTURE_BINS - 5 * cap
    rows = mosaic_rows(16, 1, 15, 7, bins)
    assert max(lane_schedule(rows, LANE_RATE)) > 0.040

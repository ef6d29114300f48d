"""Lane schedule of mosaic rows, for the lane time L and latency figures.

Row g runs on lane g mod 6. Macroblock x of row g starts when the lane has
finished macroblock x-1 (or its previous row, for x = 0), when row g-1 has
passed column x and when the row's data is there. A row passes its own
columns as it writes them. It finishes, and passes every other column, once
its last macroblock is done and row g-1 has finished, and its lane takes no
new row before then. A macroblock takes bins / (90 MHz * 0.85).

`python3 -m mosaic.schedule` prints the figures of the source contract.
"""

import math
import sys
from dataclasses import dataclass, field

LANES = 6
LANE_CLOCK = 90e6
EFFICIENCY = 0.85
RATE = LANE_CLOCK * EFFICIENCY
PERIOD = 1 / 30
PICTURE_BITS = 533_333
BINS_PER_BIT = 1.4
PICTURE_BINS = PICTURE_BITS * BINS_PER_BIT


@dataclass
class Row:
    bins: list
    ready: float = 0.0


@dataclass
class Schedule:
    start: list = field(default_factory=list)
    finish: list = field(default_factory=list)

    @property
    def makespan(self):
        return max(self.finish) if self.finish else 0.0


def run(rows, lanes=LANES, rate=RATE, start=0.0):
    """Event model of the lanes over rows given in running order."""
    schedule = Schedule()
    lane_free = [start] * lanes
    above = None
    above_finish = None
    for g, row in enumerate(rows):
        lane = g % lanes
        time = max(lane_free[lane], row.ready)
        row_start = None
        done = []
        for x, bins in enumerate(row.bins):
            if above is not None:
                time = max(time, above[x] if x < len(above) else above_finish)
            if row_start is None:
                row_start = time
            time += bins / rate
            done.append(time)
        if row_start is None:
            row_start = time

        # A row finishes no earlier than the row above it. Otherwise a narrow
        # row would let the rows below it overtake a wider row still open.
        finish = done[-1] if done else time
        if above_finish is not None:
            finish = max(finish, above_finish)
        lane_free[lane] = finish
        schedule.start.append(row_start)
        schedule.finish.append(finish)
        above = done
        above_finish = finish
    return schedule


def segment_row(segments, ready=0.0):
    """A row from (width, bins) segments, bins spread evenly over each segment."""
    bins = []
    for width, total in segments:
        bins.extend([total / width] * width)
    return Row(bins, ready)


def period_lane_time(pictures):
    """L of one picture period from mosaic pictures with their encoded bins per row.

    The bins of a row are spread evenly over its macroblocks, so this gives
    the balance between rows and lanes, not the effect of heavy macroblocks.
    """
    rows = []
    for picture in sorted(pictures, key=lambda p: p.mosaic):
        width = len(picture.expected[0])
        rows.extend(Row([bins / width] * width) for bins in picture.row_bins)
    return lane_time(rows)


# Source contract

# Bits that one source may put into rows six apart. 16 sources at 1.4 bins
# per bit then give 27.8 ms in one lane, which leaves J = 5 ms within the
# stall bound P + J + L <= 2P.
CHAIN_BITS = 95_000


def row_limit_bits(height_mbs):
    """Bits of one slice: the even share of the picture, capped per six-row chain."""
    return min(PICTURE_BITS // height_mbs,
               CHAIN_BITS // math.ceil(height_mbs / LANES))


def row_limit_bins(height_mbs):
    """Bins of one slice: 1.4 times the row limit in bits, rounded down."""
    return 14 * row_limit_bits(height_mbs) // 10


def simple_row_limit_bits(height_mbs):
    return PICTURE_BITS // height_mbs


def grid_rows(columns, tile_rows, width, height, source_bins):
    """Rows of one mosaic of equal tiles; source_bins(s, r) gives a source row's bins."""
    rows = []
    for y in range(tile_rows * height):
        segments = [(width, source_bins(y // height * columns + c, y % height))
                    for c in range(columns)]
        rows.append(segment_row(segments))
    return rows


def chain_rows(tile_rows, height):
    """Source rows that a six-row chain can visit, per tile row.

    Each tile row takes the first chain row at or after six rows past the
    previous one, which is the densest placement the start rule serializes.
    """
    chosen = []
    next_row = 0
    for tile_row in range(tile_rows):
        top = tile_row * height
        rows = []
        row = max(next_row, top)
        while row < top + height:
            rows.append(row - top)
            next_row = row + LANES
            row = next_row
        chosen.append(rows)
    return chosen


def aligned_worst(columns, tile_rows, height, limit_bins, picture_bins=PICTURE_BINS):
    """Every source puts limit_bins into each chain row and spreads the rest."""
    chains = chain_rows(tile_rows, height)

    def bins(source, row):
        chain = chains[source // columns]
        heavy = min(len(chain), int(picture_bins // limit_bins))
        if row in chain[:heavy]:
            return limit_bins
        rest = picture_bins - heavy * limit_bins
        others = height - heavy
        return min(limit_bins, rest / others) if others else 0.0
    return bins


def lane_time(rows):
    return run(rows).makespan


def total_bins(rows):
    return sum(sum(row.bins) for row in rows)


def diagonal_rows(columns, tile_rows, width, height, limit_bins, spread, slope):
    """Every row at its limit, the on-diagonal segment's bins in `spread` macroblocks.

    The diagonal moves `slope` columns per row. The other segments of the row
    are spread evenly.
    """
    mosaic_width = columns * width
    rows = []
    for y in range(tile_rows * height):
        x = int(y * slope) % mosaic_width
        bins = []
        for c in range(columns):
            if c * width <= x < (c + 1) * width:
                segment = [0.0] * width
                first = min(x - c * width, width - spread)
                for k in range(spread):
                    segment[first + k] += limit_bins / spread
                bins.extend(segment)
            else:
                bins.extend([limit_bins / width] * width)
        rows.append(Row(bins))
    return rows


SLOPES = (0.5, 1, 1.5, 1.76, 2, 3, 4)


def figures(out=sys.stdout):
    columns, tile_rows, width, height = 4, 4, 60, 34
    budget = 16 * PICTURE_BINS / (LANES * RATE)
    print(f"picture limit {PICTURE_BITS} bits, {PICTURE_BINS:.0f} bins", file=out)
    print(f"16 sources at the limit, balanced over six lanes: L = {budget * 1e3:.2f} ms",
          file=out)

    def report(name, rows):
        time = lane_time(rows)
        print(f"{name:58s} {total_bins(rows) / 1e6:6.2f} Mbin  L = {time * 1e3:6.1f} ms",
              file=out)
        return time

    # Unlimited rows: three heavy rows per source
    def rows_10_12(source, row):
        return PICTURE_BINS / 3 if 10 <= row <= 12 else 0.0
    report("4x4 of 60x34, every source in rows 10..12",
           grid_rows(columns, tile_rows, width, height, rows_10_12))

    def rows_0_6_12(source, row):
        return PICTURE_BINS / 3 if row in (0, 6, 12) else 0.0
    report("4x4 of 60x34, every source in rows 0, 6, 12",
           grid_rows(columns, tile_rows, width, height, rows_0_6_12))

    def uniform(source, row):
        return PICTURE_BINS / height
    report("4x4 of 60x34, uniform at the picture limit",
           grid_rows(columns, tile_rows, width, height, uniform))

    simple = simple_row_limit_bits(height) * BINS_PER_BIT
    report(f"4x4 of 60x34, row limit floor(533333/34) = {simple_row_limit_bits(height)}",
           grid_rows(columns, tile_rows, width, height,
                     aligned_worst(columns, tile_rows, height, simple)))

    chosen = row_limit_bits(height) * BINS_PER_BIT
    report(f"4x4 of 60x34, row limit R(34) = {row_limit_bits(height)}",
           grid_rows(columns, tile_rows, width, height,
                     aligned_worst(columns, tile_rows, height, chosen)))

    # Heights that are a multiple of six reach the limit exactly
    for columns_6, tile_rows_6, width_6, height_6 in ((4, 4, 60, 30), (16, 1, 15, 126),
                                                      (4, 4, 60, 6)):
        limit = row_limit_bits(height_6) * BINS_PER_BIT
        report(f"{columns_6}x{tile_rows_6} of {width_6}x{height_6}, row limit "
               f"{row_limit_bits(height_6)}",
               grid_rows(columns_6, tile_rows_6, width_6, height_6,
                         aligned_worst(columns_6, tile_rows_6, height_6, limit)))

    # Short tiles, where the chain cap binds
    for height_short in (7, 1):
        limit = simple_row_limit_bits(height_short) * BINS_PER_BIT
        report(f"16x1 of 15x{height_short}, row limit floor(533333/{height_short})",
               grid_rows(16, 1, 15, height_short,
                         aligned_worst(16, 1, height_short, limit)))
        limit = row_limit_bits(height_short) * BINS_PER_BIT
        report(f"16x1 of 15x{height_short}, row limit R({height_short}) = "
               f"{row_limit_bits(height_short)}",
               grid_rows(16, 1, 15, height_short,
                         aligned_worst(16, 1, height_short, limit)))

    for spread in (2, 5, 8):
        worst = max(lane_time(diagonal_rows(columns, tile_rows, width, height, chosen, spread,
                                            slope)) for slope in SLOPES)
        print(f"{'4x4 of 60x34, R(34), diagonal, ' + str(spread) + ' macroblocks a row':58s} "
              f"{'':11s}  L = {worst * 1e3:6.1f} ms", file=out)


if __name__ == "__main__":
    figures()

#!/usr/bin/env python3
"""Write the header unit's own model cases (gaps left by a removed tile, a row of 33
segments, two failed slices in one row, a slice lost whole, late rejoin, stalls of live
sources, sources sending at different times) in the tests/cases format.

usage: extra_cases.py OUT_DIR [NAME...]
"""

import os
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(root, "model"))

from mosaic.cases import Case, SourceSpec, grid_layout, write  # noqa: E402
from mosaic.gateway import Layout, MosaicConfig, SourceConfig  # noqa: E402

PERIOD = 180_000
LATE = 27_000


def small(width, height, seed, **options):
    options.setdefault("phase", 0.05 + 0.004 * (seed % 16))
    return SourceSpec(width, height, seed, **options)


def cases():
    full = grid_layout(3, 1, 6, 4)
    entries = list(full.sources)
    entries[1] = SourceConfig(False, 0, 0x11, 6, 0, 6, 4)
    without = Layout(full.mosaics, tuple(entries))
    entries = list(full.sources)
    entries[1] = SourceConfig(True, 0, 0x11, 12, 0, 6, 4)
    entries[2] = SourceConfig(True, 0, 0x12, 6, 0, 6, 4)
    swapped = Layout(full.mosaics, tuple(entries))
    yield Case(
        "gap_change", "a tile is removed at picture 2, leaving a gap that gets intra filler once, "
                      "and comes back at another place at picture 4",
        pictures=7, sources={s: small(6, 4, 1601 + s, intra_period=5) for s in range(3)},
        layouts=[(0, full), (2, without), (4, swapped)],
        period_cycles=PERIOD, late_cycles=LATE)

    # sixteen one-macroblock tiles with a gap before, between and after them: 33 segments a row
    mosaics = (MosaicConfig(True, 33, 2, 0, 0x40), MosaicConfig())
    sources = [SourceConfig(True, 0, 0x10 + s, 2 * s + 1, 0, 1, 2) for s in range(16)]
    yield Case(
        "narrow_tiles", "sixteen narrow tiles with gaps around them cut each row into 33 "
                        "segments, the most a row can have",
        pictures=3, sources={s: small(1, 2, 1701 + s, intra_period=3) for s in range(16)},
        layouts=[(0, Layout(mosaics, tuple(sources)))],
        period_cycles=PERIOD, late_cycles=LATE)

    # two sources fail in the same mosaic row, so one lane reports twice in one job
    yield Case(
        "two_errors", "rows 1 of sources 0 and 1 fail to decode in picture 2, and both sources "
                      "stay corrupt until their next intra picture",
        pictures=4, sources={s: small(6, 4, 1901 + s, intra_period=4) for s in range(3)},
        layouts=[(0, grid_layout(3, 1, 6, 4))],
        faults=[("syntax", 0, 2, 1), ("syntax", 1, 2, 1)],
        period_cycles=PERIOD, late_cycles=LATE)

    yield Case(
        "lost_last_row", "the last slice of a picture is lost whole, so the sequence gap shows "
                         "only at the next picture's first datagram",
        pictures=4, sources={s: small(6, 4, 1801 + s, intra_period=3) for s in range(3)},
        layouts=[(0, grid_layout(3, 1, 6, 4))],
        faults=[("drop", 1, 1, 3)],
        period_cycles=PERIOD, late_cycles=LATE)

    yield Case(
        "late_intra", "a corrupt source sends its intra picture 0.3 periods after the picture "
                      "started, after start(N) + LATE_J, so it is not shown and the source "
                      "stays corrupt",
        pictures=5, sources={s: small(6, 4, 1901 + s, intra_period=2) for s in range(2)},
        layouts=[(0, grid_layout(2, 1, 6, 4))],
        faults=[("corrupt", 1, 1, 0), ("delay", 1, 2, 0.3)],
        period_cycles=PERIOD, late_cycles=LATE)

    yield Case(
        "live_stall", "in picture 3 a live source sends nothing and another loses its picture "
                      "header to a sequence gap, so they read late and corrupt",
        pictures=6, sources={s: small(6, 4, 2001 + s, intra_period=6) for s in range(3)},
        layouts=[(0, grid_layout(3, 1, 6, 4))],
        faults=[("stall", 1, 3, 1), ("drop", 2, 3, 0, (9,))],
        period_cycles=PERIOD, late_cycles=LATE)

    # run with a clk_lane reset between the two halves of picture 2
    yield Case(
        "skewed", "sources 2 and 3 send each picture half a period after sources 0 and 1",
        pictures=6,
        sources={s: small(6, 4, 2101 + s, intra_period=3, spread=0.25,
                          phase=(0.05 if s < 2 else 0.6) + 0.004 * s) for s in range(4)},
        layouts=[(0, grid_layout(2, 2, 6, 4))],
        period_cycles=PERIOD, late_cycles=LATE)


def main():
    out = sys.argv[1]
    names = sys.argv[2:]
    for case in cases():
        if names and case.name not in names:
            continue
        write(case, os.path.join(out, case.name))
        print(f"{case.name}: written")
    return 0


if __name__ == "__main__":
    sys.exit(main())

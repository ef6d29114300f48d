#!/usr/bin/env python3
"""Write the model's test cases: the small ones to tests/cases, the full-length ones on request.

usage: make_cases.py [--out DIR] [--only NAME...] [--full DIR] [--rate DIR] [--check DIR]
                     [--jobs N]
"""

import argparse
import filecmp
import os
import sys
import tempfile
import time

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(root, "model"))

from mosaic.cases import (Case, SoftReset, SourceSpec, TimedWrites, grid_layout,  # noqa: E402
                          write)
from mosaic.gateway import LATE_J, PICTURE_PERIOD, Layout, SourceConfig  # noqa: E402

SMALL_PERIOD = 180_000
SMALL_LATE = 27_000


def small(width, height, seed, **options):
    options.setdefault("phase", 0.05 + 0.004 * (seed % 16))
    return SourceSpec(width, height, seed, **options)


def placed_layout(width, height, *tiles):
    """One width x height mosaic whose sources 0, 1, ... sit at the given (x, y, w, h)."""
    base = grid_layout(1, 1, width, height)
    entries = list(base.sources)
    for s, (x, y, w, h) in enumerate(tiles):
        entries[s] = SourceConfig(True, 0, 0x10 + s, x, y, w, h)
    return Layout(base.mosaics, tuple(entries))


def row_of(count, width, height, first_seed=1, **options):
    return {s: small(width, height, first_seed + s, **options) for s in range(count)}


def small_cases():
    cases = []

    # Normal operation
    cases.append(Case(
        "grid4x4", "16 sources of 960x544 in one 3840x2176 mosaic, an intra then two P pictures",
        pictures=3,
        sources={s: SourceSpec(60, 34, 101 + s, rate_bits=2000, initial_qp=49,
                               phase=0.05 + 0.005 * s, spread=0.3, regions=1)
                 for s in range(16)},
        layouts=[(0, grid_layout(4, 4, 60, 34, crop=16))],
        period_cycles=900_000, late_cycles=135_000))
    cases.append(Case(
        "single1080", "one 1920x1088 source filling its mosaic, an intra then two P pictures",
        pictures=3,
        sources={0: SourceSpec(120, 68, 201, rate_bits=6000, initial_qp=46, regions=2)},
        layouts=[(0, grid_layout(1, 1, 120, 68, crop=8))],
        period_cycles=900_000, late_cycles=135_000))
    two = grid_layout(4, 2, 8, 6, mosaic=0)
    two = grid_layout(4, 2, 8, 6, mosaic=1, first_source=8, layout=two)
    cases.append(Case(
        "two_mosaics", "two mosaics of eight 128x96 sources each",
        pictures=3, sources=row_of(16, 8, 6, 301), layouts=[(0, two)],
        period_cycles=SMALL_PERIOD, late_cycles=SMALL_LATE))
    cases.append(Case(
        "qp_seam", "a QP step at the seam between two sources (R9)",
        pictures=3,
        sources={0: small(8, 4, 401, initial_qp=36), 1: small(8, 4, 402, initial_qp=24),
                 2: small(8, 4, 403, initial_qp=44)},
        layouts=[(0, grid_layout(3, 1, 8, 4))],
        period_cycles=SMALL_PERIOD, late_cycles=SMALL_LATE))
    moved = grid_layout(3, 1, 6, 4)
    sources = list(moved.sources)
    sources[0], sources[1] = (SourceConfig(True, 0, 0x10, 6, 0, 6, 4),
                              SourceConfig(True, 0, 0x11, 0, 0, 6, 4))
    cases.append(Case(
        "tile_move", "two tiles swap places between intra pictures, the third stays",
        pictures=5, sources=row_of(3, 6, 4, 451, intra_period=4),
        layouts=[(0, grid_layout(3, 1, 6, 4)), (2, Layout(moved.mosaics, tuple(sources)))],
        period_cycles=SMALL_PERIOD, late_cycles=SMALL_LATE))

    # The three tiles rotate at picture 2, so every source moves. Source 0 sends
    # its intra picture 2 0.4 periods late, 0.3 periods past start(2) + J and
    # 0.7 before its deadline. It is live at the commit, so the header still
    # counts. Source 2 turns corrupt at picture 1 and sends no intra picture
    # after it, so the move must leave it corrupt rather than waiting.
    before = grid_layout(3, 1, 4, 2)
    entries = list(before.sources)
    entries[:3] = [SourceConfig(True, 0, 0x10 + s, 4 * ((s + 1) % 3), 0, 4, 2)
                   for s in range(3)]
    cases.append(Case(
        "move_slow_header", "all three tiles move: a live source shows its intra picture "
                            "although the header arrives 0.4 periods after the start, past "
                            "J, and a corrupt source stays corrupt",
        pictures=4,
        sources={0: small(4, 2, 461, spread=0.1, intra_pictures=(0, 2)),
                 1: small(4, 2, 462, spread=0.1, intra_pictures=(0, 2)),
                 2: small(4, 2, 463, spread=0.1, intra_pictures=(0,))},
        layouts=[(0, before), (2, Layout(before.mosaics, tuple(entries)))],
        faults=[("delay", 0, 2, 0.4), ("corrupt", 2, 1, 0)],
        expect=[("SOURCE_STATUS", s) for s in range(3)],
        period_cycles=27_000, late_cycles=2_700))

    # Stalls and lateness
    cases.append(Case(
        "stall", "a source stops in the middle of picture 1 and resumes at its intra picture 4",
        pictures=6, sources=row_of(3, 6, 4, 501, intra_period=4),
        layouts=[(0, grid_layout(3, 1, 6, 4))],
        faults=[("stall", 1, 1, 3, 2)],
        period_cycles=SMALL_PERIOD, late_cycles=SMALL_LATE))
    cases.append(Case(
        "stall_intra", "a source stalled across the intra period stays skip in P rows (R6)",
        pictures=9, sources=row_of(3, 6, 4, 601, intra_period=4),
        layouts=[(0, grid_layout(3, 1, 6, 4))],
        faults=[("stall", 1, 2, 4)],
        period_cycles=SMALL_PERIOD, late_cycles=SMALL_LATE))
    cases.append(Case(
        "late_previous", "picture 1 of source 0 ends within J of its due time and is used, "
                         "source 1's ends after J and is late (R3)",
        pictures=5, sources=row_of(3, 6, 4, 701, intra_period=4, spread=0.8),
        layouts=[(0, grid_layout(3, 1, 6, 4))],
        faults=[("delay", 0, 1, 0.45), ("delay", 1, 1, 0.6)],
        period_cycles=SMALL_PERIOD, late_cycles=SMALL_LATE))

    # Transport and contract errors
    cases.append(Case(
        "lost_datagram", "one datagram in the middle of a slice is lost (R4)",
        pictures=5,
        sources={**row_of(4, 6, 4, 801, intra_period=4),
                 3: small(6, 4, 804, intra_period=4, fragment_bytes=24)},
        layouts=[(0, grid_layout(2, 2, 6, 4))],
        faults=[("drop", 3, 1, 2, None, 1)],
        period_cycles=SMALL_PERIOD, late_cycles=SMALL_LATE))
    cases.append(Case(
        "crc_error", "one slice arrives with a wrong CRC-32",
        pictures=5, sources=row_of(3, 6, 4, 901, intra_period=4),
        layouts=[(0, grid_layout(3, 1, 6, 4))],
        faults=[("corrupt", 2, 2, 1)],
        period_cycles=SMALL_PERIOD, late_cycles=SMALL_LATE))
    cases.append(Case(
        "oversize", "one picture over the picture and row limits (R2)",
        pictures=5, sources=row_of(2, 6, 4, 1001, intra_period=4),
        layouts=[(0, grid_layout(2, 1, 6, 4))],
        faults=[("oversize", 0, 1)],
        period_cycles=SMALL_PERIOD, late_cycles=SMALL_LATE))
    cases.append(Case(
        "out_of_order", "a slice's second fragment is sent before its first (R5)",
        pictures=5, sources=row_of(2, 6, 4, 1101, intra_period=4),
        layouts=[(0, grid_layout(2, 1, 6, 4))],
        faults=[("swap", 1, 1, 2)],
        period_cycles=SMALL_PERIOD, late_cycles=SMALL_LATE))
    cases.append(Case(
        "interleaved", "a source starts row 2 before row 1 has ended (R5)",
        pictures=5, sources=row_of(2, 6, 4, 1201, intra_period=4),
        layouts=[(0, grid_layout(2, 1, 6, 4))],
        faults=[("interleave", 0, 1, 1)],
        period_cycles=SMALL_PERIOD, late_cycles=SMALL_LATE))
    cases.append(Case(
        "rejoin_reference", "a source rejoins at its intra picture, and its next picture "
                            "refers to a picture before the rejoin (R7)",
        pictures=7, sources=row_of(2, 6, 4, 1301, intra_period=3),
        layouts=[(0, grid_layout(2, 1, 6, 4))],
        faults=[("corrupt", 1, 1, 0), ("bad_reference", 1, 4, 1, 2)],
        period_cycles=SMALL_PERIOD, late_cycles=SMALL_LATE))
    cases.append(Case(
        "intra_row_fail", "sources fail in the middle of mosaic rows of the IDR picture: a "
                          "lost datagram and a decode error",
        pictures=3,
        sources={0: small(6, 4, 1401, intra_period=4), 1: small(6, 4, 1402, intra_period=4),
                 2: small(6, 4, 1403, intra_period=4, fragment_bytes=24)},
        layouts=[(0, grid_layout(3, 1, 6, 4))],
        faults=[("syntax", 1, 0, 1), ("drop", 2, 0, 2, None, 1)],
        period_cycles=SMALL_PERIOD, late_cycles=SMALL_LATE))

    # Mosaic size change between intra pictures
    before = grid_layout(2, 1, 6, 4)
    after = grid_layout(3, 1, 6, 4)
    cases.append(Case(
        "size_change", "the mosaic grows by one tile between intra pictures; the two "
                       "unmoved sources get intra filler in the IDR and wait for intra",
        pictures=6, sources=row_of(3, 6, 4, 1501, intra_period=4),
        layouts=[(0, before), (2, after)],
        period_cycles=SMALL_PERIOD, late_cycles=SMALL_LATE))

    # Picture timer, source states and row segments
    silent = row_of(2, 3, 2, 1601, intra_period=3)
    cases.append(Case(
        "silent_sources", "every source is silent for pictures 3 to 5: the timer runs on, "
                          "both sources are late and rejoin at their intra picture 6",
        pictures=8, sources=silent, layouts=[(0, grid_layout(2, 1, 3, 2))],
        faults=[("stall", 0, 3, 3), ("stall", 1, 3, 3)],
        expect=[("MOSAIC_PICTURES", 0), ("LATE_PICTURES", 0), ("LATE_PICTURES", 1),
                ("SOURCE_STATUS", 0), ("SOURCE_STATUS", 1)],
        run_on=True, period_cycles=13_500, late_cycles=2_700))
    before = grid_layout(2, 1, 3, 2)
    entries = list(before.sources)
    entries[0] = SourceConfig(False, 0, 0x10, 0, 0, 3, 2)
    entries[1] = SourceConfig(False, 0, 0x11, 3, 0, 3, 2)
    entries[2] = SourceConfig(True, 0, 0x12, 0, 0, 3, 2)
    cases.append(Case(
        "silent_commit", "a layout committed while every source is silent takes effect at "
                         "the next fallback start, and its only sender is shown",
        pictures=8, sources={**row_of(2, 3, 2, 1701, intra_period=3),
                             2: small(3, 2, 1703, intra_period=3)},
        layouts=[(0, before), (5, Layout(before.mosaics, tuple(entries)))],
        faults=[("stall", 0, 3, 5), ("stall", 1, 3, 5), ("stall", 2, 0, 6)],
        expect=[("LAYOUT_COMMIT", 0), ("RX_A_FILTERED", 0), ("MOSAIC_PICTURES", 0),
                ("SOURCE_STATUS", 0),
                ("SOURCE_STATUS", 1), ("SOURCE_STATUS", 2)],
        timed_layouts=True, run_on=True, period_cycles=13_500, late_cycles=2_700))
    def rejoin(name, summary, late_cycles):
        return Case(
            name, summary, pictures=4,
            sources={0: small(4, 1, 1801, phase=0.01, spread=0.1),
                     1: small(4, 1, 1802, phase=0.01, spread=0.1, intra_period=2)},
            layouts=[(0, grid_layout(2, 1, 4, 1))],
            faults=[("corrupt", 1, 1, 0), ("delay", 1, 2, 0.2)],
            expect=[("SOURCE_STATUS", 0), ("SOURCE_STATUS", 1)],
            period_cycles=27_000, late_cycles=late_cycles)

    cases.append(rejoin(
        "late_rejoin", "a corrupt source's intra picture whose header arrives 0.2 periods "
                       "after the picture start, past J, is not shown, and the source stays "
                       "corrupt", 2_700))
    cases.append(rejoin(
        "late_rejoin_wide", "the same intra picture at 0.2 periods is shown when J is 0.3 "
                            "periods", 8_100))
    cases.append(Case(
        "stall_live", "live sources that stall or lose a picture header turn late or corrupt, "
                      "and a corrupt source that stalls stays corrupt",
        pictures=5, sources=row_of(4, 2, 1, 1901, spread=0.2),
        layouts=[(0, grid_layout(4, 1, 2, 1))],
        faults=[("stall", 1, 3, 1), ("drop", 2, 3, 0, (9,)), ("corrupt", 3, 2, 0),
                ("stall", 3, 3, 1)],
        expect=[("SOURCE_STATUS", s) for s in range(4)] + [("LATE_PICTURES", 1)],
        period_cycles=27_000, late_cycles=5_400))
    spaced = grid_layout(1, 1, 32, 2)
    entries = [SourceConfig(True, 0, 0x10 + s, 2 * s, 0, 1, 2) for s in range(16)]
    cases.append(Case(
        "many_segments", "sixteen 1x2 tiles with a gap after each, 32 segments in a row",
        pictures=3, sources=row_of(16, 1, 2, 2001, spread=0.2),
        layouts=[(0, Layout(spaced.mosaics, tuple(entries)))],
        expect=[("SOURCE_STATUS", s) for s in range(16)],
        period_cycles=27_000, late_cycles=5_400))
    cases.append(Case(
        "pictures_count", "PICTURES counts a picture when its last row arrives, also when "
                          "the source sends nothing after it",
        pictures=3, sources=row_of(2, 4, 2, 2101),
        layouts=[(0, grid_layout(2, 1, 4, 2))],
        faults=[("stall", 0, 2, 1), ("stall", 1, 1, 1)],
        expect=[("PICTURES", 0), ("PICTURES", 1)],
        period_cycles=27_000, late_cycles=5_400))

    # Lane reports and soft resets
    # Sources 0 and 1 send picture 5 in a burst just before picture 6 starts,
    # so that lane 4 reports both faults of mosaic row 1 about 60 cycles apart
    # while the header unit is starting picture 6.
    burst = {s: small(3, 3, 1601 + s, intra_period=4, spread=0.008) for s in (0, 1)}
    cases.append(Case(
        "two_lane_errors", "two sources fail in one mosaic row of picture 5, so one lane "
                           "reports twice about 60 cycles apart; both are corrupt after it",
        pictures=7, sources={**row_of(6, 3, 3, 1601, intra_period=4), **burst},
        layouts=[(0, grid_layout(6, 1, 3, 3))],
        faults=[("corrupt", 0, 2, 1), ("bad_reference", 0, 5, 1, 2), ("bad_header", 1, 5, 1),
                ("delay", 0, 5, 0.994), ("delay", 1, 5, 0.989)],
        expect=[("SOURCE_STATUS", s) for s in range(6)]
               + [("DECODE_ERRORS", s) for s in range(6)],
        period_cycles=SMALL_PERIOD, late_cycles=SMALL_LATE))
    cases.append(Case(
        "lane_reset_inflight", "a clk_lane reset after two sources have sent picture 3 and "
                               "before the other two: no picture twice, picture 4 the IDR",
        pictures=7,
        sources={s: small(6, 4, 1701 + s, intra_period=4, phase=0.05 + 0.01 * s, spread=0.05)
                 for s in range(4)},
        layouts=[(0, grid_layout(2, 2, 6, 4))],
        faults=[("delay", 2, 3, 0.2), ("delay", 3, 3, 0.2)],
        resets=[SoftReset("lane", 3, 5e-6, 3e-6, source=1, last=True)],
        expect=[("SOURCE_STATUS", s) for s in range(4)]
               + [("LATE_PICTURES", s) for s in range(4)],
        period_cycles=SMALL_PERIOD, late_cycles=SMALL_LATE))
    cases.append(Case(
        "sys_reset_fetch", "a clk_sys reset while the lanes read picture 2 of four dense "
                           "sources: its rows end as filler and the lanes go on",
        pictures=6,
        sources={s: SourceSpec(6, 4, 1801 + s, rate_bits=16000, intra_period=2, initial_qp=20,
                               phase=0.05 + 0.004 * s, spread=0.15) for s in range(4)},
        layouts=[(0, grid_layout(4, 1, 6, 4))],
        faults=[("delay", s, 3, 0.1) for s in range(4)],
        resets=[SoftReset("sys", 2, 100e-6, 2e-6)],
        expect=[("SOURCE_STATUS", s) for s in range(4)] + [("MOSAIC_PICTURES", 0)],
        period_cycles=27_000, late_cycles=5_400))

    # Rejoin rules and the wait for sources that are not live. Source 0 sends
    # 12 us after source 1, which starts each picture, and changes its size at
    # intra pictures 2 (to 2x2) and 4 (back to 3x2).
    resized = dict(phase=0.05 + 12e-6 / 200e-6, spread=0.02, intra_pictures=(0, 1, 2, 4),
                   sizes=((2, 2, 2), (4, 3, 2)))
    cases.append(Case(
        "mismatch_rejoin", "a mismatched source rejoins at the intra picture whose SPS brings "
                           "its tile's size back, while the other source starts the picture",
        pictures=7,
        sources={0: small(3, 2, 2201, **resized),
                 1: small(3, 2, 2202, phase=0.05, spread=0.02, intra_pictures=(0, 1))},
        layouts=[(0, grid_layout(2, 1, 3, 2))],
        expect=[("SOURCE_STATUS", 0), ("LAST_COMPLETE", 0), ("SOURCE_STATUS", 1)],
        latency=True, period_cycles=18_000, late_cycles=3_600))
    early, later = 0.05, 0.05 + 12e-6 / 200e-6
    cases.append(Case(
        "mismatch_rejoin_order", "the same with the two sources' order on port A changing from "
                                 "period to period",
        pictures=7,
        sources={0: small(3, 2, 2201, **{**resized, "phases": tuple(
                     (n, early) for n in (0, 2, 3, 5))}),
                 1: small(3, 2, 2202, phase=0.05, spread=0.02, intra_pictures=(0, 1),
                          phases=tuple((n, later) for n in (0, 2, 3, 5)))},
        layouts=[(0, grid_layout(2, 1, 3, 2))],
        expect=[("SOURCE_STATUS", 0), ("LAST_COMPLETE", 0), ("SOURCE_STATUS", 1)],
        latency=True, period_cycles=18_000, late_cycles=3_600))

    # Source 1 sends 8 us after source 0, so that its intra picture header
    # stays 5 % of a period clear of start(N) + J.
    pair = grid_layout(2, 1, 4, 1)
    entries = list(pair.sources)
    entries[1] = SourceConfig(False, 0, 0x11, 4, 0, 4, 1)
    second = 0.05 + 8e-6 / 300e-6
    cases.append(Case(
        "join_latency", "a source enabled half a period into picture 2, after its parameter "
                        "sets, waits without an SPS and delays no picture beyond one period",
        pictures=8,
        sources={0: small(4, 1, 2301, phase=0.05, spread=0.02, intra_pictures=(0, 1)),
                 1: small(4, 1, 2302, phase=second, spread=0.02, intra_pictures=(0, 1, 6))},
        layouts=[(0, Layout(pair.mosaics, tuple(entries))), (3, pair)],
        expect=[("SOURCE_STATUS", 0), ("SOURCE_STATUS", 1)],
        timed_layouts=True, latency=True, period_cycles=27_000, late_cycles=2_700))
    cases.append(Case(
        "stopped_latency", "a source that stops after picture 1 is late and costs the other "
                           "tile no latency",
        pictures=8,
        sources={0: small(4, 1, 2401, phase=0.05, spread=0.02, intra_pictures=(0, 1)),
                 1: small(4, 1, 2402, phase=second, spread=0.02, intra_pictures=(0, 1))},
        layouts=[(0, pair)],
        faults=[("stall", 1, 2, 6)],
        expect=[("SOURCE_STATUS", 0), ("SOURCE_STATUS", 1), ("LATE_PICTURES", 1)],
        latency=True, period_cycles=27_000, late_cycles=2_700))
    cases.append(Case(
        "join_latency_lane_reset", "a clk_lane reset 80 us into picture 2 empties every "
                                   "source's SPS, and sources 2 and 3 wait for intra picture "
                                   "7 without delaying the mosaic",
        pictures=10,
        sources={s: small(3, 2, 2501 + s, phase=0.05 + 0.01 * s, spread=0.02,
                          intra_pictures=(0, 1, 3, 9) if s < 2 else (0, 1, 7, 9))
                 for s in range(4)},
        layouts=[(0, grid_layout(4, 1, 3, 2))],
        resets=[SoftReset("lane", 2, 80e-6, 5e-6)],
        expect=[("SOURCE_STATUS", s) for s in range(4)],
        latency=True, period_cycles=18_000, late_cycles=3_600))

    # PICTURE_PERIOD and LATE_J drop 50 us into picture 3, so that source 1's
    # picture 3, sent 205 us after the start, is late when it arrives. Source 0
    # sends picture 4 15 us late, so that the header unit is still waiting for
    # it while source 1's picture 3 comes in. The fallback start of picture 4
    # comes 50 us before the sources' own, and both send picture 5 a fifth of a
    # period early to keep clear of the next fallback moment.
    cases.append(Case(
        "late_pictures_count", "a picture that arrives whole after its deadline is late and "
                               "does not count in PICTURES",
        pictures=6,
        sources={s: small(3, 2, 2601 + s, phase=0.05, spread=0.02, intra_pictures=(0, 1, 4))
                 for s in range(2)},
        layouts=[(0, grid_layout(2, 1, 3, 2))],
        faults=[("delay", 1, 3, 205e-6 / 200e-6), ("delay", 0, 4, 15e-6 / 200e-6),
                ("delay", 0, 5, -0.2), ("delay", 1, 5, -0.2)],
        writes=[TimedWrites(3, 50e-6, ((PICTURE_PERIOD, 13_500), (LATE_J, 2_700))),
                TimedWrites(3, 260e-6, ((PICTURE_PERIOD, 18_000), (LATE_J, 3_600)))],
        expect=[("PICTURES", 0), ("PICTURES", 1), ("LATE_PICTURES", 1), ("SOURCE_STATUS", 0),
                ("SOURCE_STATUS", 1), ("LAST_COMPLETE", 1)],
        period_cycles=18_000, late_cycles=3_600))
    cases.append(sys_reset_header())
    cases.append(sys_reset_lost_rows())
    cases.append(sys_reset_behind())
    cases.append(sys_reset_queued())
    cases.append(bin_limit())
    return cases


def sys_reset_header():
    # Four dense sources keep the lanes about five pictures behind the
    # picture headers. The delay was read off a port B capture, so that the
    # reset falls in the middle of the 0.66 us frame of picture 6's header. The
    # sources then skip the pictures that overlap the reset and the SDRAM's
    # power-up, and go on with an intra picture.
    return Case(
        "sys_reset_header", "a clk_sys reset cuts a mosaic picture header on port B while the "
                            "lanes run behind: port B restarts at an IDR",
        pictures=18,
        sources={s: SourceSpec(3, 4, 2201 + s, rate_bits=8000, intra_period=15, initial_qp=20,
                               phase=0.05 + 0.004 * s, spread=0.15) for s in range(4)},
        layouts=[(0, grid_layout(4, 1, 3, 4))],
        faults=[("stall", s, 11, 4) for s in range(4)],
        resets=[SoftReset("sys", 10, 65.70e-6, 2e-6, last=True)],
        expect=[("SOURCE_STATUS", s) for s in range(4)],
        period_cycles=6_000, late_cycles=1_500)


def sys_reset_lost_rows():
    # Source 0 leaves out row 1 of picture 3, so the header unit waits on that
    # picture until its deadline. Source 1 alone sends intra picture 4, and
    # the reset comes 1 us after its last frame, well before that deadline.
    # The rows of picture 4 can then only start after the reset.
    return Case(
        "sys_reset_lost_rows", "a clk_sys reset while the header unit waits on a picture "
                               "with a missing row: the rows of the next picture, which "
                               "arrived before the reset, end as filler",
        pictures=8,
        sources={0: SourceSpec(4, 2, 2701, rate_bits=16000, initial_qp=20, phase=0.05,
                               spread=0.01, intra_pictures=(0, 1, 5)),
                 1: SourceSpec(4, 2, 2702, rate_bits=16000, initial_qp=20, phase=0.054,
                               spread=0.01, intra_pictures=(0, 1, 4, 5))},
        layouts=[(0, grid_layout(2, 1, 4, 2))],
        faults=[("stall", 0, 3, 2, 1)],
        resets=[SoftReset("sys", 4, 1e-6, 2e-6, source=1, last=True)],
        expect=[("SOURCE_STATUS", 0), ("SOURCE_STATUS", 1)],
        period_cycles=27_000, late_cycles=5_400)


def sys_reset_behind():
    # Four dense sources keep the lanes about six pictures behind, so the
    # header unit has not yet issued the rows of intra pictures 8 and 9,
    # whole on port A before the reset, when it comes. The sources skip the
    # pictures that overlap the reset and the SDRAM's power-up and go on
    # with an intra picture.
    return Case(
        "sys_reset_behind", "a clk_sys reset after two intra pictures while the lanes run "
                            "behind: their rows end as filler",
        pictures=18,
        sources={s: SourceSpec(3, 4, 2801 + s, rate_bits=8000, initial_qp=20,
                               phase=0.05 + 0.004 * s, spread=0.15,
                               intra_pictures=(0, 8, 9, 14)) for s in range(4)},
        layouts=[(0, grid_layout(4, 1, 3, 4))],
        faults=[("stall", s, 10, 4) for s in range(4)],
        resets=[SoftReset("sys", 9, 1e-6, 2e-6, last=True)],
        expect=[("SOURCE_STATUS", s) for s in range(4)],
        period_cycles=6_000, late_cycles=1_500)


def sys_reset_queued():
    # Source 0's 18 dense rows keep each lane busy with three rows, so when the
    # reset comes the lanes still hold its rows and source 1's six rows of
    # intra picture 2, below it in the mosaic, wait in the job queue. The
    # SDRAM keeps the old slices through the reset, and the queued rows must
    # still fail without a read, so each of source 1's slices counts in
    # DECODE_ERRORS. The sources skip picture 3, which overlaps the SDRAM's
    # power-up and becomes the IDR.
    return Case(
        "sys_reset_queued", "a clk_sys reset while six rows of a picture wait in the job "
                            "queue: they fail without a read",
        pictures=6,
        sources={0: SourceSpec(24, 18, 2901, rate_bits=64000, initial_qp=10, phase=0.04,
                               spread=0.01, intra_pictures=(0, 2, 4)),
                 1: SourceSpec(24, 6, 2902, rate_bits=2000, initial_qp=40, phase=0.02,
                               spread=0.01, intra_pictures=(0, 2, 4))},
        layouts=[(0, placed_layout(24, 24, (0, 0, 24, 18), (0, 18, 24, 6)))],
        faults=[("stall", s, 3, 1) for s in range(2)],
        resets=[SoftReset("sys", 2, 30e-6, 2e-6, last=True, cut_slices={1: 6})],
        expect=[("SOURCE_STATUS", 0), ("SOURCE_STATUS", 1), ("DECODE_ERRORS", 1)],
        period_cycles=135_000, late_cycles=12_000)


def bin_limit():
    # Both sources are 68 rows high, so a slice may carry 10,980 bins. A bins fault
    # gives the bins before one end_of_slice_flag of a row, the earlier flags counted.
    # Source 1's row 0 of picture 502 ends at the limit with its final flag, and its
    # row 2 of picture 503 passes it by that flag alone, so both are used whole. The
    # seeds and QP 51 keep every picture within the first 35 % of its period.
    return Case(
        "bin_limit", "slices over the bin limit of 68-row sources fail at the macroblock "
                     "that takes them over, and slices at the limit are used whole",
        pictures=5, first_picture=500,
        sources={0: SourceSpec(6, 68, 3028, initial_qp=51, phase=0.01, spread=0.2, regions=1,
                               intra_pictures=(500, 501, 504)),
                 1: SourceSpec(2, 68, 3013, initial_qp=51, phase=0.012, spread=0.2, regions=1,
                               intra_pictures=(500, 501))},
        layouts=[(500, placed_layout(8, 68, (0, 0, 6, 68), (6, 0, 2, 68)))],
        faults=[("bins", 0, 502, 1, 3, 10_981, 756), ("bins", 0, 504, 2, 2, 10_980),
                ("bins", 1, 504, 67, 0, 10_981), ("bins", 1, 502, 0, 1, 10_979),
                ("bins", 1, 503, 2, 1, 10_980)],
        expect=[("SOURCE_STATUS", 0), ("SOURCE_STATUS", 1), ("DECODE_ERRORS", 0),
                ("DECODE_ERRORS", 1)],
        run_on=True, period_cycles=36_000, late_cycles=7_200)


def full_cases():
    cap = 533_333
    return [Case(
        "full16", "16 sources of 960x544 at the contract limit, 60 pictures, all intra in "
                  "pictures 0 and 30",
        pictures=60,
        sources={s: SourceSpec(60, 34, 9001 + s, rate_bits=cap, intra_period=30,
                               initial_qp=14, phase=0.02 + 0.002 * s, spread=0.9, regions=3)
                 for s in range(16)},
        layouts=[(0, grid_layout(4, 4, 60, 34, crop=16))],
        period_cycles=3_000_000, late_cycles=450_000)]


def rate_cases():
    # Every source sends each picture at line rate, the top tile row first
    # and the bottom one about 6 ms later, so that the lanes and not port A
    # set the lane time. The rate target at the cap holds every P picture at
    # the encoder's lowest QP (10), and the row limits then set the load.
    cap = 533_333

    def band(s, seed, intra_period):
        return SourceSpec(60, 34, seed, rate_bits=cap, intra_period=intra_period, initial_qp=10,
                          phase=0.02 + 0.06 * (s // 4) + 0.002 * (s % 4), spread=0.05, regions=6)

    layout = grid_layout(4, 4, 60, 34, crop=16)
    return [
        Case("rate_mixed", "16 sources of 960x544 at the highest load of the source encoder, "
                           "an IDR then three P pictures at 30 Hz",
             pictures=4, sources={s: band(s, 9101 + s, 30) for s in range(16)},
             layouts=[(0, layout)], period_cycles=3_000_000, late_cycles=450_000),
        Case("rate_intra", "16 sources of 960x544 at the highest load of the source encoder, "
                           "every picture intra, at 30 Hz",
             pictures=3, sources={s: band(s, 9201 + s, 1) for s in range(16)},
             layouts=[(0, layout)], period_cycles=3_000_000, late_cycles=450_000),
    ]


def check(directory, jobs):
    """Regenerate the small cases and compare them byte for byte with `directory`."""
    problems = []
    cases = small_cases()
    with tempfile.TemporaryDirectory() as temporary:
        for case in cases:
            write(case, os.path.join(temporary, case.name), jobs)
            fresh = os.path.join(temporary, case.name)
            for name in sorted(os.listdir(fresh)):
                committed = os.path.join(directory, case.name, name)
                if not os.path.exists(committed):
                    problems.append(f"{case.name}/{name}: missing")
                elif not filecmp.cmp(os.path.join(fresh, name), committed, shallow=False):
                    problems.append(f"{case.name}/{name}: differs from a fresh run")
    names = {case.name for case in cases}
    for name in sorted(os.listdir(directory)):
        if os.path.isdir(os.path.join(directory, name)) and name not in names:
            problems.append(f"{name}: no such case in make_cases.py")
    for problem in problems:
        print(problem)
    if problems:
        print(f"FAIL: {len(problems)} differences in {directory}")
        return 1
    print(f"PASS: {len(cases)} cases in {directory} are reproducible")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--full", metavar="DIR")
    parser.add_argument("--rate", metavar="DIR", help="write the full-rate cases to DIR")
    parser.add_argument("--check", metavar="DIR", help="compare fresh small cases with DIR")
    parser.add_argument("--jobs", type=int, default=1, help="processes for the source encoders")
    args = parser.parse_args()
    if args.check:
        return check(args.check, args.jobs)
    if args.rate:
        cases = rate_cases()
    elif args.full:
        cases = full_cases()
    else:
        cases = small_cases()
    out = args.rate or args.full or args.out
    for case in cases:
        if args.only and case.name not in args.only:
            continue
        started = time.time()
        write(case, os.path.join(out, case.name), args.jobs)
        size = sum(os.path.getsize(os.path.join(out, case.name, f))
                   for f in os.listdir(os.path.join(out, case.name)))
        print(f"{case.name}: {size / 1024:.0f} kB in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

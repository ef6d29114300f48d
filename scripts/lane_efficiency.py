#!/usr/bin/env python3
"""Lane efficiency and lane time from the lane report of the top-level testbench.

usage: lane_efficiency.py REPORT [--case DIR] [--minimum 0.85] [--budget-ms 26.0]
       lane_efficiency.py --self-test
"""

import argparse
import os
import sys
import tempfile

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(root, "model"))

from mosaic.transport import HEADER_BYTES, FragmentHeader, TransportError  # noqa: E402

LANES = 6
LANE_HZ = 90e6
CLASSES = ("bin", "wavefront", "buffer", "fetch", "slice", "walk", "tail", "finish", "other")
PICTURE_BINS = 11.95e6
PICTURE_BITS = 533_333
UDP_PAYLOAD = 14 + 20 + 8


class ReportError(Exception):
    """A report that is missing, cut short or does not add up."""


class Row:
    def __init__(self, lane, cycle, g, counts):
        self.lane = lane
        self.start = cycle
        self.g = g
        self.at_start = counts
        self.counts = None
        self.done = None
        self.picture = None

    @property
    def busy(self):
        return sum(self.counts)

    @property
    def bins(self):
        return self.counts[0]


def integers(fields, count, where):
    if len(fields) != count:
        raise ReportError(f"{where}: {len(fields)} fields, expected {count}")
    try:
        return [int(f) for f in fields]
    except ValueError:
        raise ReportError(f"{where}: not a list of integers")


def read_report(path):
    """Rows with their class counts, the lane totals and the run's end."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    if not lines or lines[0].split() != ["classes", *CLASSES]:
        raise ReportError(f"{path}: first line is not the class list {' '.join(CLASSES)}")

    rows = {lane: [] for lane in range(LANES)}
    open_rows = {lane: [] for lane in range(LANES)}
    totals = {}
    end = None
    for number, line in enumerate(lines[1:], 2):
        where = f"{path}:{number}"
        fields = line.split()
        if not fields:
            continue
        if end is not None:
            raise ReportError(f"{where}: text after the end line")
        tag, values = fields[0], fields[1:]
        if tag == "start":
            lane, cycle, g, *counts = integers(values, 3 + len(CLASSES), where)
            check_lane(lane, where)
            row = Row(lane, cycle, g, counts)
            rows[lane].append(row)
            open_rows[lane].append(row)
        elif tag == "row":
            lane, mosaic, picture, y, idr = integers(values, 5, where)
            check_lane(lane, where)
            if not rows[lane] or rows[lane][-1].picture is not None:
                raise ReportError(f"{where}: row header without a job start on lane {lane}")
            rows[lane][-1].picture = (mosaic, picture)
            rows[lane][-1].y = y
            rows[lane][-1].idr = idr
        elif tag == "done":
            lane, cycle, *counts = integers(values, 2 + len(CLASSES), where)
            check_lane(lane, where)
            if not open_rows[lane]:
                raise ReportError(f"{where}: row done on lane {lane} with no row open")
            open_rows[lane].pop(0).done = cycle
        elif tag == "lane":
            lane, still_open, *counts = integers(values, 2 + len(CLASSES), where)
            check_lane(lane, where)
            if still_open:
                raise ReportError(f"{where}: lane {lane} ends with {still_open} rows open")
            totals[lane] = counts
        elif tag == "end":
            if len(values) != 2:
                raise ReportError(f"{where}: end line needs cycles and ns")
            try:
                end = (int(values[0]), float(values[1]))
            except ValueError:
                raise ReportError(f"{where}: end line does not parse")
        else:
            raise ReportError(f"{where}: unknown line '{fields[0]}'")

    if end is None:
        raise ReportError(f"{path}: no end line, the run did not finish")
    if sorted(totals) != list(range(LANES)):
        raise ReportError(f"{path}: totals for lanes {sorted(totals)}, expected 0 to {LANES - 1}")

    # A cycle belongs to the row started last, so a row's counts run to the
    # next start on its lane, and the lane's last row takes the rest.
    for lane, lane_rows in rows.items():
        for row, after in zip(lane_rows, lane_rows[1:] + [None]):
            following = after.at_start if after else totals[lane]
            row.counts = [b - a for a, b in zip(row.at_start, following)]
            if min(row.counts) < 0:
                raise ReportError(f"{path}: lane {lane} counts fall at row {row.g}")
            if row.picture is None:
                raise ReportError(f"{path}: lane {lane} row {row.g} has no row header")
            if row.done is None:
                raise ReportError(f"{path}: lane {lane} row {row.g} never done")
        if lane_rows and lane_rows[0].at_start != [0] * len(CLASSES):
            raise ReportError(f"{path}: lane {lane} counted cycles before its first row")
    everything = [row for lane_rows in rows.values() for row in lane_rows]
    if not everything:
        raise ReportError(f"{path}: no rows")

    cycles, ns = end
    clock = cycles / (ns * 1e-9) if ns > 0 else 0.0
    if abs(clock / LANE_HZ - 1) > 0.005:
        raise ReportError(f"{path}: lane clock {clock / 1e6:.3f} MHz, expected 90")
    return everything, totals


def check_lane(lane, where):
    if not 0 <= lane < LANES:
        raise ReportError(f"{where}: lane {lane} out of range")


def source_bits(case_dir):
    """Slice bits per picture and source from the case's port A frames."""
    path = os.path.join(case_dir, "frames.txt")
    bits = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                parts = line.split()
                if len(parts) != 2:
                    raise ReportError(f"{path}:{number}: not a gap and a frame")
                data = bytes.fromhex(parts[1])
                header = FragmentHeader.parse(data[UDP_PAYLOAD:UDP_PAYLOAD + HEADER_BYTES])
                if header.nal_type in (1, 5) and header.offset == 0:
                    key = (header.picture, header.stream)
                    bits[key] = bits.get(key, 0) + 8 * header.nal_length
    except (OSError, ValueError, TransportError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    pictures = {}
    for (picture, _), count in bits.items():
        pictures.setdefault(picture, []).append(count)
    return pictures


def ratio(bins, busy):
    return bins / busy if busy else 0.0


def report(rows, totals, minimum, budget_ms, case_dir=None):
    failures = []

    print("lane  rows  busy cycles   bins        bins/cycle  " + "  ".join(CLASSES[1:]))
    for lane in range(LANES):
        counts = totals[lane]
        busy = sum(counts)
        shares = "  ".join(f"{c / busy:{len(name)}.3f}" if busy else f"{0:{len(name)}.3f}"
                           for name, c in zip(CLASSES[1:], counts[1:]))
        count = sum(1 for row in rows if row.lane == lane)
        print(f"{lane:4d}  {count:4d}  {busy:11d}  {counts[0]:10d}  {ratio(counts[0], busy):10.3f}  "
              f"{shares}")
    busy = sum(row.busy for row in rows)
    bins = sum(row.bins for row in rows)
    overall = ratio(bins, busy)
    print(f"all   {len(rows):4d}  {busy:11d}  {bins:10d}  {overall:10.3f}")
    if overall < minimum:
        failures.append(f"overall efficiency {overall:.4f} under {minimum}")

    bits = source_bits(case_dir) if case_dir else {}
    pictures = sorted({row.picture for row in rows})
    print()
    print("mosaic picture  rows  bins        bins/cycle  L (ms)  L at 11.95 Mbin (ms)"
          + ("  source kbit mean max  bins/bit" if bits else ""))
    for key in pictures:
        mosaic, picture = key
        members = [row for row in rows if row.picture == key]
        picture_bins = sum(row.bins for row in members)
        efficiency = ratio(picture_bins, sum(row.busy for row in members))
        lane_time = (max(row.done for row in members) - min(row.start for row in members)) / LANE_HZ
        scaled = PICTURE_BINS / (LANES * LANE_HZ * efficiency) if efficiency else float("inf")
        line = (f"{mosaic:6d} {picture:7d}  {len(members):4d}  {picture_bins:10d}  {efficiency:10.3f}  "
                f"{lane_time * 1e3:6.2f}  {scaled * 1e3:6.2f}")
        if picture in bits:
            counts = bits[picture]
            line += (f"  {sum(counts) / len(counts) / 1e3:11.1f} {max(counts) / 1e3:5.1f}"
                     f"  {picture_bins / sum(counts):8.3f}")
        print(line)
        if efficiency < minimum:
            failures.append(f"picture {picture} of mosaic {mosaic}: efficiency {efficiency:.4f} "
                            f"under {minimum}")
        if lane_time * 1e3 > budget_ms:
            print(f"note: picture {picture} of mosaic {mosaic}: L {lane_time * 1e3:.2f} ms over "
                  f"{budget_ms} ms")

    print()
    print("mosaic picture  " + "  ".join(CLASSES) + "  (share of busy cycles)")
    for key in pictures:
        members = [row for row in rows if row.picture == key]
        counts = [sum(row.counts[k] for row in members) for k in range(len(CLASSES))]
        busy = sum(counts)
        print(f"{key[0]:6d} {key[1]:7d}  "
              + "  ".join(f"{c / busy:{len(name)}.3f}" for name, c in zip(CLASSES, counts)))
    return failures


def self_test():
    """The script must reject a cut, a garbled and an inconsistent report."""
    good = ["classes " + " ".join(CLASSES)]
    for lane in range(LANES):
        good += [f"start {lane} 10 {lane} 0 0 0 0 0 0 0 0 0", f"row {lane} 0 0 {lane} 1",
                 f"done {lane} 110 90 2 0 0 4 2 1 1 0"]
    good += [f"lane {lane} 0 90 2 0 0 4 2 1 1 0" for lane in range(LANES)]
    good.append("end 1000 11111.1")
    bad = {
        "cut short": good[:-1],
        "garbled": [line.replace("row 3 0 0 3 1", "row 3 0 zero 3 1") for line in good],
        "row left open": [line for line in good if line != "done 2 110 90 2 0 0 4 2 1 1 0"],
        "unknown line": good[:5] + ["stall 1 2 3"] + good[5:],
    }
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "lanes.txt")
        for name, lines in [("good", good), *bad.items()]:
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            try:
                read_report(path)
                accepted = True
            except ReportError:
                accepted = False
            if accepted != (name == "good"):
                print(f"FAIL: self-test report '{name}' {'accepted' if accepted else 'rejected'}")
                failed += 1
        try:
            read_report(os.path.join(folder, "missing.txt"))
            print("FAIL: self-test accepted a missing report")
            failed += 1
        except ReportError:
            pass
    if failed:
        return 1
    print("PASS: lane_efficiency self-test")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", nargs="?")
    parser.add_argument("--case", metavar="DIR", help="case folder, for source bits per picture")
    parser.add_argument("--minimum", type=float, default=0.85)
    parser.add_argument("--budget-ms", type=float, default=26.0)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.report:
        parser.error("a report is needed")
    try:
        rows, totals = read_report(args.report)
        failures = report(rows, totals, args.minimum, args.budget_ms, args.case)
    except ReportError as error:
        print(f"FAIL: {error}")
        return 1
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: lane efficiency at least {args.minimum} in every picture")
    return 0


if __name__ == "__main__":
    sys.exit(main())

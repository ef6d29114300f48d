#!/usr/bin/env python3
"""Line coverage of the RTL from a verilator_coverage --write-info file."""

import argparse
import os
import sys
from collections import defaultdict


def read_info(path, root):
    """{rtl file: {line: hits}} for every source under rtl/."""
    files = defaultdict(dict)
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("SF:"):
                name = os.path.relpath(os.path.realpath(line[3:]), root)
                current = name if name.startswith("rtl" + os.sep) else None
            elif line.startswith("DA:"):
                try:
                    where, hits = line[3:].split(",")[:2]
                    where, hits = int(where), int(hits)
                except ValueError:
                    raise ValueError(f"{path}:{number}: cannot parse '{line}'")
                if current:
                    lines = files[current]
                    lines[where] = max(lines.get(where, 0), hits)
            elif line == "end_of_record":
                current = None
            elif line and not line.split(":")[0].isupper():
                raise ValueError(f"{path}:{number}: cannot parse '{line}'")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info")
    parser.add_argument("--minimum", type=float, default=90.0, help="percent of lines hit")
    parser.add_argument("--list", type=int, default=0, metavar="N",
                        help="also list the N files with the most lines never hit")
    args = parser.parse_args()
    root = os.path.realpath(os.path.join(os.path.dirname(__file__), ".."))

    try:
        files = read_info(args.info, root)
    except (OSError, ValueError) as error:
        print(f"coverage: FAIL: {error}")
        return 1
    if not files:
        print(f"coverage: FAIL: {args.info} has no line of rtl/")
        return 1

    units = defaultdict(lambda: [0, 0])
    for name, lines in files.items():
        unit = name.split(os.sep)[1]
        units[unit][0] += sum(1 for hits in lines.values() if hits)
        units[unit][1] += len(lines)
    for unit, (hit, total) in sorted(units.items()):
        print(f"  rtl/{unit:8s} {hit:6d} of {total:6d} lines  {100.0 * hit / total:5.1f} %")
    hit = sum(h for h, _ in units.values())
    total = sum(t for _, t in units.values())
    percent = 100.0 * hit / total

    if args.list:
        missed = sorted(((sum(1 for h in lines.values() if not h), name)
                         for name, lines in files.items()), reverse=True)
        for count, name in missed[:args.list]:
            print(f"  {count:5d} lines never hit in {name}")

    verdict = "pass" if percent >= args.minimum else "FAIL"
    print(f"coverage: {verdict}: {hit} of {total} lines, {percent:.1f} % (minimum {args.minimum:.0f} %)")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())

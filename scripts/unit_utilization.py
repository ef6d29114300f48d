#!/usr/bin/env python3
"""Logic and block RAM of each unit of the synthesized gateway against the estimates."""

import argparse
import collections
import json
import re
import sys

# Unit rows of the estimate table: name, count, LUTs for all of them, block
# RAMs for all of them, and the instance paths that belong to the row.
UNITS = [
    ("RGMII MACs, stream parser, FIFOs", 2, 5000, 8,
     r"(rx_a|rx_b|tx_b|parser|desc_fifo|hdr_fifo|release_fifo)\."),
    ("Slice header and parameter-set unit", 1, 3000, 8, r"header\."),
    ("Arithmetic decode (lane_decode)", 6, 14400, 24, r"lanes\[\d\]\.unit\.decode\."),
    ("Seam rewrite, encode, store, lane top", 6, 8400 + 10800, 36 + 24, r"lanes\[\d\]\.unit\."),
    ("SDRAM controller, source queues", 1, 4000, 16, r"sdram\."),
    ("Mosaic assemblers and packetizers", 2, 3600, 12, r"assembler_\d\."),
    ("Host port, counters, register crossings", 1, 1500, 2,
     r"(host|sys_counters|lane_counters|status_crossing|limit_crossing|sys_config|lane_config)\."),
]

WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 4}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON of the flattened gateway")
    args = parser.parse_args()

    try:
        design = json.load(open(args.netlist))
        cells = design["modules"]["gateway_top"]["cells"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: cannot read gateway_top from {args.netlist}: {error}")
        return 1

    patterns = [(row, re.compile(row[4])) for row in UNITS]
    luts = collections.Counter()
    rams = collections.Counter()
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in WEIGHT and kind != "DP16KD":
            continue
        unit = "other (resets, top-level glue)"
        for row, pattern in patterns:
            if pattern.match(name):
                unit = row[0]
                break
        if kind == "DP16KD":
            rams[unit] += 1
        else:
            luts[unit] += WEIGHT[kind]

    if not luts:
        print(f"FAIL: no logic cells in {args.netlist}")
        return 1

    print(f"{'Unit':42s} {'Count':>5s} {'LUT eq.':>8s} {'each':>7s} {'estimate':>9s} "
          f"{'EBR':>4s} {'each':>5s} {'estimate':>9s}")
    names = [row[0] for row in UNITS] + ["other (resets, top-level glue)"]
    estimates = {row[0]: row[1:4] for row in UNITS}
    for unit in names:
        count, lut_estimate, ram_estimate = estimates.get(unit, (1, 0, 0))
        print(f"{unit:42s} {count:5d} {luts[unit]:8d} {luts[unit] // count:7d} "
              f"{lut_estimate // count:9d} {rams[unit]:4d} {rams[unit] / count:5.1f} "
              f"{ram_estimate / count:9.1f}")
    print(f"{'total':42s} {'':5s} {sum(luts.values()):8d} {'':7s} {50700:9d} "
          f"{sum(rams.values()):4d} {'':5s} {130:9d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Summarize the synthesized gateway's cells against the device and the estimates."""

import json
import sys

DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156}
ESTIMATE = {"LUT4": 50700, "DP16KD": 130}


def main(path):
    try:
        stat = json.load(open(path))
    except (OSError, ValueError) as error:
        print(f"FAIL: cannot read {path}: {error}")
        return 1

    top = stat.get("design", {}).get("num_cells_by_type")
    if top is None:
        modules = stat.get("modules", {})
        top = modules.get("\\gateway_top", modules.get("gateway_top", {})).get("num_cells_by_type")
    if not top:
        print("FAIL: no cell counts for gateway_top")
        return 1

    luts = top.get("LUT4", 0) + 2 * top.get("CCU2C", 0) + 4 * top.get("TRELLIS_DPR16X4", 0)
    print(f"LUT4 {top.get('LUT4', 0)}, CCU2C {top.get('CCU2C', 0)}, "
          f"TRELLIS_DPR16X4 {top.get('TRELLIS_DPR16X4', 0)}: {luts} LUT equivalents "
          f"(estimate {ESTIMATE['LUT4']}, device {DEVICE['LUT4']})")
    print(f"TRELLIS_FF {top.get('TRELLIS_FF', 0)}")
    print(f"DP16KD {top.get('DP16KD', 0)} (estimate {ESTIMATE['DP16KD']}, "
          f"device {DEVICE['DP16KD']})")
    if top.get("MULT18X18D", 0):
        print(f"FAIL: {top['MULT18X18D']} multiplier blocks")
        return 1
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: report_utilization.py STAT_JSON")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))

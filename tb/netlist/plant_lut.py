#!/usr/bin/env python3
"""Copy a netlist (yosys JSON) with the INIT of one LUT4 inverted.

usage: plant_lut.py NETLIST.json CELL_PREFIX OUT.json

The first LUT4, in name order, whose name starts with CELL_PREFIX is changed.
The smoke test must fail on the copy, which shows that it really runs the
netlist and compares what comes out.
"""

import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, prefix, target = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)
    cells = design["modules"]["gateway_top"]["cells"]
    names = sorted(name for name, cell in cells.items()
                   if cell["type"] == "LUT4" and name.startswith(prefix))
    if not names:
        sys.exit(f"FAIL: no LUT4 named {prefix}...")
    cell = cells[names[0]]
    before = cell["parameters"]["INIT"]
    after = "".join("1" if bit == "0" else "0" for bit in before)
    cell["parameters"]["INIT"] = after
    with open(target, "w") as handle:
        json.dump(design, handle)
    print(f"{names[0]}: INIT {int(before, 2):04x} -> {int(after, 2):04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

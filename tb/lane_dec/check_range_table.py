#!/usr/bin/env python3
"""Fail when the rangeLPS table would need an MPS shift above two.

usage: check_range_table.py RANGE_LPS_MEM
"""

import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_range_table.py RANGE_LPS_MEM")
    words = []
    with open(sys.argv[1]) as table:
        for line in table:
            line = line.split("//")[0].strip()
            if line:
                words.extend(line.split())
    values = [int(word, 16) for word in words]
    if len(values) != 256:
        sys.exit(f"FAIL: {sys.argv[1]} holds {len(values)} values, expected 256")
    for quarter in range(4):
        largest = max(values[4 * state + quarter] for state in range(64))
        smallest_mps = 256 + 64 * quarter - largest
        if smallest_mps < 64:
            sys.exit(f"FAIL: quarter {quarter}: rangeLPS {largest} leaves rMPS {smallest_mps}, "
                     "which needs an MPS shift above two")
        print(f"quarter {quarter}: largest rangeLPS {largest}, smallest rMPS {smallest_mps}")


if __name__ == "__main__":
    main()

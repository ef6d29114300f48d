#!/usr/bin/env python3
"""SPS NAL units for every source height and the row and bin limits that each must give.

usage: make_row_limit.py OUT_FILE

One line per height h = 1..255: source, h, the model's row_limit_bits(h), the
old limit floor(533,333 / h) for reference, the model's row_limit_bins(h), and
the SPS NAL unit in hex.
"""

import os
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(root, "model"))

from mosaic.headers import SPS  # noqa: E402
from mosaic.schedule import PICTURE_BITS, row_limit_bins, row_limit_bits  # noqa: E402


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_row_limit.py OUT_FILE")
    lines = []
    for height in range(1, 256):
        # neighboring heights go to different sources, so that a limit left over
        # from the previous SPS of the same source cannot pass by chance
        source = height % 16
        nal = SPS(width_in_mbs=1 + height % 200, height_in_mbs=height,
                  max_num_ref_frames=1 + height % 4).to_nal()
        lines.append(f"{source} {height} {row_limit_bits(height)} {PICTURE_BITS // height} "
                     f"{row_limit_bins(height)} {len(nal)} {nal.hex()}\n")
    with open(sys.argv[1], "w") as out:
        out.writelines(lines)
    binding = sum(1 for line in lines if line.split()[2] != line.split()[3])
    wide = sum(1 for line in lines if int(line.split()[4]) >> 16)
    print(f"{len(lines)} heights, chain cap binds for {binding}, bin limit above 16 bits for {wide}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

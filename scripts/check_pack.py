#!/usr/bin/env python3
"""Check nextpnr's packing log: every resource must fit the device."""

import re
import sys

RESOURCES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
             "EHXPLLL", "TRELLIS_IO")


def main(path, known_over):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL: cannot read {path}: {error}")
        return 1

    if "Program finished normally" not in text:
        print("FAIL: nextpnr did not finish normally")
        return 1

    used = {}
    for name, count, total in re.findall(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%", text, re.M):
        used[name] = (int(count), int(total))

    failures = 0
    for name in RESOURCES:
        if name not in used:
            print(f"FAIL: no utilization line for {name}")
            failures += 1
            continue
        count, total = used[name]
        over = count > total
        status = "ok" if not over else "OVER"
        if name in known_over:
            status += " (listed as a known issue)" if over else ", but listed as over"
        print(f"{name:14s} {count:7d} / {total:7d}  {100 * count / total:5.1f} %  {status}")
        if over != (name in known_over):
            failures += 1
    if used.get("MULT18X18D", (0, 0))[0]:
        print("FAIL: multiplier blocks are not allowed")
        failures += 1

    print(f"pack: {len(RESOURCES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    # --known-over NAME,... names resources that the README lists as not
    # fitting; each must still be over, so that a fit is noticed
    args = sys.argv[1:]
    known = set()
    if len(args) == 3 and args[0] == "--known-over":
        known = set(args[1].split(","))
        args = args[2:]
    if len(args) != 1:
        print("usage: check_pack.py [--known-over NAME,...] PACK_LOG")
        sys.exit(2)
    sys.exit(main(args[0], known))

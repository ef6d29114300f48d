#!/usr/bin/env python3
"""Check a nextpnr-ecp5 run: every clock at its target, nothing left unplaced,
unrouted or unconstrained."""

import argparse
import json
import re
import sys

REQUIRED_SECTIONS = ("fmax", "utilization", "critical_paths")

# log lines that fail the run whatever else it says
BAD_LINES = [
    (re.compile(r"^ERROR"), "error"),
    (re.compile(r"Hold/min time violation"), "hold violation"),
    (re.compile(r"is unconstrained"), "unconstrained item"),
    (re.compile(r"does not exist in design"), "constraint matches nothing"),
    (re.compile(r"failed to route|unrouted", re.IGNORECASE), "unrouted net"),
    (re.compile(r"[Uu]nknown (LPF )?(command|attribute)|ignoring"), "ignored constraint"),
    (re.compile(r"^Warning:"), "warning"),
]

REQUIRED_LINES = [
    (re.compile(r"Routing complete"), "router did not finish"),
    (re.compile(r"Program finished normally"), "nextpnr did not finish normally"),
]


class CheckError(Exception):
    pass


def lpf_clocks(path):
    clocks = {}
    pattern = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', re.IGNORECASE)
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line.upper().startswith("FREQUENCY"):
                continue
            match = pattern.match(line)
            if not match:
                raise CheckError(f"{path}: cannot parse '{line}'")
            clocks[match.group(2)] = float(match.group(3))
    if not clocks:
        raise CheckError(f"{path}: no FREQUENCY constraints")
    return clocks


def clock_key(name, fmax):
    """The report names a clock by its net, with global-buffer decoration."""
    for key in fmax:
        bare = key.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
        if bare == name:
            return key
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--log", required=True, help="nextpnr --log file")
    parser.add_argument("--lpf", required=True, help="constraints with the clock targets")
    args = parser.parse_args()

    failures = []
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.log) as handle:
            log_lines = handle.read().splitlines()
        targets = lpf_clocks(args.lpf)
    except (OSError, ValueError, CheckError) as error:
        print(f"check_pnr: FAIL: {error}")
        return 1

    for section in REQUIRED_SECTIONS:
        if section not in report:
            failures.append(f"report has no '{section}' section")
    fmax = report.get("fmax", {})
    if not fmax:
        failures.append("report lists no clocks")

    # every clock of the report at its own constraint
    for key, entry in sorted(fmax.items()):
        try:
            achieved = float(entry["achieved"])
            constraint = float(entry["constraint"])
        except (KeyError, TypeError, ValueError):
            failures.append(f"clock {key}: unreadable entry {entry}")
            continue
        verdict = "ok" if achieved >= constraint else "FAIL"
        print(f"  {key:40s} {achieved:8.2f} MHz  target {constraint:7.2f}  {verdict}")
        if achieved < constraint:
            failures.append(f"clock {key} reaches {achieved:.2f} MHz, target {constraint:.2f}")

    # every LPF clock must have reached the timer with its own target; a
    # clock without register paths (only a pad ODDR) is missing from the
    # report, and then the log must show that its constraint was applied
    for name, mhz in sorted(targets.items()):
        key = clock_key(name, fmax)
        applied = re.compile(rf"constraining clock net '{re.escape(name)}' to {mhz:.2f} MHz")
        if key is None:
            if any(applied.search(line) for line in log_lines):
                print(f"  {name:40s} no timed paths, constraint applied")
            else:
                failures.append(f"LPF clock {name} is neither timed nor constrained")
        elif abs(float(fmax[key]["constraint"]) - mhz) > 0.01:
            failures.append(f"clock {name} constrained to {fmax[key]['constraint']} MHz, LPF says {mhz}")

    for pattern, what in BAD_LINES:
        hits = [line for line in log_lines if pattern.search(line)]
        if hits:
            failures.append(f"{what}: {len(hits)} line(s), first: {hits[0].strip()}")
    for pattern, what in REQUIRED_LINES:
        if not any(pattern.search(line) for line in log_lines):
            failures.append(what)

    utilization = report.get("utilization", {})
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "EHXPLLL", "MULT18X18D"):
        if cell in utilization:
            used = utilization[cell]["used"]
            print(f"  {cell:14s} {used:6d} of {utilization[cell]['available']}")
    if utilization.get("MULT18X18D", {}).get("used", 0):
        failures.append("multiplier blocks used")

    for failure in failures:
        print(f"check_pnr: FAIL: {failure}")
    if failures:
        return 1
    print(f"check_pnr: pass, {len(fmax)} clocks at target")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Pick the gateway's pins from the Trellis I/O database and write the LPF."""

import argparse
import json
import sys
import tempfile
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
DEFAULT_IODB = f"/usr/local/share/trellis/database/ECP5/{DEVICE}/iodb.json"

BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 3.3, 3: 3.3, 6: 2.5, 7: 2.5}
IO_TYPE = {2.5: "LVCMOS25", 3.3: "LVCMOS33"}


def bus(name, width):
    return [f"{name}[{i}]" for i in range(width)]


# Each group is placed in its banks, the anchor first on a pin with the named
# function, the rest on plain pins nearest to the anchor (or in bank order).
# Fields: banks, anchor function prefix, ports, per-port attributes.
OUT_125 = "DRIVE=8 SLEWRATE=FAST"
GROUPS = [
    {
        "name": "RGMII port A",
        "banks": [7],
        "anchor": ("rgmii_a_rxc", "PCLKT7_"),
        "ports": ["rgmii_a_rx_ctl"] + bus("rgmii_a_rxd", 4)
        + ["rgmii_a_txc", "rgmii_a_tx_ctl"] + bus("rgmii_a_txd", 4),
        "outputs": OUT_125,
    },
    {
        "name": "RGMII port B and PHY management",
        "banks": [6],
        "anchor": ("rgmii_b_rxc", "PCLKT6_"),
        "ports": ["rgmii_b_rx_ctl"] + bus("rgmii_b_rxd", 4)
        + ["rgmii_b_txc", "rgmii_b_tx_ctl"] + bus("rgmii_b_txd", 4)
        + ["phy_mdc", "phy_mdio", "phy_reset_n"],
        "outputs": OUT_125,
    },
    {
        "name": "SDRAM command and address",
        "banks": [2],
        "anchor": None,
        "ports": ["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n",
                  "sdram_cas_n", "sdram_we_n"] + bus("sdram_ba", 2)
        + bus("sdram_a", 13),
        "outputs": OUT_125,
    },
    {
        "name": "SDRAM data",
        "banks": [3],
        "anchor": None,
        "ports": bus("sdram_dq", 16) + bus("sdram_dqm", 2),
        "outputs": OUT_125,
    },
    {
        "name": "oscillator, reset and host port",
        "banks": [0, 1],
        "anchor": ("clk_50", "PCLKT0_0"),
        "ports": ["board_reset_n", "qspi_sclk", "qspi_cs_n"]
        + bus("qspi_io", 4) + ["host_irq_n"],
        "outputs": "DRIVE=8 SLEWRATE=SLOW",
    },
]

INPUTS = {"clk_50", "board_reset_n", "qspi_sclk", "qspi_cs_n"}
INPUTS |= {f"rgmii_{p}_rxc" for p in "ab"}
INPUTS |= {f"rgmii_{p}_rx_ctl" for p in "ab"}
INPUTS |= {f"rgmii_{p}_rxd[{i}]" for p in "ab" for i in range(4)}

# Weak pull-ups keep the open-drain and idle-high lines defined.
PULL_UP = {"board_reset_n", "qspi_cs_n", "host_irq_n", "phy_mdio"}
SLOW_OUTPUTS = {"phy_mdc", "phy_mdio", "phy_reset_n"}

CLOCKS = [
    ("PORT", "clk_50", 50.0),
    ("PORT", "rgmii_a_rxc", 125.0),
    ("PORT", "rgmii_b_rxc", 125.0),
    ("NET", "clk_sys", 125.0),
    ("NET", "clk_sys_90", 125.0),
    ("NET", "clk_sdram", 125.0),
    ("NET", "clk_lane", 90.0),
]


class PlanError(Exception):
    pass


def load_pins(iodb_path):
    with open(iodb_path) as handle:
        iodb = json.load(handle)
    if PACKAGE not in iodb.get("packages", {}):
        raise PlanError(f"{iodb_path}: no package {PACKAGE}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for ball, location in iodb["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        if key not in metadata:
            raise PlanError(f"ball {ball} has no PIO metadata")
        entry = metadata[key]
        pins[ball] = {
            "ball": ball,
            "bank": entry["bank"],
            "function": entry.get("function", ""),
            "row": location["row"],
            "col": location["col"],
            "pio": location["pio"],
        }
    return pins


def position(pin):
    return (pin["row"], pin["col"], pin["pio"])


def place_group(group, pins, used):
    free = [p for p in pins.values()
            if p["bank"] in group["banks"] and p["ball"] not in used]
    plain = [p for p in free if not p["function"]]
    placed = []

    anchor = None
    if group["anchor"]:
        port, function = group["anchor"]
        candidates = sorted((p for p in free if p["function"].startswith(function)),
                            key=position)
        if not candidates:
            raise PlanError(f"{group['name']}: no free {function}* pin in banks "
                            f"{group['banks']}")
        anchor = candidates[0]
        placed.append((port, anchor))

    # RGMII pins cluster around their receive clock, other groups go in order.
    if anchor and group["banks"][0] in (6, 7):
        plain.sort(key=lambda p: (abs(p["row"] - anchor["row"]), position(p)))
    else:
        plain.sort(key=lambda p: (group["banks"].index(p["bank"]), position(p)))
    if len(plain) < len(group["ports"]):
        raise PlanError(f"{group['name']}: needs {len(group['ports'])} plain pins, "
                        f"banks {group['banks']} have {len(plain)}")
    placed += list(zip(group["ports"], plain))
    return placed


def attributes(port, group, bank):
    fields = [f"IO_TYPE={IO_TYPE[BANK_VCCIO[bank]]}"]
    if port not in INPUTS:
        setting = "DRIVE=4 SLEWRATE=SLOW" if port in SLOW_OUTPUTS else group["outputs"]
        # Trellis sets the drive strength of 3.3 V pins only; 2.5 V pins
        # keep the default drive and take the slew rate alone.
        if BANK_VCCIO[bank] != 3.3:
            setting = " ".join(f for f in setting.split() if not f.startswith("DRIVE="))
        fields.append(setting)
    if port in PULL_UP:
        fields.append("PULLMODE=UP")
    return " ".join(fields)


def check(plan, pins):
    seen = {}
    for port, ball, bank, group in plan:
        if ball not in pins:
            raise PlanError(f"{port}: ball {ball} is not in {PACKAGE}")
        if pins[ball]["bank"] != bank or bank not in group["banks"]:
            raise PlanError(f"{port}: ball {ball} is in bank {pins[ball]['bank']}, "
                            f"plan says {group['banks']}")
        if ball in seen:
            raise PlanError(f"{port}: ball {ball} already holds {seen[ball]}")
        seen[ball] = port
    for port, ball, bank, group in plan:
        anchor = group["anchor"]
        if anchor and port == anchor[0] and not pins[ball]["function"].startswith(anchor[1]):
            raise PlanError(f"{port}: ball {ball} is not a {anchor[1]} pin")
    ports = [entry[0] for entry in plan]
    expected = sum(len(g["ports"]) + (1 if g["anchor"] else 0) for g in GROUPS)
    if len(ports) != expected or len(set(ports)) != expected:
        raise PlanError("port list and plan disagree")
    for kind, name, _ in CLOCKS:
        if kind == "PORT" and name not in ports:
            raise PlanError(f"clock port {name} has no pin")


def make_plan(pins):
    used = set()
    plan = []
    for group in GROUPS:
        for port, pin in place_group(group, pins, used):
            used.add(pin["ball"])
            plan.append((port, pin["ball"], pin["bank"], group))
    check(plan, pins)
    return plan


def write_lpf(plan, pins, path):
    lines = [
        "# Generated by scripts/pinplan.py from the Trellis iodb.json; do not edit.",
        f"# {DEVICE} {PACKAGE}",
        "",
        "# clocks",
    ]
    for kind, name, mhz in CLOCKS:
        lines.append(f'FREQUENCY {kind} "{name}" {mhz:.1f} MHZ;')
    for group in GROUPS:
        lines += ["", f"# {group['name']}"]
        for port, ball, bank, owner in plan:
            if owner is not group:
                continue
            lines.append(f'LOCATE COMP "{port}" SITE "{ball}";')
            lines.append(f'IOBUF PORT "{port}" {attributes(port, group, bank)};')
    Path(path).write_text("\n".join(lines) + "\n")


PINS_TEXT = """\
.. Generated by scripts/pinplan.py from the Trellis iodb.json; do not edit.

Pin and bank plan
=================

The board fixes the sides: Ethernet on the left at 2.5 V and the SDRAM on the
right at 3.3 V. The top banks, also at 3.3 V, take the oscillator, the board
reset and the host port. Every pin below was taken from the Trellis database
for the {device} in the {package} package, and the generator stops if a pin
is missing from the package or lies outside its bank.

=====  =====  ==========================================================
Bank   VCCIO  Contents
=====  =====  ==========================================================
7      2.5 V  port A RGMII, 12 pins
6      2.5 V  port B RGMII, 12 pins, MDC, MDIO and the PHY reset
2      3.3 V  SDRAM clock, command and address, 21 pins
3      3.3 V  SDRAM data and byte masks, 18 pins
0      3.3 V  50 MHz oscillator, board reset, QSPI (6 pins), host interrupt
1      3.3 V  spare
=====  =====  ==========================================================

Clock inputs use dedicated clock pins. Each receive clock is on a PCLK pin of
its own bank, so it reaches the primary clock network without general
routing, and the other RGMII pins of the port are the free pins nearest to it.
The oscillator is on PCLKT0_0, from where the global network carries it to
both PLLs and to the host logic. Pins with a dedicated function (PLL inputs,
VREF, the other PCLK pins) are left free.

Outputs at 125 MHz use fast slew. The 3.3 V outputs drive 8 mA, and Trellis
leaves the 2.5 V pins at their default drive. MDC, MDIO and the PHY reset
use slow slew. The board reset, QSPI chip select, host interrupt (driven low
or released) and MDIO have weak pull-ups.

Pins
----

"""


def write_table(plan, pins, path):
    rows = []
    for port, ball, bank, group in plan:
        function = pins[ball]["function"] or ""
        site = f"PIO{pins[ball]['pio']} R{pins[ball]['row']}C{pins[ball]['col']}"
        rows.append((port, ball, str(bank), IO_TYPE[BANK_VCCIO[bank]], site, function))
    header = ("Port", "Ball", "Bank", "Standard", "Site", "Function")
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    out.append(rule)
    text = PINS_TEXT.format(device=DEVICE, package=PACKAGE) + "\n".join(out) + "\n"
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--lpf", default="constraints/gateway.lpf")
    parser.add_argument("--table", default="doc/pins.rst", help="pin and bank plan (reST)")
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed files instead of writing them")
    args = parser.parse_args()
    try:
        pins = load_pins(args.iodb)
        plan = make_plan(pins)
    except (OSError, ValueError, KeyError, PlanError) as error:
        print(f"pinplan: FAIL: {error}", file=sys.stderr)
        return 1
    targets = [(write_lpf, args.lpf), (write_table, args.table)]
    if args.check:
        stale = []
        with tempfile.TemporaryDirectory() as scratch:
            for writer, path in targets:
                fresh = Path(scratch) / Path(path).name
                writer(plan, pins, fresh)
                if not Path(path).is_file() or Path(path).read_text() != fresh.read_text():
                    stale.append(path)
        if stale:
            print(f"pinplan: FAIL: {', '.join(stale)} differ from the generator's output")
            return 1
        print(f"pinplan: {len(plan)} ports, committed files up to date")
        return 0
    for writer, path in targets:
        writer(plan, pins, path)
    print(f"pinplan: {len(plan)} ports placed, written to {args.lpf} and {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

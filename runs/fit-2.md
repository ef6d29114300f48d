# Fit 2: whole design packed after the area work

Full run 1 could not place because the design needed 142 % of the device's
logic cells. This pass made the units smaller without removing any function
and packed the whole design after each step with `make pack` (synthesis by
`flow/synth.sh`, then `nextpnr-ecp5 --pack-only`). The design still does not
fit, so there is again no placement, routing, Fmax, hold figure, placement
picture or bitstream. No placement was started, because the placer cannot
remove overlap from a design over 100 %.

## Figures

LUT equivalents are LUT4 + 2 x CCU2C + 4 x DPR16X4 from yosys; cells are
TRELLIS_COMB after packing, out of 83,640.

| Commit | Change | LUT equivalents | Cells | DP16KD |
|---|---|---|---|---|
| bff0eea | flat synthesis (full run 1 tree plus fixes) | 109,138 | 118,674 (142 %) | 100 |
| ab2be9f | lane synthesized once and flattened after | 110,085 | 119,629 (143 %) | 100 |
| f701fee | decode input in LUT RAM | 102,297 | | 100 |
| 6b4567a | decode value datapath | 94,515 | | 100 |
| 21b8221 | encode half, lane top, host counters | 86,891 | 94,441 (113 %) | 113 |
| 1052999 | header unit (returned by 69d9f4a) | 87,552 | 95,038 (114 %) | 115 |
| f7f9348 | as 1052999 with the one-state decode loop (reverted) | 83,308 | 90,098 (108 %) | 115 |
| e95568b | as 21b8221, loop variables of the encode half renamed | 87,623 | 95,173 (114 %) | 113 |
| 43a8e3d | header unit of 1052999 with its release fix | 87,447 | 94,957 (114 %) | 115 |

Synthesis now takes about 4.3 minutes instead of about 23, because the six
identical lanes are optimized once. The flat and the lane-kept netlists of
the same RTL differ by less than 1 %.

At 1052999 the packer reports 70,738 logic LUTs, 14,098 carry LUTs and 2,716
RAM LUTs, which add up to 87,552, yet 95,038 cells. The difference is the
cost of carry chains in packing. An isolated registered adder shows it:
4, 16 and 32-bit adders take 6, 18 and 34 carry LUTs but 12, 24 and 40
cells, so every chain costs about six cells more, and the design has about
1,200 chains, most of them short comparators and counters. Synthesizing
without carry cells (`synth_ecp5 -noccu2`) packs the tree of 21b8221 to
91,443 cells instead of 94,441, but puts every wide counter and timer into
LUT ripple logic, so it was not taken. Mapping only the adders of up to 8
result bits to LUTs (`techmap -map +/techmap.v t:$alu r:Y_WIDTH<9 %i`
between the coarse and gate-mapping stages) packs the tree of 1052999 to
91,667 cells instead of 95,038. Out of context (seed 1) it leaves the lane
as fast as before and shrinks it by 690 cells, but the SDRAM controller's
clk_sys drops below its target, so the flow does not use it yet:

| Unit | Cells, carries / short adders in LUTs | Fmax, carries / short adders in LUTs |
|---|---|---|
| lane_decode | 8,643 / 8,091 | 95.10 / 94.29 MHz |
| lane_encode | 3,816 / 3,646 | 134.05 / 130.74 MHz |
| lane | 12,896 / 12,206 | 87.83 / 88.06 MHz |
| header_unit | 6,493 / 6,225 | 130.50 / 129.97 MHz |
| stream_parser | 2,819 / 2,806 | 168.29 / 165.86 MHz |
| sdram_core, clk_sys | 3,452 / 3,164 | 160.67 / 158.13 MHz (target 160) |

## Where the cells are

Out of context (runs/ooc-units.md), a lane is 12,896 cells, of which the
decode half is 8,643 and the encode half 3,816. Six lanes are 77,376 cells,
93 % of the device, before the header unit (6,493), the SDRAM controller
(3,452), the stream parser (2,819), the two assemblers, the MACs and the host
port. The estimates give a lane about 5,600 LUTs.

The host port with both counter banks, synthesized alone, went from 5,603
to 1,389 LUT4 + 2 x CCU2C (21b8221), within its estimate of 1,500. The
header unit of 1052999 gave the parser the exact R(h) and saved about 100
LUT equivalents flattened, but the soft reset of clk_sys failed with it, so
69d9f4a returned the unit to its earlier version until 43a8e3d fixed it.

## What follows

The decode loop (engine, four syntax steps and tables, about 6,600 LUT4 in a
hierarchical count) is the largest block left. Two restructured loops were
built and measured (runs/ooc_decode.md). The one-state loop saves 4,300 cells
in the whole design but lowers the decode half from about 91 to 78-81 MHz, so
it was reverted. With it and with the short adders in LUTs, the design
would be near 87,500 cells and would still need about 4,000 more removed to
place at all, and about 12,000 more to place at 90 % with room to route.

## Not checked

Placement and routing were not run. The packed counts of f701fee and 6b4567a
were not taken (only their synthesis). The -noccu2 netlist was not timed.

# Full run 1: whole gateway, synthesis and placement

The first whole-design run synthesized the working tree of the lanes, header
unit and top level that was committed shortly after as cb40f9f and 7b4d757
(the tree is the one those commits hold, less the lane finish rule of
b4199ae). It did not place: the design needs 139 % of the device's logic
cells.

    yosys -p "read_verilog -Irtl/gen -Irtl/lane rtl/*/*.v; synth_ecp5 -top gateway_top -nodsp -json ..."
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/gateway.lpf \
        --placer static --seed 1 --report report.json

## Figures

| Item | Value | Device | Estimate |
|---|---|---|---|
| LUT4 (yosys) | 80,884 | | |
| CCU2C (yosys) | 9,140 | | |
| TRELLIS_COMB (nextpnr, LUT4 + carry halves + route-throughs) | 116,816 | 83,640 (139 %) | 50,700 LUTs |
| TRELLIS_FF | 46,892 | 83,640 (56 %) | |
| DP16KD | 101 | 208 (49 %) | 130 |
| MULT18X18D | 0 | 156 | 0 |
| Synthesis time | 1,356 s | | |
| Placement | stopped by a 1,700 s time-out | | |

The static placer never removed its overlap; its last report was

    Info: overlap: COMB=26.7%, FF=0.5%, RAM=0.0%, MUL=0.0%
    Info: iter=3167 steplen=1.035294 a=1586.353882 penalty=[2593.70, ...]

so there is no placement, no routing, no Fmax and no placement picture from
this run. Seed 1 was the only seed started, because every seed needs the
same cells.

## Where the logic goes

Out-of-context runs of the units (the records in runs/ooc_decode.md and
runs/ooc_encode.md, and the units' own runs, each synthesized alone)
against the estimates:

| Unit | Count | LUTs each (TRELLIS_COMB) | Estimate each | EBR each | Estimate each |
|---|---|---|---|---|---|
| Decode half (lane_decode) | 6 | about 10,900 LUT4 + 800 carry | 2,400 | 2 | 4 |
| Encode half and lane top with store | 6 | about 4,100 LUT4 + 500 carry | 3,200 | 10 | 10 |
| Header unit | 1 | 6,685 | 3,000 | 6 | 8 |
| Stream parser | 1 | 2,885 | | 0 | |
| eth_rx, eth_tx | 2 + 1 | about 880 together | | 2 | |
| Mosaic assembler | 2 | 1,474 | 1,800 | 4 | 6 |
| SDRAM controller | 1 | 3,452 | 4,000 | 8 | 16 |
| Host port and counters | 1 | about 3,350 LUT4 | 1,500 | 4 | 2 |

The six decode halves alone hold about 70,000 LUTs. Each carries four
speculative copies of the syntax state machine (about 4,400 LUT4), so that
both candidate contexts of the next bin are ready a cycle ahead. The same
structure limits the decode half to 89 to 91 MHz out of context, against
120 MHz, because the decided bin fans out to about 400 registers.

## What follows

The estimates stay as they are; the decode half has to shrink. The record of
the decode half lists the change it needs: carry only the syntax position and
the prepared context indices in the speculative copies, update the rest of the
syntax state a cycle after the bin, and look up the forwarded context one
cycle earlier for both outcomes of the bin before. That change is not made
yet, so the gateway has no routed result. The next full run waits for it.

# Out-of-context runs of every unit, RTL of commit 7b4d757

`make ooc` (flow/ooc.sh) synthesized each unit alone with `synth_ecp5
-nodsp` and placed and routed it with `nextpnr-ecp5 --85k --package CABGA554
--speed 8 --out-of-context --placer static --seed 1`, each a third above its
clock: 120 MHz for the 90 MHz units, 160 MHz for the 125 MHz ones. One seed
was run for each unit; the unit records (runs/ooc_decode.md,
runs/ooc_encode.md) have more seeds. The whole run took 731 s.

| Unit | TRELLIS_COMB | DP16KD | Fmax | Target | Result |
|---|---|---|---|---|---|
| lane_decode | 11,513 | 2 | 90.55 MHz | 120 | fails |
| lane_encode | 4,609 | 2 | 125.02 MHz | 120 | passes |
| lane (both halves, store, buffers) | 16,873 | 12 | 87.78 MHz | 120 | fails |
| header_unit | 6,937 | 6 | 135.03 MHz | 120 | passes |
| stream_parser | 2,819 | 0 | 168.29 MHz | 160 | passes |
| sdram_core | 3,452 | 8 | clk_sys 160.67, clk_lane 205.17 MHz | 160 | passes |

The lane's worst path is the decode half's bin loop, as in the unit record:

    ERROR: Max frequency for clock 'clk': 87.78 MHz (FAIL at 120.00 MHz)

Six lanes at 16,873 cells are 101,238 cells, more than the device's 83,640
before any other unit, which is why full run 1 could not place
(runs/full-run1.md). The decode half is 68 % of a lane.

Not run here: eth_rx and eth_tx (their DDR cells need pins; their engineer
placed them with made-up bank 7 pins, 213 and 228 MHz), the mosaic assembler
(158 MHz clk_lane, 168 MHz clk_sys in its unit run) and the host port.

# Out-of-context runs of every unit

## RTL of commit 1052999

`make ooc` (flow/ooc.sh, units side by side, seed 1) on the RTL of 1052999,
after the input, value datapath, encode half, lane top, header unit and host
counters were made smaller. The figures of 7b4d757 follow for comparison.
The header unit of 1052999 failed the soft reset of clk_sys, because its
guard against a backward ring release also held back every release after
the parser's rings restarted. It was returned to its earlier version by
69d9f4a and came back with the guard moved to the write position. Alone
(tb/header/synth_ooc.sh, seed 1) the fixed unit reaches 126.09 MHz with
4,200 LUT4, 3,556 FF and 8 DP16KD. The lanes of e95568b differ from those
here only in the names of two loop variables.

| Unit | TRELLIS_COMB | Fmax | Target | Result | At 7b4d757 |
|---|---|---|---|---|---|
| lane_decode | 8,643 | 95.10 MHz | 120 | fails | 11,513, 90.55 MHz |
| lane_encode | 3,816 | 134.05 MHz | 120 | passes | 4,609, 125.02 MHz |
| lane (both halves, store, buffers) | 12,896 | 87.83 MHz | 120 | fails | 16,873, 87.78 MHz |
| header_unit | 6,493 | 130.50 MHz | 120 | passes | 6,937, 135.03 MHz |
| stream_parser | 2,819 | 168.29 MHz | 160 | passes | unchanged |
| sdram_core | 3,452 | clk_sys 160.67, clk_lane 205.17 MHz | 160 | passes | unchanged |

The lane's worst path still starts in the decode half's arithmetic
registers:

    ERROR: Max frequency for clock 'clk': 87.83 MHz (FAIL at 120.00 MHz)
    Source decode.engine.range_TRELLIS_FF_Q_1.Q

Six lanes at 12,896 cells are 77,376 cells, 93 % of the device before any
other unit. The host port with both counter banks was run alone by its own
bench: clk_sys bank 195.7 MHz, clk_lane bank 165.6 MHz, host_port 163.5 MHz.

## RTL of commit 7b4d757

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

Not run here: eth_rx and eth_tx (their DDR cells need pins; their unit runs
placed them with made-up bank 7 pins, 213 and 228 MHz), the mosaic assembler
(158 MHz clk_lane, 168 MHz clk_sys in its unit run) and the host port.

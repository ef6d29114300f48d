# Out-of-context runs of every unit

## Lane and header unit at 2a0406f

`SEED=N flow/ooc.sh lane header_unit` for seeds 1 to 3 after the slice bin
limit went into the row job (the header unit's limit table and parameter
words, the lane's bin limit from those words). Each is timed at 120 MHz.

| Unit | TRELLIS_COMB | DP16KD | Seed 1 | Seed 2 | Seed 3 | Target | Result |
|---|---|---|---|---|---|---|---|
| lane (both halves, store, buffers) | 10,105 | 17 | 94.03 | 92.35 | 95.34 MHz | 120 | fails |
| header_unit | 6,530 | 8 | 115.47 | 131.67 | 127.81 MHz | 120 | fails on seed 1 |

The lane ends in the decode engine on every seed, from the engine state to
the address of its context RAM (2.55 ns logic, 7.94 to 8.28 ns routing),
as before. At `b8e51a6` the lane had 10,151 cells at 92.95, 98.66 and 96.73
MHz.

The header unit of `5253834` (the same RTL as `b8e51a6`) had 6,605 cells
at 132.43, 123.14 and 127.98 MHz. Its seed 1 path now runs from a picture
record's count of good rows (`r_good`) through LUTs that yosys named after
the descriptor flags `d_same` and `d_fail` and the slow header flags, to the
enable of the record's intra flag:

    clk-to-q  0.40  0.40 Source r_good_TRELLIS_FF_Q_7.Q
    ...
       setup  0.00  8.66 Source r_intra_TRELLIS_FF_Q.CE
    Info: 2.04 ns logic, 6.62 ns routing

None of that logic changed, and the new table port and parameter word
fields are not on it; seeds 2 and 3 end in the layout block and the walk.
The miss comes from the placement, and routing takes three quarters of the
path.

## Decode half and lane at b8e51a6

`SEED=N flow/ooc.sh lane_decode lane` for seeds 1 to 3 after the decode
half's abort fix (one line in `dec_top.v`). Each is timed at 120 MHz.

| Unit | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Target | Result |
|---|---|---|---|---|---|---|
| lane_decode | 5,721 | 98.12 | 98.20 | 97.04 MHz | 120 | fails |
| lane (both halves, store, buffers) | 10,151 | 92.95 | 98.66 | 96.73 MHz | 120 | fails |

Seeds 1 and 2 end in the value datapath, from the motion vector RAM's
output to the enable of the vector error flag (5.86 ns logic, 4.34 ns
routing on seed 1 of the decode half); seed 3 ends in the engine, from the
context RAM to the range LPS selection. The lane of `e1119c3` reached
90.39, 95.10 and 94.36 MHz.

## RTL of commit da64621

`SEED=N flow/ooc.sh` for seeds 1, 2 and 3 on the RTL of da64621, the
netlist of full run 4. Each unit is timed a third above its clock: 120 MHz
for the 90 MHz units and 166.7 MHz for the 125 MHz ones (160 MHz before
this run, which is 28 % above 125 MHz). In the SDRAM core the clk_lane
side is timed at 166.7 MHz too, because nextpnr's --freq applies to every
clock of an out-of-context run.

| Unit | TRELLIS_COMB | DP16KD | Seed 1 | Seed 2 | Seed 3 | Target | Result |
|---|---|---|---|---|---|---|---|
| lane_decode | 5,774 | 4 | 97.36 | 96.99 | 95.09 MHz | 120 | fails |
| lane_encode | 3,473 | 4 | 132.21 | 131.30 | 133.80 MHz | 120 | passes |
| lane (both halves, store, buffers) | 10,120 | 17 | 96.51 | 96.67 | 96.41 MHz | 120 | fails |
| header_unit | 6,039 | 8 | 127.00 | 127.68 | 133.62 MHz | 120 | passes |
| stream_parser | 2,064 | 11 | 162.58 | 173.49 | 174.40 MHz | 166.7 | fails on seed 1 |
| sdram_core, clk_sys | 2,741 | 8 | 165.78 | 157.48 | 153.37 MHz | 166.7 | fails |
| sdram_core, clk_lane | | | 213.90 | 197.82 | 171.97 MHz | 166.7 | passes |

The SDRAM core's worst path is in the write buffer on every seed, from the
slot scan or the slot metadata RAM through the tag match:

    Source write_buffer.scan_group_TRELLIS_FF_Q.Q
    ...
    Source write_buffer.flushing_TRELLIS_FF_Q_30.M

Three changes of 1080f68 shortened the paths that had failed at 166.7 MHz
on the RTL of 789b2df (the read ports' job sizing, the lane multiplexer
before the reserve adder, the sequencer's init count compare), and the
core then passed seeds 2 and 3 (169.32 and 173.07 MHz) with seed 1 at
159.06 MHz on the write buffer. With the read credit and abort of da64621
the core has 2,741 cells against 2,730, and the write buffer's paths, which
did not change, then fail on all three seeds. The stream parser's seed 1 path runs from the payload
position through the header queue's room flag to the word register's
enable; seeds 2 and 3 pass.

The header unit of `50c2737` (the clk_sys reset repair of the header
parser, the RTL of full run 5) was run again alone: 6,058 cells, 124.70,
124.81 and 125.77 MHz on seeds 1 to 3, passing 120 MHz. The other units
did not change between da64621 and 50c2737 but for an unused FIFO output.

The header unit of `4a120bb` (the wait for a source that is not live
bounded at start(N) + J, the SPS size kept per record, the IDR request of
the assemblers) was run alone again: 6,402 cells, 8 DP16KD, 128.57, 138.93
and 135.70 MHz on seeds 1 to 3, passing 120 MHz. The stream parser was
not run again after the port A receive queue's output stage of `24a1ea9`
(in eth_rx, outside the parser's out-of-context top).

| Unit | At 789b2df, 166.7 MHz, seeds 1 / 2 / 3 | At 1080f68 |
|---|---|---|
| stream_parser | 174.79 / 174.83 / 155.74 MHz | 177.15 / 176.27 / 168.32 MHz |
| sdram_core, clk_sys | 157.26 / 164.31 / 167.22 MHz | 159.06 / 169.32 / 173.07 MHz |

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

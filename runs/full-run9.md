# Full run 9: the release run of the clk_sys reset repair with both path fixes

The RTL of full run 7 with the two fixes that its report asked for. The job
queue takes each word's cut flag from registers only, and the layout
block's list walk reads the new tile through a read port of its own, so
neither the lane handshake nor the NAL generator's read address reaches
those registers. Synthesis gives 73,583 LUT equivalents (eight more
DPR16X4 cells for the second read port), 40,675 flip-flops and 145 DP16KD;
after packing 76,925 of 83,640 logic cells (92.0 %) and 40,605
flip-flops. The flow is `make release` as in full run 7 (static placer,
router1, seeds 1 to 4 side by side, the same floorplan, no allow-fail
option). The committed seed is 1.

Seeds 1, 3 and 4 routed and failed on clk_lane only. clk_sys and every
other clock pass on them, no hold violation was reported, and the routed
crossing check passed on each (116 crossings against 31 plan rows). No
bitstream was packed.

Seed 2 was stopped after 4,495 s, with about 15,800 overused arcs left, by
a kill command meant for seed 2 of full run 8 that matched both runs. Full
run 10 (`full-run10.md`) routed all four seeds of this netlist again. It
repeats the figures below for seeds 1, 3 and 4 and gives seed 2.

![placement of seed 1](full-run9-placement.png)

Seed 1's placement, colored as in full run 6.

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| clk_lane | 82.50 (fails) | stopped | 84.66 (fails) | 80.03 (fails) | 90 MHz |
| clk_sys | 140.19 | | 142.63 | 137.78 | 125 MHz |
| clk_50 (host) | 136.71 | | 131.13 | 120.99 | 50 MHz |
| rgmii_a_rxc | 199.84 | | 208.86 | 190.33 | 125 MHz |
| rgmii_b_rxc | 297.53 | | 288.18 | 290.95 | 125 MHz |
| Run time | 4,951 s | | 4,888 s | 4,073 s | |

## Before and after

| clk_lane, seeds 1 / 3 / 4 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|
| Full run 6, `24a1ea9`, before the repair | 86.57 | 83.35 | 85.76 |
| Full run 7, `e1119c3`, the repair | 83.15 | 79.29 | 78.91 |
| Full run 8, cut flag fix only | 63.09 | stopped | 59.18 |
| Full run 9, both fixes | 82.50 | 84.66 | 80.03 |

clk_sys on seed 4 went from 122.13 MHz (full run 7) to 137.78 MHz. That
path, in the stream parser, did not change, so the difference is placement.

## Critical paths

Neither the job queue's cut flag nor `list_same` is among the worst paths.
On seed 1 clk_lane ends in lane 0's arithmetic decode engine, from the
engine state to the context RAM's address, as on seed 1 of full run 6:

    clk-to-q  0.40  0.40 Source lanes[0].unit.decode.engine.current_TRELLIS_FF_Q_70.Q
    ...
       setup  0.17 12.12 Source lanes[0].unit.decode.engine.contexts.copy1.0.0.ADB5
    Info: 2.55 ns logic, 9.57 ns routing

On seed 3 it runs from lane 2's job state through the job handshake to its
segment table (1.85 ns logic, 9.96 ns routing), and on seed 4 from lane 2's
fragment output to the enable of assembler 0's write state (1.69 ns logic,
10.80 ns routing). Each path is 12 to 12.5 ns with about 10 ns of routing,
so the design is limited by the distance between its units at 92 % fill, and
by the decode loop, which stays below 120 MHz out of context.

## Other runs on this RTL

- `make ooc` of the header unit, seeds 1 to 3: 6,605 cells at 132.43,
  123.14 and 127.98 MHz (120 MHz asked). The other units did not change
  since full run 7.
- `make coverage`: 97.2 % (6,404 of 6,590 lines) over the 36 cases and the
  reset runs.
- `make netlist-smoke`: qp_seam, 17 of 17 NAL units, 53 passed; our cell
  models 19,984 passed.
- `make -f tb/top/top.mk CASE=all`: 36 cases pass; `resets reset-x` pass;
  `tb/header/run.sh`: all cases pass, including the job queue alone.

# Full run 11: the release run of the decode half's abort fix

The RTL of `b8e51a6` differs from full run 10 in one line of the decode
half: a segment in its FAIL phase ends no macroblock. Before it, a clk_sys
reset that aborted a lane in a dense slice could let a macroblock end one
cycle after the segment had failed. Its last record word was then dropped
with the segment while the lane counted the macroblock, and every lane
stopped (case `sys_reset_queued`).

Synthesis gives 73,229 LUT equivalents (73,583 in full run 10), 40,675
flip-flops and 145 DP16KD; after packing 76,571 of 83,640 logic cells
(91.5 %) and 40,605 flip-flops. The flow is `make release` as in full run
10 (static placer, router1, seeds 1 to 4 side by side, the same floorplan,
no allow-fail option). The committed seed is 1.

All four seeds routed and failed on clk_lane only. clk_sys and every other
clock pass on every seed, no hold violation was reported, and the routed
crossing check passed on each (116 crossings against 31 plan rows). No
bitstream was packed.

![placement of seed 1](full-run11-placement.png)

Seed 1's placement, colored as in full run 6.

| Clock, `b8e51a6` | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| clk_lane | 80.06 (fails) | 85.24 (fails) | 83.08 (fails) | 86.42 (fails) | 90 MHz |
| clk_sys | 137.17 | 134.83 | 142.23 | 126.50 | 125 MHz |
| clk_50 (host) | 134.01 | 138.18 | 134.88 | 123.62 | 50 MHz |
| rgmii_a_rxc | 186.08 | 198.45 | 190.62 | 184.50 | 125 MHz |
| rgmii_b_rxc | 283.77 | 297.53 | 278.32 | 286.78 | 125 MHz |
| Run time | 5,504 s | 5,195 s | 4,540 s | 5,394 s | |

## Before and after

| clk_lane | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Full run 10, `5253834` | 82.50 | 80.73 | 84.66 | 80.03 |
| Full run 11, `b8e51a6` | 80.06 | 85.24 | 83.08 | 86.42 |

The spread from seed to seed (about 6 MHz) is larger than the change, which
moves no path: on every seed clk_lane now ends in a lane's decode engine,
from the engine state to the address of its context RAM, as on seed 1 of
full runs 6 and 10:

    clk-to-q  0.40  0.40 Source lanes[5].unit.decode.engine.current_TRELLIS_FF_Q_80.Q
    ...
       setup  0.17 12.49 Source lanes[5].unit.decode.engine.contexts.copy0.0.0.ADB7
    Info: 2.73 ns logic, 9.76 ns routing

That is seed 1 (lane 5); seeds 2 and 3 end in lane 5 and seed 4 in lane 0,
with 9.0 to 9.5 ns of routing each.

clk_sys passes on seed 4 by 1.2 %, at 126.50 MHz, on the stream parser's
path from the byte count to the enable of its header field check (1.97 ns
logic, 5.93 ns routing). That is the path that failed on seed 4 of full
run 7, in RTL that did not change, so its margin depends on placement.

## Other runs on this RTL

- `SEED=N flow/ooc.sh lane_decode lane`, seeds 1 to 3: the decode half
  5,721 cells at 98.12, 98.20 and 97.04 MHz, the whole lane 10,151 cells at
  92.95, 98.66 and 96.73 MHz (120 MHz asked, `runs/ooc-units.md`). The other
  units did not change since full run 9.
- `make coverage`: 97.2 % (6,406 of 6,590 lines) over the 37 cases and the
  reset runs.
- `make netlist-smoke`: qp_seam, 17 of 17 NAL units, 53 passed; our cell
  models 19,984 passed.
- `make -f tb/top/top.mk CASE=all`: 37 cases pass; `resets reset-x` pass;
  `tb/lane/run_tests.sh` 12 entries and `tb/lane_dec/run.sh` pass;
  `make mutants` 10 passed; model tests 716 passed.

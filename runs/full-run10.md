# Full run 10: the release run of 5253834 on all four seeds

Full run 9 left seed 2 without a result, so the release flow was run
again from committed files on a fresh build folder: `make release` at
`3674ece`, whose RTL and synthesis script are those of `5253834`. Synthesis
gave the same counts as in full run 9 (73,583 LUT equivalents, 40,675
flip-flops, 145 DP16KD; 76,925 of 83,640 logic cells and 40,605 flip-flops
after packing). The flow is unchanged: static placer, router1, seeds 1 to 4
side by side, the floorplan of full run 6 and no allow-fail option. The
committed seed is 1.

Seeds 1, 3 and 4 gave exactly the figures and critical paths of full run 9,
so nextpnr is repeatable on this netlist. All four seeds routed and failed
on clk_lane only. clk_sys and every other clock pass on every seed, no hold
violation was reported, and the routed crossing check passed on each (116
crossings against 31 plan rows). No bitstream was packed.

![placement of seed 2](full-run10-placement.png)

Seed 2's placement, colored as in full run 6. Seed 1's picture is the one
in the record of full run 9.

| Clock, `5253834` | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| clk_lane | 82.50 (fails) | 80.73 (fails) | 84.66 (fails) | 80.03 (fails) | 90 MHz |
| clk_sys | 140.19 | 140.96 | 142.63 | 137.78 | 125 MHz |
| clk_50 (host) | 136.71 | 123.21 | 131.13 | 120.99 | 50 MHz |
| rgmii_a_rxc | 199.84 | 187.34 | 208.86 | 190.33 | 125 MHz |
| rgmii_b_rxc | 297.53 | 264.41 | 288.18 | 290.95 | 125 MHz |
| Run time | 5,671 s | 5,745 s | 5,360 s | 4,599 s | |

The run times are longer than in full run 9 (4,073 to 4,951 s) because
simulations and the CI run shared the machine.

## Seed 2's critical path

Seed 2 ends on the same kind of path as seed 3, from lane 2's job state
through the job handshake to the write address of its segment table:

    clk-to-q  0.40  0.40 Source lanes[2].unit.job_state_TRELLIS_FF_Q.Q
    ...
       setup  0.00 12.39 Source lanes[2].unit.segment_failed.0.0$DPRAM_COMB3.WAD1
    Info: 1.85 ns logic, 10.54 ns routing

As on the other seeds, about 10 ns of the 12.4 ns are routing, so the
limit is the distance between the lane's job input and its tables at
92 % fill rather than the logic.

## Not run

No out-of-context run, coverage run or netlist smoke test was repeated,
because the netlist is that of full run 9, whose record gives them.

# Full run 6: the release run of the repaired netlist with a floorplan

The netlist of `24a1ea9` holds the repairs of the header unit and the
mosaic assemblers (`4a120bb`: the wait for a source that is not live ends
at start(N) + J, the size check uses the picture's own SPS, a record opened
after its deadline stays late, port B restarts at an IDR after a clk_sys
reset) and a registered output stage after the port A receive queue. It
fills 76,564 of 83,640 logic cells (91.5 %) with 40,574 flip-flops, 145
DP16KD and no multiplier. The flow is `make release` (flow/pnr.sh, static
placer, router1, seeds 1 to 4 side by side, no allow-fail option) with the
new pre-place script `constraints/floorplan.py`. The committed seed is 1.

All four seeds routed. clk_sys and every other clock pass on all four, no
hold violation was reported, and the routed crossing check passed on each
(116 crossings against 31 plan rows). clk_lane misses 90 MHz on every seed,
so nextpnr exited with 1, the flow counts every seed as failed and no
bitstream was packed.

![placement of seed 1](full-run6-placement.png)

Seed 1's placement, one color per unit (lanes 0 to 5 red, green, blue,
orange, purple and cyan, header unit magenta, SDRAM controller lime, MACs
and parser pink, assemblers teal, host port brown). Each lane lies in one
piece in its area of the 3 x 2 grid, and the header unit in the middle.

| Clock, `24a1ea9` | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| clk_lane | 86.57 (fails) | 84.73 (fails) | 83.35 (fails) | 85.76 (fails) | 90 MHz |
| clk_sys | 133.23 | 138.95 | 127.31 | 141.38 | 125 MHz |
| clk_50 (host) | 129.47 | 130.63 | 122.90 | 131.08 | 50 MHz |
| rgmii_a_rxc | 178.73 | 170.36 | 183.32 | 188.50 | 125 MHz |
| rgmii_b_rxc | 304.04 | 328.30 | 290.19 | 274.73 | 125 MHz |
| Run time | 3,930 s | 3,554 s | 2,655 s | 3,776 s | |

Seed 1 placed in 389 s of simulated annealing after the static placer and
routed in 3,215 s of router1.

## Before and after

| Seed 1 | clk_lane | clk_sys |
|---|---|---|
| Last figure given for seed 1 before the previous repairs | 73.53 | 114.35 |
| Full run 5, `50c2737`, no floorplan | not routed | not routed |
| Full run 6, `24a1ea9`, floorplan | 86.57 | 133.23 |

Over all four seeds, clk_lane went from 81.23 to 85.34 MHz (full run 4)
and 62.80 to 76.11 MHz on the two routed seeds of full run 5, to 83.35 to
86.57 MHz here; clk_sys from 114.19 to 125.71 MHz to 127.31 to 141.38 MHz.

## Critical paths

clk_lane ends in lane 5's arithmetic decode engine on seeds 1 and 4, from
the engine state to the context RAM's address:

    clk-to-q  0.40  0.40 Source lanes[5].unit.decode.engine.current_TRELLIS_FF_Q_46.Q
    ...
       setup  0.17 11.55 Source lanes[5].unit.decode.engine.contexts.copy0.0.0.ADB8
    Info: 2.55 ns logic, 9.00 ns routing

On seed 2 it runs from lane 5's job state through the job handshake
to its segment table (1.84 ns logic, 9.97 ns routing), on seed 3 inside the
header unit's layout tables (2.46 ns logic, 9.54 ns routing). clk_sys ends in
the clk_sys counter bank's take on seeds 1 and 2 (reset of the descriptor
FIFO to the bank, 1.48 ns logic, 6.03 ns routing) and in the port A
crossing's read side on seeds 3 and 4. The SDRAM reset copy and the port
A queue to parser paths of full runs 4 and 5 no longer appear.

## How the floorplan was chosen

Trials on seed 1 before this run, each read from its log:

| Trial | Netlist | Result |
|---|---|---|
| no floorplan, router2 | `50c2737` | 18,667 overused wires at iteration 9, rising to 33,798 at iteration 25; stopped after 33 minutes |
| region constraints on the lanes and the header unit (four runs) | `50c2737`, and with the port A stage | the static placer's legaliser did not finish in 10 to 40 minutes; stopped |
| HeAP placer with regions (two runs) or block RAM binding | `50c2737` | no legal placement found |
| HeAP placer, no floorplan | `50c2737` with the port A stage | 105,000 arcs unrouted after 800 s, twice the floorplan's; stopped |
| block RAMs bound, no PHY region | `50c2737` | 53,000 arcs unrouted after 1,717 s; stopped |
| block RAMs bound and PHY region | `50c2737` | routed in 2,797 s, clk_lane 62.21, clk_sys 120.29 MHz |
| block RAMs bound and PHY region, router2 | `50c2737` with the port A stage | 14,360 overused wires at iteration 10, 21,885 at 19; stopped |
| block RAMs bound and PHY region | `50c2737` with the port A stage | seed 1: 88.11 / 132.94 MHz in 3,856 s; seed 2: 86.13 / 116.52 MHz |

The script binds each unit's block RAMs weakly to sites in the middle of
its area. The static placer keeps pre-placed cells fixed while it solves,
which pulls each lane into its area, and the annealer can still move the
RAMs afterwards. Only the SDRAM PHY and its reset copy get a region.

A control run of the netlist of `4a120bb` (the same repairs, without the
port A stage) with the flow as it was, without the floorplan, ran beside
this one: seeds 2, 3 and 4 reached clk_lane 72.26, 77.29 and 78.63 MHz
and clk_sys 126.17, 118.54 and 119.46 MHz in 5,684, 5,315 and 2,578 s,
and seed 1 still had 27,106 arcs to route after 5,044 s of router1 when it
was stopped.

## Not checked

The rate runs were not repeated on this netlist. The netlist smoke test
passed on it (qp_seam, 53 checks, 17 of 17 NAL units). The stream parser
and the lanes were not timed out of context again; the header unit of
`4a120bb` reached 128.57, 138.93 and 135.70 MHz at 120 MHz on seeds 1 to 3.

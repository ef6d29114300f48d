# Full run 12: the release run of the slice bin limit

The RTL of `2a0406f` differs from full run 11 in two places. The header
unit keeps floor(1.4 R(h)) beside R(h) in its limit table, now read on both
ports of one block RAM, and writes it into the parameter words of every
source segment. The lane gives that limit to its decode half instead of the
constant 0xFFFFFF, which let a slice over its limit through (case
`bin_limit`).

Synthesis gives 73,687 LUT equivalents (73,229 in full run 11), 40,940
flip-flops and 145 DP16KD; after packing 77,029 of 83,640 logic cells
(92.1 %) and 40,870 flip-flops. Per unit the header unit grew from 6,094 to
6,298 LUT equivalents and each lane's decode half and rest by 8 and 35. The
flow is `make release` as in full run 11 (static placer, router1, seeds 1
to 4 side by side, the same floorplan, no allow-fail option). The committed
seed is 1.

All four seeds routed and failed on clk_lane only. clk_sys and every other
clock pass on every seed, no hold violation was reported, and the routed
crossing check passed on each (116 crossings against 31 plan rows). No
bitstream was packed.

![placement of seed 1](full-run12-placement.png)

Seed 1's placement, colored as in full run 6.

| Clock, `2a0406f` | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| clk_lane | 85.90 (fails) | 85.22 (fails) | 87.14 (fails) | 85.85 (fails) | 90 MHz |
| clk_sys | 132.10 | 143.70 | 127.37 | 130.58 | 125 MHz |
| clk_50 (host) | 125.68 | 129.27 | 121.02 | 117.90 | 50 MHz |
| rgmii_a_rxc | 181.49 | 189.21 | 193.80 | 194.74 | 125 MHz |
| rgmii_b_rxc | 260.28 | 270.86 | 290.36 | 319.28 | 125 MHz |
| Run time | 9,261 s | 9,357 s | 7,642 s | 9,792 s | |

The router took 6,191 to 8,281 s per seed, against a whole run of 4,540 to
5,504 s in full run 11. The machine also ran the top-level cases, coverage,
the mutants and a CI rehearsal during this run, so the times are not
comparable with earlier runs.

## Before and after

| clk_lane | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Full run 11, `b8e51a6` | 80.06 | 85.24 | 83.08 | 86.42 |
| Full run 12, `2a0406f` | 85.90 | 85.22 | 87.14 | 85.85 |

The worst seed rises from 80.06 to 85.22 MHz and the best from 86.42 to
87.14 MHz, but seeds 2 and 4 end 0.02 and 0.57 MHz below their own figures
of full run 11. None of the four worst paths runs through the new limit
logic:

- Seeds 3 and 4 end in lane 5's decode engine, from the engine state to
  the address of its context RAM, as every seed of full run 11 did (2.37
  and 2.67 ns logic, 9.11 and 8.97 ns routing).
- Seed 1 ends in lane 2's job handshake, from its job state through the
  job queue's ready and valid in the header unit and back to the lane's
  failed-segment RAM (1.84 ns logic, 9.81 ns routing; two hops of 3.20 and
  2.39 ns cross from the lane's area to the header unit's and back).
- Seed 2 ends in the header unit's header NAL parser, from its NAL
  register (`header.parse.nal`) through a carry chain that yosys named after
  the enable of the reference count, to the parser's fault flag (2.64 ns
  logic, 9.09 ns routing).

clk_sys keeps 1.9 % on seed 3 (127.37 MHz), on a path from the receive
queue's reset synchronizer to the counter bank's capture register (1.60 ns
logic, 6.25 ns routing). Seed 4, which passed by 1.2 % in full run 11,
now reaches 130.58 MHz.

## Other runs on this RTL

- `SEED=N flow/ooc.sh lane header_unit`, seeds 1 to 3: the lane 10,105
  cells at 94.03, 92.35 and 95.34 MHz, the header unit 6,530 cells at
  115.47, 131.67 and 127.81 MHz (120 MHz asked, `runs/ooc-units.md`). The
  header unit fails seed 1 on logic that did not change.
- `make coverage`: 97.2 % (6,417 of 6,600 lines) over the 38 cases and the
  reset runs.
- `make netlist-smoke`: first failed in its mode check, because the limit
  table is the netlist's first DP16KD read on both ports in x18 and the
  cell probe had none. With such a table added to the probe (`af6ac0c`):
  qp_seam, 17 of 17 NAL units, 53 passed; our cell models 19,984 passed.
- `make -f tb/top/top.mk CASE=all`: 38 cases pass, `bin_limit` with 1,253
  checks; `resets reset-x` pass; `make mutants` 12 passed (M14 and M15
  new); model tests 738 passed.

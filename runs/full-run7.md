# Full run 7: the release run of the clk_sys reset repair

The netlist of `e1119c3` adds the clk_sys reset repair to the RTL of full
run 6: the header unit walks its 16 sources after a clk_sys reset and fails
every picture record it holds, the job queue flags the words written before
the reset (`before_cut`, `cut_at`), and each lane keeps that flag in bit 45
of its segment word. Synthesis gives 73,560 LUT equivalents (73,242 at
`24a1ea9`), 40,671 flip-flops and 145 DP16KD; after packing 76,882 of
83,640 logic cells (91.9 %) and 40,601 flip-flops. The flow is `make
release` as in full run 6 (static placer, router1, seeds 1 to 4 side by
side, the same floorplan, no allow-fail option).

All four seeds routed, and each failed. clk_lane falls 3 to 7 MHz below
full run 6 on every seed, and clk_sys misses 125 MHz on seed 4. No hold
violation was reported, and the routed crossing check passed on each seed
(116 crossings against 31 plan rows). No bitstream was packed.

![placement of seed 1](full-run7-placement.png)

Seed 1's placement, colored as in full run 6 (lanes 0 to 5 red, green,
blue, orange, purple and cyan, header unit magenta, SDRAM controller lime,
MACs and parser pink, assemblers teal, host port brown).

| Clock, `e1119c3` | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| clk_lane | 83.15 (fails) | 77.83 (fails) | 79.29 (fails) | 78.91 (fails) | 90 MHz |
| clk_sys | 141.20 | 134.43 | 131.87 | 122.13 (fails) | 125 MHz |
| clk_50 (host) | 119.96 | 122.29 | 118.13 | 118.22 | 50 MHz |
| rgmii_a_rxc | 180.93 | 196.70 | 190.11 | 167.81 | 125 MHz |
| rgmii_b_rxc | 261.99 | 318.47 | 301.48 | 282.65 | 125 MHz |
| Run time | 4,355 s | 6,739 s | 4,487 s | 4,219 s | |

Seed 2 routed in 6,086 s of router1, against 3,490 to 3,737 s for the
others; it still had about 16,000 overused arcs after 5,200 s.

## Before and after

| Seed 1 | clk_lane | clk_sys |
|---|---|---|
| Full run 6, `24a1ea9` | 86.57 | 133.23 |
| Full run 7, `e1119c3` | 83.15 | 141.20 |

## Critical paths

The worst clk_lane path ends at the job queue's new `before_cut` register on
seeds 1 and 4. It starts at the queue's read pointer (seed 1) or at lane 0's
job state (seed 4), runs through the queue's pop and fetch decision, which
waits for the lanes' `job_ready`, and then through the cut position compare.
Seed 1's path crosses the die from tile (62,50) to (51,25) and back to
(65,55):

    clk-to-q  0.40  0.40 Source header.jobs.read_pointer_TRELLIS_FF_Q_8.Q
    ...
       setup  0.00 12.03 Source header.jobs.before_cut_TRELLIS_FF_Q.M
    Info: 2.11 ns logic, 9.91 ns routing

On seeds 2 and 3 it ends at the layout block's `list_same`, the registered
comparison of an old tile with a new one in the list walk. The address of
the tile table is shared with the NAL generator, so the path starts at the
generator's tile source (seed 2) or the layout state (seed 3), runs through
the read port multiplexer and the distributed RAM, and ends after the 32-bit
compare (2.11 ns logic, 10.73 ns routing on seed 2). Full run 6 had its
seed 3 path in the same tables.

clk_sys on seed 4 runs in the stream parser from the byte count through the
last-byte decision to the enable of `fields_match` (1.69 ns logic, 6.49 ns
routing). That RTL has not changed since full run 6, which passed on all
four seeds; the parser also misses 166.7 MHz on one seed out of context
(`runs/ooc-units.md`).

## Fix that followed

Both clk_lane endpoints come from structure, not from the placer:

1. The job queue's cut flag is now taken from registers only (a `cutting`
   flag and the cut position compared with the read pointer), so the fetch
   decision, which waits for the lane handshake, no longer feeds it.
2. The list walk reads the new tile through a read port of its own, so
   `list_same` no longer sees the NAL generator's read address.

Both go into the next full run. The parser path is left as it is.

## Other runs on this RTL

- `make ooc`, seeds 1 to 3: header unit 6,641 cells at 133.58, 133.92 and
  134.93 MHz; whole lane 10,133 cells at 90.39, 95.10 and 94.36 MHz. The
  lane's worst path is in the decode engine's context loop on each seed.
  The other units give the figures of `runs/ooc-units.md`.
- `make coverage`: 97.2 % (6,404 of 6,590 lines) over the 36 cases and the
  reset runs, with the SDRAM model of that commit.
- `make netlist-smoke`: qp_seam, 17 of 17 NAL units, 53 passed.

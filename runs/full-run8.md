# Full run 8: the job queue's cut flag from registers only

The RTL of full run 7 with the first of its two fixes: the job queue takes
each word's cut flag from a `cutting` register and a compare of the read
pointer with the cut position, so the fetch decision behind the lane
handshake no longer feeds it. Synthesis gives 73,540 LUT equivalents and
40,671 flip-flops; after packing 76,866 logic cells. The flow is `make
release` as in full run 7, on a worktree whose RTL was not committed,
because full run 9 with both fixes started 19 minutes later and replaced it.

Seeds 1 and 4 routed and failed on clk_lane. Seeds 2 and 3 were stopped
after about 4,750 s of routing with 22,600 and 23,200 overused arcs, once
seeds 1 and 4 had shown their paths.

| Clock | Seed 1 | Seed 4 | Target |
|---|---|---|---|
| clk_lane | 63.09 (fails) | 59.18 (fails) | 90 MHz |
| clk_sys | 134.52 | 139.53 | 125 MHz |
| clk_50 (host) | 114.60 | 114.39 | 50 MHz |
| rgmii_a_rxc | 193.50 | 200.04 | 125 MHz |
| rgmii_b_rxc | 285.88 | 264.90 | 125 MHz |
| Run time | 4,937 s | 5,129 s | |

The job queue no longer appears among the worst paths. On both seeds the
clk_lane path ends at the layout block's `list_same`, from the layout state
through the tile table's shared read address (15.85 ns on seed 1, of which
13.39 ns are routing; 16.90 ns on seed 4). This is the second endpoint of
full run 7, and here it is 3 to 4 ns longer, so the placement of the header
unit's layout tables decides the clock when that path exists.

The fix that followed is the second one of full run 7: the list walk reads
the new tile through a port of its own. Full run 9 has both.

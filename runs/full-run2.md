# Full run 2: the whole design at 98 % of the device

The netlist of `fc08549` was the first whole design that packed within the
device: 82,188 of 83,640 logic cells (98.3 %), 40,349 FF, 133 DP16KD. It was
placed and routed with `make release` (flow/pnr.sh: `--placer static`,
`--timing-allow-fail`, seeds 1 to 4 side by side). It placed, but it did not
finish routing, so there is no Fmax, hold figure, crossing check, placement
picture or bitstream from it.

## Placement

The static placer's overlap fell from 23 % to about 13 % in the first 15
minutes and then stayed there:

    Info: overlap: COMB=13.1%, FF=1.0%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 83657 cells...
    Info: HPWL after legalise: 816881.000000 (delta: 425571.687500)
    Info: Running simulated annealing placer for refinement.

Strict legalization then placed every cell, and simulated annealing took
943 to 1,087 s. The placement estimates were far below the clocks:

| Seed | SA time | clk_lane estimate | clk_sys estimate |
|---|---|---|---|
| 1 | 1,037 s | 56.40 MHz | 82.64 MHz |
| 2 | 1,087 s | 42.36 MHz | 85.80 MHz |
| 3 | 976 s | 49.33 MHz | 84.70 MHz |
| 4 | 943 s | 51.47 MHz | 79.46 MHz |

The HeAP placer (`--placer heap`, seed 1, tried beside it) stopped with
`Unable to find legal placement for cell 'header.ev_decode_error_TRELLIS_FF_Q_9'`.

A first start of seeds 1 and 2 was stopped by mistake during simulated
annealing, because the overlap figure had stopped changing and looked stuck;
the placer had in fact legalized and moved on. The seeds were started again
from the same netlist.

## Routing

router1 had 364,449 arcs to route. After about 72 minutes seeds 1 and 2
still had 42,595 and 48,640 arcs to route, and the count was falling by only
a few thousand every five minutes, so both were stopped to free cores for
the smaller netlists. Seeds 3 and 4 were stopped earlier, at 118,771 and
83,676 arcs, for the same reason.

    Info:     736000 |   236491     487587 |  527   473 |     42595|      16.58    4291.22|
    Info:     769000 |   241562     516029 |  488   512 |     48640|      10.59    4244.36|

| Seed | Stopped after | Arcs left |
|---|---|---|
| 1 | 5,816 s | 42,595 |
| 2 | 5,816 s | 48,640 |
| 3 | 4,284 s | 118,771 |
| 4 | 4,284 s | 83,676 |

## What followed

The design needed more room. The decode loop and value datapath were made
smaller again (`8cfd0f9`, 77,910 cells; `1ea9ce5`, 75,564 cells), and these
netlists went into runs 3 and 4 (runs/full-run3.md). router2, which nextpnr
also offers and which routes in several threads, was tried on the smaller
netlist because router1 converged this slowly.

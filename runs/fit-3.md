# Fit 3: the design packs within the device

After fit 2 the whole design needed 94,957 logic cells of the device's
83,640. This pass brought it to 82,188 (98.3 %) without removing any
function, mostly by a new decode loop, and changed the flow so that short
adders no longer take carry chains. Each row is `make pack` (flow/synth.sh,
then `nextpnr-ecp5 --pack-only`) on the commit named, unless it says
otherwise.

| Commit | Change | Cells | DP16KD |
|---|---|---|---|
| 43a8e3d | start of this pass | 94,957 (113.5 %) | 115 |
| 5a97905 | adders of up to 8 result bits in LUTs, except in the SDRAM core | 91,557 (109.5 %) | 115 |
| a5d2bf5 | a reset copy per large unit, flat netlist | 91,325 (109.2 %) | 115 |
| 936ef6c | encode half: context index table in block RAM | not packed | 121 |
| ca21192 | clk_sys units: parser state and FIFOs in block RAM, landing FIFOs | not packed | 133 |
| 3b2b0bb | decode half with the four-copy loop trimmed | not packed | 133 |
| fc08549 | decode loop with one committed state and prepared contexts | 82,188 (98.3 %) | 133 |

Out of context, each change was measured on its unit (commit messages and
runs/ooc_decode.md): lane_encode 3,646 to 3,473 cells, the clk_sys units
10,597 to 8,271, lane_decode 8,091 to 6,934, each with short adders in LUTs
where the flow uses them. The clk_sys units alone, on the tree of
8e82e4c, packed the whole design to 92,404 cells without the short-adder
mapping.

## Where the logic is now

`scripts/unit_utilization.py` on the netlist of fc08549, in LUT
equivalents (LUT4 + 2 x CCU2C + 4 x DPR16X4), against the estimates:

| Unit | Count | LUT eq. each | Estimate each | EBR each | Estimate each |
|---|---|---|---|---|---|
| RGMII MACs, stream parser, FIFOs | 2 | 1,446 | 2,500 | 7.0 | 4.0 |
| Slice header and parameter-set unit | 1 | 5,880 | 3,000 | 8 | 8 |
| Arithmetic decode (lane_decode) | 6 | 6,550 | 2,400 | 2 | 4 |
| Seam rewrite, encode, store, lane top | 6 | 4,074 | 3,200 | 13 | 10 |
| SDRAM controller, source queues | 1 | 2,479 | 4,000 | 8 | 16 |
| Mosaic assemblers and packetizers | 2 | 934 | 1,800 | 4 | 6 |
| Host port, counters, register crossings | 1 | 1,354 | 1,500 | 5 | 2 |
| Total | | 78,340 | 50,700 | 133 | 130 |

The decode halves are still 2.7 times their estimate and hold half of the
design. The estimates are not changed.

## Header unit, measured and not taken

A rework of the header unit with a bit-serial timer (32-cycle frames) and
its per-source table in block RAM packed the unit alone to 5,895 cells
instead of 6,309 (short adders in LUTs), at 127.6 MHz, and passed every
header and top-level case. It was not taken: the timer's results lag starts
and deadlines by up to four frames, so late and join decisions move by
about 1.4 us against the model, which no test would see, and the unit's
Fmax moved to 118 MHz with an edit of comments and placement of the same
logic. The unit stays as it was.

## Not checked

The packed counts of 936ef6c, ca21192 and 3b2b0bb were not taken. The
header rework was run on the tree of 8e82e4c only.

# Full run 3: the whole design placed and routed

The netlist of `1ea9ce5` (75,564 of 83,640 logic cells, 90.3 %, 39,911 FF,
145 DP16KD) is the first whole gateway that placed and routed. It ran with
the flow of `make release` (flow/pnr.sh, `--placer static`, router1),
seeds 1 and 2 side by side, and the netlist of `8cfd0f9` (77,910 cells)
the same way. `--timing-allow-fail` was needed to finish,
because neither clk_lane nor clk_sys meets its target. There is no
bitstream, because the flow packs one only for a run whose checks pass.

![placement of seed 1](full-run3-placement.png)

The picture shows seed 1's placement, one color per unit (lanes 0 to 5 in
red, green, blue, orange, purple and cyan, the header unit in magenta, the
SDRAM controller in lime, MACs and parser in pink, assemblers in teal, host
port and counters in brown). The lanes are spread over tall regions,
lane 2 over rows 19 to 59.

## Figures, seed 1

| Clock | Fmax | Target | Result |
|---|---|---|---|
| clk_lane | 73.53 MHz | 90 MHz | fails |
| clk_sys | 114.35 MHz | 125 MHz | fails |
| clk_50 (host) | 118.13 MHz | 50 MHz | passes |
| rgmii_a_rxc | 166.33 MHz | 125 MHz | passes |
| rgmii_b_rxc | 230.15 MHz | 125 MHz | passes |
| clk_sys_90, clk_sdram | no timed paths | | |

| Item | Value |
|---|---|
| Hold | no hold violation reported by nextpnr's timing analysis |
| Placement | static, simulated annealing 659 s |
| Routing | 338,583 arcs, router1 2,588 s |
| Whole run | 3,653 s |
| Crossings (scripts/check_crossings.py) | pass, 116 crossings against 31 plan rows |
| check_pnr.py | fails on clk_lane and clk_sys |

Logic and block RAM per unit against the estimates, from
`scripts/unit_utilization.py` on this netlist (LUT equivalents are LUT4 +
2 x CCU2C + 4 x DPR16X4):

| Unit | Count | LUT eq. each | Estimate each | EBR each | Estimate each |
|---|---|---|---|---|---|
| RGMII MACs, stream parser, FIFOs | 2 | 1,456 | 2,500 | 7.0 | 4.0 |
| Slice header and parameter-set unit | 1 | 5,883 | 3,000 | 8 | 8 |
| Arithmetic decode (lane_decode) | 6 | 5,522 | 2,400 | 4 | 4 |
| Seam rewrite, encode, store, lane top | 6 | 4,077 | 3,200 | 13 | 10 |
| SDRAM controller, source queues | 1 | 2,479 | 4,000 | 8 | 16 |
| Mosaic assemblers and packetizers | 2 | 975 | 1,800 | 4 | 6 |
| Host port, counters, register crossings | 1 | 1,366 | 1,500 | 5 | 2 |
| Total | | 72,304 | 50,700 | 145 | 130 |

## Critical paths

Both paths begin on a reset and then cross a unit boundary through a
combinational handshake:

    clk-to-q  0.40  0.40 Source reset_lane.copies[4].cdc_reset_chain_copy_TRELLIS_FF_Q_1.Q
     routing  4.95  5.34 Net rst_lane_copy[4] (27,56) -> (107,19)
     ...
     routing  2.57  9.47 Net lanes[2].unit.rd_data_ready_LUT4_Z_D[1] (110,19) -> (106,59)
     routing  2.15 11.80 Net lanes[2].unit.decode.fetch.accept (106,59) -> (106,19)
       setup  0.29 13.60 Source lanes[2].unit.decode.fetch.crc_byte_TRELLIS_FF_Q_1.LSR
    Info: 2.12 ns logic, 11.48 ns routing

    clk-to-q  0.40  0.40 Source desc_fifo.sync_wrst.d_TRELLIS_FF_Q.Q
     routing  4.36  4.75 Net rst_sys (7,38) -> (99,24)
     ...
       setup  0.27  8.74 Source hdr_fifo.memory.0.4$DPRAM_COMB3.WRE
    Info: 1.38 ns logic, 7.36 ns routing

In clk_lane the placer put lane 2's reset copy 80 columns away from the
lane's fetch logic. The lane's read-data ready (`rd_data_ready =
dec_in_ready && !rst`) then reaches the fetch unit's accept, which also
drives the SDRAM read port's landing FIFO and sits 40 rows away near it,
and the accept comes back to the fetch registers in the same cycle. In clk_sys the shared
reset copy of the small units reaches the header FIFO's write enable
through the parser's queue. In both, the logic is short and the routing is
most of the path. The next changes follow from this: register the ready of
the lane's read port on both sides so that no handshake makes a round trip
in one cycle, take the reset out of the handshake logic (a port in reset
already holds its valid low), register each reset copy once more inside its
unit, and constrain each lane to a region that holds its block RAMs.

## Other runs of this netlist and of 8cfd0f9

| Netlist | Cells | Seed | Run time | clk_lane | clk_sys | Other clocks |
|---|---|---|---|---|---|---|
| 1ea9ce5 | 75,564 (90.3 %) | 1 | 3,653 s | 73.53 MHz | 114.35 MHz | pass |
| 1ea9ce5 | 75,564 (90.3 %) | 2 | 4,618 s | 80.81 MHz | 117.76 MHz | pass |
| 8cfd0f9 | 77,910 (93.1 %) | 1 | 5,693 s | 74.69 MHz | 124.56 MHz | pass |
| 8cfd0f9 | 77,910 (93.1 %) | 2 | stopped after about 5,000 s, 27,281 arcs left | | | |

Seed 2 of `1ea9ce5` and seed 1 of `8cfd0f9` end on the same kind of
clk_lane path (lane 2's reset copy, then its read-data ready and the fetch
accept), and on the same shared clk_sys reset into the parser's queues.
Neither reported a hold violation, and the crossing check passed on both.
Seed 2 of `8cfd0f9` was stopped to free cores once the other runs had
finished, which is why it has no figures.

router2 (`--router router2 --threads 4`, seed 1 of `1ea9ce5`, same
placement as the table's first row) brought the overused wires from 106,625
to about 10,500 in ten iterations and then back up to 14,937 by iteration
20, so it was stopped; router1 finished the same placement.

## Not checked

Seeds 3 and 4 were not run on either netlist, so the release rule of the
committed seed and one of three others is not tested. The netlist smoke
test ran on the netlist of `fc08549`, not on these.

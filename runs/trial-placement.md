# Trial placements with three lanes removed

The whole design does not fit yet, so the place-and-route flow and its
checks had never run on a routed gateway. To try them, the synthesized
netlist was cut after synthesis: the cells of lanes 3, 4 and 5 were
deleted, their outputs tied to zero, and the rest placed and routed with
the flow's own command (`--placer static --seed 1 --timing-allow-fail`,
constraints/gateway.lpf). These runs are trials of the flow, not results of
the design: three lanes and the logic that only they use are missing, so
their figures say nothing about the full gateway's Fmax or routability.

    read_json build/synth/gateway_top.json
    delete c:lanes?3?.unit.* c:lanes?4?.unit.* c:lanes?5?.unit.*
    setundef -undriven -zero
    opt_clean

| Trial | Netlist | Cells | clk_sys | clk_lane | Run time |
|---|---|---|---|---|---|
| 1 | 5a97905 | 54,563 (65 %) | 108.12 MHz | 80.33 MHz | 2,430 s |
| 2 | a5d2bf5 | 54,616 (65 %) | 111.96 MHz | 84.72 MHz | 1,152 s |

In trial 1 both critical paths began with the domain's single reset net,
which crossed the device with 6 to 7 ns of routing:

    clk-to-q  0.40  0.40 Source assembler_0.out_queue.rst_TRELLIS_FF_Q.Q
     routing  7.02  7.41 Net rst_sys (5,16) -> (119,74)
    clk-to-q  0.40  0.40 Source assembler_0.lane_rst_TRELLIS_FF_Q.Q
     routing  5.77  6.16 Net rst_lane (7,6) -> (107,42)

The reset synchronizer now ends in a copy per large unit (a5d2bf5), and in
trial 2 no reset net is on a critical path. The clk_lane path is then the
decode loop itself: the decided bin reaches the context RAM address, and
the placer put the RAM 50 rows away from the engine (2.25 ns of routing
for `branch_address` alone). The clk_sys path runs from the stream
parser's source register across 60 columns into its per-source state
RAM (3.05 ns):

    clk-to-q  0.40  0.40 Source parser.source_TRELLIS_FF_Q_3.Q
     routing  3.05  3.45 Net parser.source[0] (23,3) -> (84,5)
    Info: 1.49 ns logic, 7.44 ns routing

scripts/check_pnr.py read both runs and failed them on the two clocks, as
it should. scripts/check_crossings.py first failed on the kept boundary
modules inside the lane, which the netlist now no longer has, and then on
the SDRAM read ports' command crossing, which the plan still listed as a
FIFO although it has been a handshake since the encode-half area pass; the
plan now lists it. It then passed, with 116 crossings against 31 plan rows.
scripts/placement_picture.py drew both placements. No hold violation was
reported in either trial. No other seed was run.

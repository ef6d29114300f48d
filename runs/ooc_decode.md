# Out-of-context runs: decode half

`lane_decode` (files `rtl/lane/dec_*.v`, `mv_predict.v`, `intra_mode_predict.v`)
was synthesized with `synth_ecp5 -top lane_decode` and placed and routed alone
with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120
--placer static`. The target of 120 MHz is not met. The final netlist reaches
89 to 91 MHz over three seeds, which is about the lane clock of 90 MHz and
leaves no margin for the full design.

## Result

| Item | Value |
|---|---|
| LUT4 (nextpnr, route-through LUTs included) | 10,893 |
| LUT4 (yosys, flattened) | 8,357 plus 1,146 in kept table modules |
| CCU2C | 801 |
| LUT RAM (16x4) | 24 |
| FF | 2,295 |
| DP16KD | 2 (the two context RAM copies) |
| MULT18X18D | 0 |
| Fmax, seeds 1, 2, 3 | 89.33, 90.49, 91.37 MHz |

The worst path of seed 1 runs from the candidate's rangeTabLPS register
through the LPS test to the bit window, where the late LPS decision and the
MPS shift choose the new read pointer:

    Info: Max frequency for clock 'clk': 89.33 MHz (FAIL at 120.00 MHz)
    clk-to-q 0.40 engine.sel_rlps ... engine.lps_quarter ... setup fetch window
    Info: 3.25 ns logic, 7.94 ns routing

The estimate for a decode lane is 2,400 LUTs and 4 block RAMs. The design is
about four times over in LUTs and uses 2 block RAMs. In a hierarchical
synthesis the four copies of the syntax state machine take 4,400 LUT4, the
value datapath 1,900, the fetch unit 1,600, the engine with its tables 2,200
and the motion-vector predictor 900. Six lanes of this size and the encode
halves do not fit the device together.

## How it got there

Each run showed the next path. The first ones were long logic, the later ones
mostly routing around the fan-out of the decided bin.

| Run | Critical path found | Fix | Fmax |
|---|---|---|---|
| 1 | step copies: context from serial adders (neighbor cbf, mvd class, base + offset) into the RAM address | shared coded_block_flag term table; sig, last and level contexts carried in the state | 56.6 MHz |
| 2 | payload-end comparison feeding the engine stall | comparison registered; macroblocks end one cycle after their last bin | 59.4 MHz |
| 3 | RAM output through 13 LUT levels into the candidate registers | forwarding chosen before the table, one late multiplexer after it | 73.4 MHz |
| 4 | mvd class (add, compare) of the next element into the RAM address | every class formed in parallel from registers | 75.2 MHz |
| 7 | class of P8x8 partition 2 from the value datapath | class registered in the value datapath | 75.5 MHz |
| 8 | class of partitions 1 and 3 | class carried in the state, formed when the element before begins | 82.3 MHz |
| 10 | LPS test: two carry chains in series | carry-save stage and one chain per quarter | 80.4 MHz |
| 11 | per-bin error checks gating every update | errors registered, commits blocked a cycle later | 83.0 MHz |
| 13 | rangeTabLPS lookup merged into the multiplexers behind it | lookup module kept apart (`keep_hierarchy`) | 86.5 MHz |
| 16 | synthesis moved the bin selection into the step logic | step outputs behind a kept boundary; forwarding flags from registers | 87.3 MHz |
| 18 | transition table absorbed the state register (read port made synchronous), so the lookup sat in front of it | tables marked `mem2reg` | 76.7 MHz |
| 20 | bit-window word shift on the late amount | three-word window, shift decided from registers, results for every amount formed ahead | 90.7 MHz |
| 21 | queue occupancy into the engine stall | occupancy registered | 85.3 MHz |
| 22 | fan-out of the decided bin | last selection replicated in six kept copies | 77.6 to 81.7 MHz |
| 26 | next block's cbf context (27-way choice) into the RAM address | context carried in the state, formed when the block is named and at each level | 84.8 MHz |
| 30 | update of the current context: transition table, then rangeTabLPS | both in one kept lookup of the 7-bit value | 85.5, 85.7 MHz |
| 31 | offset and range update rebuilt around the LPS decision | candidates behind a kept boundary, LPS selects last | 89.6, 91.9 MHz |
| 32 | drain arithmetic into the read pointer | drain conditions registered | 88.2, 92.6 MHz |
| final | MPS shift into the read pointer | MPS shift, range and offset formed per quarter | 89.3, 90.5, 91.4 MHz |

Runs that are missing from the table only moved a path by a few tenths of a
nanosecond. The spread between seeds of one netlist is 2 to 5 MHz, so runs
20 and 21 differ mostly by placement.

## What 120 MHz would take

The loop decides a bin in about 5 ns and then needs 3 to 6 ns of routing to
reach some 400 registers: the two next states of 108 bits each, the candidate
set, the RAM addresses, the arithmetic registers and the bit window. Halving
that fan-out means a much smaller speculative state, for example carrying
only the syntax position and the prepared contexts in the four copies and
updating the rest a cycle after the bin. The same change would also cut most
of the area. It is a larger change than the attempts above and was not made.

Only the final netlist of these runs was run on three seeds.

## Smaller input, value datapath and two restructured loops

The input unit and the value datapath were rebuilt around LUT RAM (commits
f701fee and 6b4567a), and two restructured loops were built and measured in
full, then reverted (f7f9348 and d9f3152, reverted by 5e3453d). Each row
below is lane_decode alone, synthesized flat and placed with `--placer
static` at 120 MHz; the loops were measured on the tree before the input and
value-datapath changes.

| Change | LUT4 (flat) | Cells | Fmax, seeds 1 / 2 |
|---|---|---|---|
| before (7b4d757) | 9,045 | 11,513 | 90.55 / 92.87 MHz |
| byte-queue input and narrow window (f701fee) | | 9,981 | 95.39 MHz (seed 1) |
| value datapath with LUT RAMs (6b4567a) | | 10,236 | 91.17 MHz (seed 1) |
| one committed state, two steps, four context choices (f7f9348) | 7,968 | 10,140 | 77.94 / 80.99 MHz |
| four 67-bit position copies and a committed update (d9f3152) | 8,529 | 10,841 | 90.75 / 91.02 MHz |

The input unit alone went from 1,619 to 482 LUT4 and from 88-95 to 136-147
MHz, and the value datapath with both predictors from 3,037 to 1,359 LUT4
and from 103 to 123 MHz. Both keep their ports and cycle behavior, and every
decode and top-level test passes with them.

The first loop keeps one syntax state, steps it for both values of the bin
being decided and picks the contexts of bin n+2 behind each result. It saves
about 1,400 cells per half (4,300 in the whole design), but the state now
passes a full step and the context choice in one cycle, 10 to 13 logic levels
with about 9.6 ns of routing, and the half drops to 78-81 MHz. The second
loop steps only a position part in the four copies and updates the rest a
cycle after its bin. It keeps the timing but saves only about 500 LUT4,
because its committed side must prepare every context that a copy may need
for both values of the last bin. Neither reaches half the loop's area, so
the four-copy loop stays. The engine's own logic (about 1,500 LUT4) and the
coder tables (about 740) are now a large part of what is left, and the
arithmetic path near 90 MHz limits the loop whatever the syntax side does.

## Not checked

The loops' figures come from two seeds each, on the older tree. The combined
tree was measured again by `make ooc` (runs/ooc-units.md).

## Trimmed copies and a faster one-state loop

Two more loops were built side by side on the tree of 8e82e4c and measured
alone with short adders in LUTs, as the flow now maps them (5a97905).

| Loop | Commit | Cells | Fmax, seeds 1 / 2 / 3 |
|---|---|---|---|
| four copies (before) | 8e82e4c | 8,091 | 94.29 / 92.59 MHz / not run |
| four copies, flag and residual contexts looked up outside the copies | 3b2b0bb | 7,291 | 96.98 / 92.89 MHz / not run |
| f7f9348 applied to the same tree | not committed | 7,015 | 81.87 / 79.59 MHz / not run |
| one committed state with prepared contexts | fc08549 | 6,934 | 95.96 / 95.53 / 93.14 MHz |

The one-state loop of f7f9348 was slow because the committed state fed a
full step and then the context choice in one cycle. In fc08549 the state
carries 54 prepared bits (the sig and last contexts one position on, the
mvd class after a zero value and after a sign, the block after next, and
the flag contexts of the next two blocks), and four context copies pick the
contexts of bin n+2 from these registers without running a step first. The
bin makes the last selection of the RAM address. The MPS renormalization
shift is limited to 0 to 2, since rMPS never falls below 112 with the
committed rangeLPS table, which tb/lane_dec/check_range_table.py checks.

Seed 1 of fc08549 is limited by the arithmetic path (range, the LPS and MPS
choice, the bit window in dec_fetch), seed 2 by the coded-block-flag terms
from the value datapath through the shared flag-context multiplexers and
the step. Keeping each context copy apart in synthesis gave 94.29 / 96.73
MHz but 9,767 cells, so the copies stay flattened.

The trimmed four-copy loop stored the rangeTabLPS rows in a 512 x 32 block
RAM beside each context copy in several variants: 6,907 to 7,227 cells, but
88 to 97 MHz over two seeds, mostly 88 to 94, because the late address then
reaches four block RAMs. It was not kept. Neither loop reaches 120 MHz;
the arithmetic path near 95 MHz limits both.

## The loop and value datapath at 1ea9ce5

Two more passes followed. `8cfd0f9` looks the residual and flag contexts up
from a 107-bit state instead of carrying them, computes the LPS shift from
rangeLPS inside the loop and sends terminate bins through context 0
(lane_decode 6,934 -> 6,165 cells, 97.14 / 100.31 / 89.10 MHz on seeds 1
to 3). `1ea9ce5` moves the value datapath's output queue and mvd store into
block RAM (value datapath 1,876 -> 1,403 cells). With both, on the commands
of flow/ooc.sh and seed 1 only:

| Unit | Cells | Fmax at 120 MHz |
|---|---|---|
| lane_decode | 5,712 | 95.20 MHz |
| lane | 9,955 | 98.03 MHz |

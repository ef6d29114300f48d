# Out-of-context runs: encode half and lane

Each unit was synthesized with `synth_ecp5` and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120
--placer static`. The encode half is `lane_encode` with `enc_engine` and
`enc_mv_predict`. The lane runs add the lane top, the row store, the syntax
buffer and the fragmenter, once with a register-only stand-in for the decode
half (to time our own logic; the stand-in adds a few dozen LUTs) and once with
the decode half itself.

## Results

| Unit | LUT4 | CCU2C | LUT RAM (16x4) | FF | EBR | Fmax (seed) |
|---|---|---|---|---|---|---|
| encode half | 3,407 | 367 | 25 | 2,096 | 2 | 125.0 (1), 125.1 (2), 131.7 (3) MHz |
| lane, decode stand-in | 4,099 | 497 | 65 | 3,208 | 10 | 126.9 MHz (1) |
| lane with decode half | 11,536 | 1,257 | 84 | 5,416 | 12 | 83.1 MHz (1), fails |

The lane-with-decode run used the decode half's files as they stand. Its
critical path is inside the decode half (`decode.engine.range` to
`decode.fetch.bit_pointer`, 12.0 ns), so it says nothing about the rest of the
lane.

Against the per-lane estimates (encode about 1,800 LUTs and 4 EBR, rewrite with
store about 1,400 LUTs and 6 EBR) the encode half and lane top together come to
about 4,100 LUT4 plus 497 carry cells for an estimate of 3,200 LUTs, so about
30 % over. The encode half includes the mosaic-view rewrite (predictors,
neighbor state, contexts). Block RAM is on the estimate: context RAMs 2,
fragment double buffer 2, row store 4, syntax buffer 2. The largest parts in a hierarchical synthesis are the
macroblock front end (2,100 LUT4), the engine (1,310), the lane top (422), the
fragmenter (228) and the predictor (215).

## How it got there

The first encode-half run reached 49.9 MHz with 4,148 LUT4. Each run then
showed the next path, and each fix took logic out of a one-cycle decision,
mostly by computing a value a cycle or more before the bin that uses it:

| Critical path found | Fix | Next run |
|---|---|---|
| neighbor muxes, median chain of the predictor (19.6 ns) | registered inputs, two-stage predictor, partition words stored per quadrant | 83.6 MHz |
| QP wrap and map into the mb_qp_delta bin | registered every cycle (its inputs settle two cycles ahead) | 108.8 MHz |
| partition geometry, absMvd sum, mvd class | neighbor values registered a state earlier | 108.4 MHz |
| level RAM, EG0 suffix value, bit length | suffix set-up registered continuously | 108.4 MHz |
| block slot fields, cbf context, command | block fields latched a cycle ahead (one cycle per block) | 110.4 MHz |
| engine low stage with the event decode | event decode moved to a stage of its own | 113.6 MHz |
| intra 4x4 mode prediction into the bin | next block's flag and remainder registered | 117.3 MHz |
| level RAM read in the bin path | level being coded and the next one read into registers | 115.5 MHz |
| range loop: quarter mux, subtract, renormalize | four quarters in parallel, selected last | 124.4 MHz |
| cbf context into the command (placement moved) | context registered one cycle before the bin | 121.4 MHz |
| slice header Exp-Golomb length into the command | header fields registered | 126.7, 124.0, 130.3 MHz |
| event FIFO LUT RAM into the put stage | FIFO head registered | 124.1, 128.7, 129.0 MHz |
| forwarding mux, LPS table, normalization (lane run, 114.1 MHz) | normalization moved into the range stage | 126.4, 128.8, 129.1 MHz |

The MPS renormalization needs at most two steps, because the format caps
`rangeTabLPS` at 144 + 32q in quarter q. The engine testbench checks that bound
on `rtl/gen/range_lps.mem`.

Marking the row store, syntax buffer and fragment RAMs `no_rw_check` removed
164 LUT4 and 299 FFs of read-during-write bypass from the row store alone. The
wavefront rule and the FIFO pointers keep reads and writes of one word apart.
The parallel range candidates cost about 200 LUT4.

The worst paths of the encode half are now mostly routing. On seed 1 it is the
put stage's outstanding-bit bookkeeping:

    Info: Max frequency for clock 'clk': 125.02 MHz (PASS at 120.00 MHz)
    Info: clk-to-q 0.40 0.40 engine.outstanding_rest ... setup engine.run_groups
    Info: 2.19 ns logic, 5.81 ns routing

In the lane run the worst path goes from the row number through the wavefront
gate into the store read address (7.88 ns, 3.09 ns of it logic).

## Not checked

The lane with its decode stand-in was run on one seed only. The whole lane does
not close, because of the decode half. Nothing here was run at the top level.

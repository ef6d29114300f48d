# Mosaic gateway

An FPGA gateway for the LFE5U-85F (speed grade 8, CABGA554) that takes up to
16 camera streams in our H.264-like format on one gigabit Ethernet port and
sends one or two mosaics of up to 3840 x 2176 on a second port, without
reconstructing pixels. Six lanes at 90 MHz arithmetic-decode each source row,
rewrite the syntax that changes at tile seams, and arithmetic-encode the
mosaic row again.

The specification is in `doc/` (start at `doc/index.rst`). The Python model
in `model/mosaic/` is bit-exact and defines the format.

## Test command

    make test

CI runs `.ci/run`, which installs what is missing (Debian packages, a Python
virtual environment with pytest) and then runs `make test`: RTL lint, the
table and case reproducibility checks, the model tests, the unit
testbenches, the short top-level testbench, synthesis of the whole design
with `synth_ecp5` and device packing with `nextpnr-ecp5 --pack-only`.

Outside CI:

| Target | What it does |
|---|---|
| `make release` | synthesis, place and route on seeds 1 to 4 side by side, routed crossing and timing checks, placement picture, bitstream (`flow/pnr.sh`) |
| `make ooc` | out-of-context timing of the lanes, header unit, stream parser and SDRAM controller, each a third above its clock |
| `make coverage` | every top-level case and reset run with line coverage, judged against 90 % |
| `make netlist-smoke` | the synthesized netlist in place of the RTL in the top-level testbench, one case checked bit for bit (`tb/netlist/`) |
| `make -f tb/top/top.mk rate` | full-size rate cases, bit-for-bit check, lane efficiency and L per picture |
| `make cases-full` | full-length cases (16 sources, 60 pictures) under `build/` |
| `make model` | Murphi models of the transport and the lane wavefront (`formal/`) |

`build/` holds every generated file and may be a link to a cache folder.
Synthesis is redone only when the content of the RTL, the tables or the
script changes (`flow/synth.sh`).

## Status

Figures below come from commit `1ea9ce5`, the last change to the RTL,
unless a run record in `runs/` or a row names another commit. CI
(`.ci/run` on a clean clone of `0ac4c1f`, the same tree but for run records
and this file) took 550 s and passed every check.

| Whole design at `1ea9ce5` | Value | Device | Estimate |
|---|---|---|---|
| LUT4 + 2 x CCU2C + 4 x DPR16X4 (yosys) | 72,304 | | 50,700 LUTs |
| TRELLIS_COMB after packing | 75,564 | 83,640 (90.3 %) | |
| TRELLIS_FF after packing | 39,911 | 83,640 (47.7 %) | |
| DP16KD | 145 | 208 | 130 |
| MULT18X18D | 0 | 156 | 0 |

Per unit (`scripts/unit_utilization.py`, LUT equivalents): decode half
5,522 each against 2,400, rewrite, encode, store and lane top 4,077 each
against 3,200, header unit 5,883 against 3,000, SDRAM controller 2,479
against 4,000, assemblers 975 each against 1,800, host port and counters
1,366 against 1,500 (`runs/fit-3.md` has the table for `fc08549`).

The whole design has been placed and routed (`runs/full-run3.md`): the
netlist of `1ea9ce5` on seeds 1 and 2 (3,653 and 4,618 s) and that of
`8cfd0f9` on seed 1, each with `--timing-allow-fail`.

| Clock, `1ea9ce5`, seed 1 | Fmax | Target |
|---|---|---|
| clk_lane | 73.53 MHz (seed 2: 80.81) | 90 MHz, fails |
| clk_sys | 114.35 MHz (seed 2: 117.76) | 125 MHz, fails |
| clk_50 (host) | 118.13 MHz | 50 MHz |
| rgmii_a_rxc, rgmii_b_rxc | 166.33, 230.15 MHz | 125 MHz |

No hold violation was reported, and the routed crossing check passed (116
crossings against 31 plan rows) on every routed run. The netlist of
`fc08549` (98.3 %) placed but did not finish routing (`runs/full-run2.md`).

### Met

| Item | Evidence |
|---|---|
| Specification of the format, coder, contract, transport, behavior, records, register map, clocks, pins, SDRAM, budgets | `doc/` |
| Bit-exact model with generated tables, C coder core, source encoder, gateway rewrite, mosaic decoder and per-tile check; the full-length case (16 sources, 60 pictures) takes about 20 minutes with the C coder core | `model/mosaic/`, 463 pytest cases in `tests/model` |
| 16 committed cases from fixed seeds, reproducible byte for byte | `tests/cases/`, `make cases-check` |
| Per-row limit that keeps 16 Mb/s for common source heights and holds the worst row distribution to L = 27.8 ms | `doc/contract.rst`, `model/mosaic/schedule.py` |
| Pin and bank plan from the Trellis database, every port placed and typed, every clock constrained | `constraints/gateway.lpf`, `doc/pins.rst` |
| Top level with both PLLs, a reset synchronizer per domain with a copy per large unit, every unit at full size | `rtl/top/gateway_top.v`, `doc/clocks.rst` |
| The whole design packs within the device: 75,564 of 83,640 logic cells (94,957 at the start of this pass) | `make pack`, `runs/fit-3.md` |
| Top-level testbench bit for bit against the model, then the mosaic decoded back to per-tile syntax: the 4x4 grid of 960x544 sources, one 1080p source, two mosaics, the QP step at a seam, stalls and every error case: all 16 cases and the four reset runs pass at `1ea9ce5` (`make -f tb/top/top.mk CASE=all resets`) | `tb/top/`, `scripts/check_top_output.py` |
| Soft reset of each domain in mid-traffic at the top level; no unknown control output after reset (Icarus) | `tb/top/` |
| Smoke test on the synthesized netlist: qp_seam (IDR and two P pictures) matches the model in 17 of 17 NAL units, 53 checks, on the netlist of `fc08549`; our cell models match the RTL on a probe design in both simulators | `make netlist-smoke`, `tb/netlist/` |
| Line coverage of the RTL over all top-level cases and reset runs: 96.2 % (6,170 of 6,414 lines) at `1ea9ce5` (90 % needed) | `make coverage` |
| Lane efficiency on an intra period at the encoder's highest load (66 to 70 % of the contract's bins): 0.866 to 0.878 per picture, L = 17.7 to 18.1 ms, at `e95568b` | `runs/rate-runs.md`, `make -f tb/top/top.mk rate` |
| Six chained lanes with row-store order assertions (R1), including the narrow-mosaic counterexample | `tb/lane/` |
| Murphi models of the transport and the wavefront, with the faults they found fixed | `formal/`, `doc/protocols.rst` |
| Planted faults in RTL, constraints and flow, each caught | `tests/mutants.tsv`, `make mutants` |
| Out-of-context timing a third above the clock: encode half 133.3, 125.8 and 128.6 MHz on seeds 1 to 3 (`936ef6c`), stream parser 172.2, 166.7, 167.7 MHz and SDRAM controller 167.1, 165.3, 164.7 MHz (`ca21192`), header unit 126 MHz, host counter banks 196 and 166 MHz | commit messages, `runs/ooc-units.md`, `doc/sdram.rst` |
| Host port with both counter banks within its estimate: 1,366 LUT equivalents against 1,500 | `scripts/unit_utilization.py` |
| CI within its 20-minute aim: 550 s on a clean clone of `0ac4c1f` | `.ci/run` |
| No multiplier block anywhere | `scripts/check_pack.py`, `scripts/report_utilization.py` |

### Open: known issues

Every missed target, failing test and part not yet built, with its reason:

1. **clk_lane and clk_sys miss their targets at the top level.** Full run
   3 (`1ea9ce5`, seed 1) reaches 73.53 MHz against 90 and 114.35 MHz
   against 125, with `--timing-allow-fail`, so there is no bitstream. Both
   critical paths begin on a reset copy placed far from its loads and run
   through a combinational handshake across units (the lane's read-data
   ready and the fetch unit's accept, the parser's header queue and the
   header FIFO), with 7 to 11 ns of routing (`runs/full-run3.md`). Seed 2
   reaches 80.81 and 117.76 MHz, and the netlist of `8cfd0f9` 74.69 and
   124.56 MHz on seed 1. Seeds 3 and 4 were not run, so the release rule
   (the committed seed and one of three others) is not tested. The design
   fills 90.3 % of the logic cells.
2. **The decode half misses 120 MHz and is over its estimate.** Alone it
   is 5,712 cells at 95.2 MHz (seed 1, `1ea9ce5`), and the whole lane 9,955
   cells at 98.0 MHz, against 2,400 LUTs and 120 MHz. Four loop structures
   were built and measured (`runs/ooc_decode.md`): four speculative copies
   of the syntax step (91 to 95 MHz), the same with the contexts looked up
   outside the copies, one committed state with two steps (78 to 81 MHz),
   and one committed state with contexts prepared in the state, which is
   kept (89 to 100 MHz over seeds). In every version the arithmetic path
   (range, the LPS and MPS choice, the bit window) near 95 to 100 MHz
   limits the loop.
3. **Other units over their estimates:** the header unit (5,883 LUT
   equivalents against 3,000; a rework with a bit-serial timer saved about
   400 cells but moved late and join decisions by up to 1.4 us and was not
   taken, `runs/fit-3.md`), the rewrite, encode, store and lane top (4,077
   each against 3,200), and block RAM (145 against 130, because several
   tables and queues moved from logic into block RAM). The estimates are
   not changed.
4. **The lane does not check the per-slice bin limit,** because the row job
   carries no limit. The parser checks the per-slice bit limit R(h) exactly
   (the header unit's table, tested for every height in `tb/header`).
5. **Lane efficiency misses 0.85 on P pictures.** At `e95568b`, at the
   encoder's highest load (66 to 70 % of the contract's bins), the mixed
   case reaches 0.848 overall and 0.831 to 0.842 on its P pictures
   (`runs/rate-runs.md`). A lane that takes its next row during the encode
   half's tail (`42a9cc4`) reached 0.846 to 0.853 on the P pictures and 0.861
   overall, but was reverted, because the wavefront model and the review's
   R1 argument do not cover it and the lane lost about 4 MHz. The rate runs
   were not repeated on the new decode loop and value datapath. The
   contract's full load is not reached by any case.
6. **L exceeds the balanced 26.0 ms:** the worst distribution that the row
   limit permits takes 27.8 ms, because the requirements fix 16 Mb/s per
   source. LATE_J must stay at or below 5.3 ms. A diagonal of heavy
   macroblocks is not bounded by any per-row limit and can take 39.1 ms
   (`doc/contract.rst`).
7. **No floorplan.** No region constraints are used; the placer decides
   where every unit goes, and in the runs the lanes' context RAMs end up far
   from their loops (`runs/trial-placement.md`).
8. **SDRAM interface timing rests on assumed figures** and keeps about 0.6
   ns on each side of the read window (`doc/sdram.rst`).
9. **IDDRX1F output pairing** (Q0 from the rising edge) is an assumption
   of our own simulation model and has not been checked against the
   vendor's model.
10. **Differences between model and RTL that no test fails on:** after a
    sequence gap the model marks the new picture at its first slice
    fragment, the RTL at the end of the slice; the PICTURES counter counts
    on a different event; when every source has gone silent the header unit
    restarts its timer at the next picture that arrives, where the model
    stops.
11. **The 80 per-source counters of the clk_sys bank are exact only** while
    no counter sees more than three events in a 98-cycle pass; the parser
    gives at most two. Every other counter is exact at one event per cycle.
12. **A true first-cycle register access after a soft reset is not shown at
    the top level,** because the QSPI word that clears the reset bit takes
    640 ns; the unit testbenches make that access.
13. **B slices are not built.** The row-store entry, syntax buffer and
    context RAMs have room for the second list.
14. **Lane reset corner not covered:** after a clk_lane reset the header
    unit starts a picture only from a picture header seen after the reset.
    A source whose header of the picture in flight arrives only after the
    reset could still have that picture started again; no case covers it.
15. **The encode half waits for a whole record** in the syntax buffer
    before it starts a macroblock, so that a failed segment's partial record
    can be dropped; the rate runs count this time in the lane's tail (item 5).
16. **Assumptions of the smaller units that no test exercises on its own:**
    - Decode loop: the MPS shift is limited to 0 to 2 (checked against the
      committed rangeLPS table by `tb/lane_dec/check_range_table.py`);
      terminate bins read context 0, which the format never uses (asserted
      in the decode testbench); the first block's flag context is formed a
      cycle later than before, which holds because its terms depend on the
      neighboring macroblocks alone (argued, not proved).
    - Decode value datapath: a header word committed at its own write edge
      is the only word visible then; the left vectors may be overwritten at
      partition stores because they are last read before; the output queue
      RAM is marked no_rw_check; the bin limit stays constant for a
      segment; the mode RAM relies on the z-scan write order; a vector out
      of range is still checked by no test. Its record-end flags share one
      write port, which holds while no bin comes between end_of_slice_flag
      and the next macroblock start.
    - Encode half: it copies A's vector for a B or C that copies A, by
      argument; its context index table is filled by Verilog functions that
      yosys evaluates (the netlist smoke test runs it); the decode half must
      take the top entry in its top_valid cycle.
    - Stream parser and SDRAM: descriptor and ring outputs come a cycle
      later than before and a flush can wait up to five cycles; the parser
      testbench does not catch a pending carry in the new checksum, a shifted
      picture-size boundary or a wrong last MAC byte (the new logic was
      compared with the old formulas in about 300,000 random cases, not
      committed).
    - dec_fetch leaves advance amounts 10 to 15 undefined (the engine never
      asks for them) and relies on the SDRAM read port's FIFO for gaps.
      There is no unit testbench of dec_fetch or dec_header alone.
    - Header unit: source states change a cycle later, the timer flags
      settle up to three cycles later and a layout takes about 30 cycles
      more than in its first version; a late corrupt descriptor of an
      abandoned slice no longer moves the ring's write position, but no test
      produces one.
17. **The netlist smoke test rests on our own cell models:** their block
    RAM contents layout and x36 pin order were worked out from what yosys
    writes and agree with the RTL, but were not checked against the
    vendor's documentation; the models have no delays and no unknown
    states, and only one case runs on the netlist.
18. **Mutant M2 points at a line that is gone** (the write buffer's flush
    picker was rewritten). It was already listed as equivalent, so the
    runner skips it; the active faults M1, M3, M4, M6, M7 and M8 are still
    caught.

## Layout

| Folder | Content |
|---|---|
| `doc/` | specification (reStructuredText) |
| `model/mosaic/` | Python model; `cabac_tables.py` and `rtl/gen/` are generated by `tables.py` |
| `rtl/` | Verilog by unit: `cdc`, `eth`, `sdram`, `header`, `lane`, `host`, `top` |
| `tb/` | testbenches, BFMs, behavioral SDRAM and ECP5 primitives |
| `tests/model`, `tests/cases` | model tests and the committed cases |
| `formal/` | Murphi models |
| `constraints/`, `flow/`, `scripts/` | LPF (generated), flow scripts, checks |
| `runs/` | run records |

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
| `make -f tb/top/top.mk rate` | full-size rate cases, bit-for-bit check, lane efficiency and L per picture |
| `make cases-full` | full-length cases (16 sources, 60 pictures) under `build/` |
| `make model` | Murphi models of the transport and the lane wavefront (`formal/`) |

`build/` holds every generated file and may be a link to a cache folder.
Synthesis is redone only when the content of the RTL, the tables or the
script changes (`flow/synth.sh`).

## Status

Figures below come from commit `9d326cd`, whose RTL is that of `43a8e3d`
(the CI run of `.ci/run` on a clean clone: 623 s, every check passed),
unless a run record in `runs/` or a row names another. Nothing has been placed and routed as a whole design, because the
design does not fit the device yet (`runs/fit-2.md`).

| Whole design at `43a8e3d` | Value | Device | Estimate |
|---|---|---|---|
| LUT4 + 2 x CCU2C + 4 x DPR16X4 (yosys) | 87,447 | | 50,700 LUTs |
| TRELLIS_COMB after packing | 94,957 | 83,640 (113.5 %) | |
| TRELLIS_FF after packing | 42,507 | 83,640 (50.8 %) | |
| DP16KD | 115 | 208 | 130 |
| MULT18X18D | 0 | 156 | 0 |

### Met

| Item | Evidence |
|---|---|
| Specification of the format, coder, contract, transport, behavior, records, register map, clocks, pins, SDRAM, budgets | `doc/` |
| Bit-exact model with generated tables, C coder core, source encoder, gateway rewrite, mosaic decoder and per-tile check; the full-length case (16 sources, 60 pictures) takes about 20 minutes with the C coder core | `model/mosaic/`, 463 pytest cases in `tests/model` |
| 16 committed cases from fixed seeds, reproducible byte for byte | `tests/cases/`, `make cases-check` |
| Per-row limit that keeps 16 Mb/s for common source heights and holds the worst row distribution to L = 27.8 ms | `doc/contract.rst`, `model/mosaic/schedule.py` |
| Pin and bank plan from the Trellis database, every port placed and typed, every clock constrained | `constraints/gateway.lpf`, `doc/pins.rst` |
| Top level with both PLLs, a reset synchronizer per domain, every unit at full size | `rtl/top/gateway_top.v` |
| Top-level testbench bit for bit against the model, then the mosaic decoded back to per-tile syntax: the 4x4 grid of 960x544 sources, one 1080p source, two mosaics, the QP step at a seam, stalls and every error case: all 16 cases and the four reset runs pass at `43a8e3d` (`make -f tb/top/top.mk CASE=all resets`) | `tb/top/`, `scripts/check_top_output.py` |
| Soft reset of each domain in mid-traffic at the top level; no unknown control output after reset (Icarus) | `tb/top/` |
| Line coverage of the RTL over all top-level cases and reset runs: 95.9 % at `e95568b`, before the header unit's last change (90 % needed) | `make coverage` |
| Lane efficiency on an intra period at the encoder's highest load (66 to 70 % of the contract's bins): 0.866 to 0.878 per picture, L = 17.7 to 18.1 ms, at `e95568b` | `runs/rate-runs.md`, `make -f tb/top/top.mk rate` |
| Six chained lanes with row-store order assertions (R1), including the narrow-mosaic counterexample | `tb/lane/` |
| Murphi models of the transport and the wavefront, with the faults they found fixed | `formal/`, `doc/protocols.rst` |
| Planted faults in RTL, constraints and flow, each caught | `tests/mutants.tsv`, `make mutants` |
| Out-of-context timing a third above the clock: encode half 134 MHz, header unit 126 MHz, stream parser 168 MHz, SDRAM controller 161 MHz (seed 1), host counter banks 196 and 166 MHz | `runs/ooc-units.md` |
| Host port with both counter banks within its estimate: about 1,390 LUT4 equivalents against 1,500 | `runs/fit-2.md` |
| CI within its 20-minute aim: 623 s on a clean clone of `9d326cd`, because whole-design synthesis takes about 4 minutes since the lane is synthesized once | `.ci/run`, `flow/synth.ys` |
| No multiplier block anywhere | `scripts/check_pack.py`, `scripts/report_utilization.py` |

### Open: known issues

Every missed target, failing test and part not yet built, with its reason:

1. **The design does not fit the device.** It packs to 94,957 logic cells
   of 83,640 (113.5 %), against an estimate of 50,700 LUTs (142 % at
   `bff0eea`). There is no routed result: no Fmax of any clock at the top
   level, no hold figure, no routed crossing check, no placement picture and
   no bitstream (`runs/full-run1.md`, `runs/fit-2.md`). About 7,500 of the
   cells are the packing cost of some 1,200 short carry chains. CI packs the
   design and lists this overflow.
2. **The decode half is about 3.5 times its LUT estimate and misses
   120 MHz.** 8,643 cells out of context against 2,400 LUTs, at 95.1 MHz,
   and the whole lane reaches 87.8 MHz (`runs/ooc-units.md`). Its loop (four
   speculative copies of the syntax step, the engine and the coder tables)
   is about 6,600 LUT4. Two restructured loops were built and measured: one
   state with two steps saves 4,300 cells in the whole design but drops the
   half to 78 to 81 MHz, and small position copies save little
   (`runs/ooc_decode.md`). The arithmetic path near 90 MHz limits the loop
   in every version.
3. **Other units over their estimates:** header unit about 5,900 LUT
   equivalents against 3,000, encode half with lane top and store about
   4,470 LUT equivalents against 3,200 (1,400 rewrite and 1,800 encode). The
   estimates are not changed.
4. **The lane does not check the per-slice bin limit,** because the row job
   carries no limit. The parser checks the per-slice bit limit R(h) exactly
   (the header unit's table, tested for every height in `tb/header`).
5. **Lane efficiency misses 0.85 on P pictures.** At the encoder's highest
   load (66 to 70 % of the contract's bins; its source encoder stops near
   455 kbit and 1.13 bins per bit) the mixed case reaches 0.848
   overall, 0.884 on its IDR picture and 0.831 to 0.842 on its P pictures
   (`runs/rate-runs.md`). The largest loss is the lane's tail, about 5 %
   of busy cycles, while the encode half finishes a row and the decode half
   may not start the next. The shared neighbor select of the smaller encode
   half costs the P pictures about 0.008 (0.839 to 0.850 before). Scaled to
   11.95 Mbin, L would be about 25.0 to 26.6 ms. The contract's full load
   is not reached by any case, and only 3 and 4 pictures were run.
6. **L exceeds the balanced 26.0 ms:** the worst distribution that the row
   limit permits takes 27.8 ms, because the requirements fix 16 Mb/s per
   source. LATE_J must stay at or below 5.3 ms. A diagonal of heavy
   macroblocks is not bounded by any per-row limit and can take 39.1 ms
   (`doc/contract.rst`).
7. **Release checks not run:** the smoke test on the synthesized netlist,
   place and route on seeds 1 to 4, and the routed crossing check.
8. **SDRAM interface timing rests on assumed figures** and keeps about 0.6
   ns on each side of the read window; the controller reached 157.2 MHz on
   one of three seeds against 160 MHz (`doc/sdram.rst`).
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
16. **Assumptions of the smaller units that no test exercises:** the decode
    value datapath writes its record-end flags through one port, which holds
    only while no bin comes between end_of_slice_flag and the next
    macroblock start, and shares one magnitude register between mvd and
    level; a vector out of range is checked only by an equivalence proof. The
    encode half copies A's vector for a B or C that copies A, by argument;
    its rangeLPS block RAM relies on yosys merging four reads into one port.
    dec_fetch leaves advance amounts 10 to 15 undefined (the engine never
    asks for them) and relies on the SDRAM read port's FIFO for gaps. There
    is no unit testbench of dec_fetch or dec_header alone. In the header
    unit, source states now change a cycle later, the timer flags settle up
    to three cycles later and a layout takes about 30 cycles more; the
    header testbench does not check these latencies. A late corrupt
    descriptor of an abandoned slice no longer moves the ring's write
    position, but no test produces one, and the header testbench's ring
    restart run checks rows and releases, not the rows' content.
17. **Yosys maps every adder of five bits or more to a carry chain.** Short
    adders in LUTs save 3,400 cells in the whole design with the lane's
    timing unchanged, but the SDRAM controller then reaches 158.1 MHz
    against 160 MHz, so the flow does not do it yet (`runs/fit-2.md`).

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

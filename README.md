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
| `make release` | synthesis, place and route on seeds 1 to 4, routed crossing and timing checks, bitstream (`flow/pnr.sh`) |
| `make ooc` | out-of-context timing of the lane halves at 120 MHz |
| `make cases-full` | full-length cases (16 sources, 60 pictures) under `build/` |
| `make model` | Murphi models of the transport and the lane wavefront (`formal/`) |

`build/` holds every generated file and may be a link to a cache folder.

## Status

Figures below come from commit `bff0eea` (the CI run of `.ci/run` on a
clean clone: 1,821 s, every check passed) unless a run record in `runs/`
names another. Later commits change documents and put the model's bin-limit
formula in one function (model tests and cases rerun). Nothing here has been
placed and routed as a whole design.

| Whole design at `bff0eea` | Value | Device | Estimate |
|---|---|---|---|
| LUT4 + 2 x CCU2C + 4 x DPR16X4 (yosys) | 109,138 | | 50,700 LUTs |
| TRELLIS_COMB after packing | 118,674 | 83,640 (142 %) | |
| TRELLIS_FF after packing | 47,154 | 83,640 (56 %) | |
| DP16KD | 100 | 208 (48 %) | 130 |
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
| Top-level testbench bit for bit against the model, then the mosaic decoded back to per-tile syntax: the 4x4 grid of 960x544 sources, one 1080p source, two mosaics, the QP step at a seam, stalls and every error case: all 16 cases pass at `bff0eea` (`make -f tb/top/top.mk CASE=all`) | `tb/top/`, `scripts/check_top_output.py` |
| Soft reset of each domain in mid-traffic at the top level; no unknown control output after reset (Icarus) | `tb/top/` |
| Six chained lanes with row-store order assertions (R1), including the narrow-mosaic counterexample | `tb/lane/` |
| Murphi models of the transport and the wavefront, with the faults they found fixed | `formal/`, `doc/protocols.rst` |
| Planted faults in RTL, constraints and flow, each caught | `tests/mutants.tsv`, `make mutants` |
| Out-of-context timing a third above the clock: encode half 125 MHz, header unit 135 MHz, stream parser 168 MHz and SDRAM controller 161 MHz (seed 1) | `runs/ooc-units.md` |
| No multiplier block anywhere | `scripts/check_pack.py`, `scripts/report_utilization.py` |

### Open: known issues

Every missed target, failing test and part not yet built, with its reason:

1. **The design does not fit the device.** It packs to 118,674 logic cells
   of 83,640 (142 %), against an estimate of 50,700 LUTs. Full run 1 (139 %)
   did not place, and there is no routed result: no Fmax of any clock at the top
   level, no hold figure, no routed crossing check and no bitstream
   (`runs/full-run1.md`). CI packs the design and lists this overflow.
2. **The decode half is about 4.5 times its LUT estimate and misses
   120 MHz.** About 10,900 LUT4 against 2,400, and 89 to 91 MHz out of
   context after more than 30 attempts (`runs/ooc_decode.md`). Both come
   from its four speculative copies of the syntax state machine and the
   fan-out of the decided bin to about 400 registers. The change it needs is
   written in the run record and is not made.
3. **Other units over their estimates:** header unit about 6,700 LUTs
   against 3,000, host port and counters about 3,350 LUT4 against 1,500,
   encode half with lane top and store about 4,100 LUT4 plus 500 carry cells
   against 3,200. The estimates are not changed.
4. **The per-row limit is enforced only in part in the RTL.** The lane does
   not check the per-slice bin limit, because the row job carries no limit.
   The header unit gives the parser floor(533,333 / h) bits per slice. That
   equals the contract's R(h) for the common heights 30, 34, 45 and 68 and
   for every height from 68 up, but it lacks the chain cap of
   95,000 / ceil(h/6), which binds for 36 smaller heights (1 to 67, among
   them 56, 61 and 67).
5. **Full-length rate runs have not been run.** Lane efficiency at full rate
   is not measured (the halves alone reach 0.91 to 0.98 bins per cycle).
   The model takes about 20 minutes for the full-length case, and its
   source encoder reaches about 400 kbit and 1.18 bins per bit, not the cap,
   so that case does not load the lanes to 11.95 Mbin.
6. **L exceeds the balanced 26.0 ms:** the worst distribution that the row
   limit permits takes 27.8 ms, because the requirements fix 16 Mb/s per
   source. LATE_J must stay at or below 5.3 ms. A diagonal of heavy
   macroblocks is not bounded by any per-row limit and can take 39.1 ms
   (`doc/contract.rst`).
7. **Release checks not run:** line coverage (90 % needed), the smoke test
   on the synthesized netlist, seeds 2 to 4, and the routed crossing check.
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
11. **The host counters are exact only** while no event input pulses more
    than three times in 129 cycles.
12. **A true first-cycle register access after a soft reset is not shown at
    the top level,** because the QSPI word that clears the reset bit takes
    640 ns; the unit testbenches make that access.
13. **CI takes about 30 minutes** against an aim of twenty, mostly the
    whole-design synthesis (about 23 minutes alone), which runs beside the
    simulations.
14. **B slices are not built.** The row-store entry, syntax buffer and
    context RAMs have room for the second list.
15. **Lane reset corner not covered:** after a clk_lane reset the header
    unit starts a picture only from a picture header seen after the reset.
    A source whose header of the picture in flight arrives only after the
    reset could still have that picture started again; no case covers it.
16. **The encode half now waits for a whole record** in the syntax buffer
    before it starts a macroblock (so that a failed segment's partial record
    can be dropped); its effect on lane efficiency is not measured (item 5).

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

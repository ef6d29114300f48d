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
| `make release` | synthesis, place and route on seeds 1 to 4 side by side without any allow-fail option, routed crossing and timing checks, placement picture, bitstream only for a seed whose checks pass (`flow/pnr.sh`) |
| `make ooc` | out-of-context timing of the lanes, header unit, stream parser and SDRAM controller, each a third above its clock (120 MHz for the 90 MHz units, 166.7 MHz for the 125 MHz ones); `SEED=N` picks the seed |
| `make coverage` | every top-level case and reset run with line coverage, judged against 90 % |
| `make netlist-smoke` | the synthesized netlist in place of the RTL in the top-level testbench, one case checked bit for bit (`tb/netlist/`) |
| `make -f tb/top/top.mk rate` | full-size rate cases, bit-for-bit check, lane efficiency and L per picture |
| `make cases-full` | full-length cases (16 sources, 60 pictures) under `build/` |
| `make model` | Murphi models of the transport and the lane wavefront (`formal/`) |

`build/` holds every generated file and may be a link to a cache folder.
Synthesis is redone only when the content of the RTL, the tables or the
script changes (`flow/synth.sh`).

## Status

Figures below come from commit `2a0406f`, the RTL as committed, unless a
run record in `runs/` or a row names another commit.
CI (`.ci/run` on a clean clone with an empty HOME) is named with its time
in the Met table.

| Whole design at `2a0406f` | Value | Device | Estimate |
|---|---|---|---|
| LUT4 + 2 x CCU2C + 4 x DPR16X4 (yosys) | 73,687 | | 50,700 LUTs |
| TRELLIS_COMB after packing | 77,029 | 83,640 (92.1 %) | |
| TRELLIS_FF after packing | 40,870 | 83,640 (48.9 %) | |
| DP16KD | 145 | 208 | 130 |
| MULT18X18D | 0 | 156 | 0 |

Per unit (`scripts/unit_utilization.py`, LUT equivalents): decode half
5,524 each against 2,400, rewrite, encode, store and lane top 4,200 each
against 3,200, header unit 6,298 against 3,000, SDRAM controller 2,538
against 4,000, MACs and parser 1,449 each against 2,500, assemblers 1,034
each against 1,800, host port and counters 1,428 against 1,500.

Full run 12 (`runs/full-run12.md`) is the release run of this netlist:
`make release`, seeds 1 to 4 side by side, with no allow-fail option and
with the pre-place floorplan `constraints/floorplan.py`. All four seeds
routed; nextpnr exited with an error on each because clk_lane misses 90
MHz, so no bitstream was packed.

| Clock, `2a0406f` | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| clk_lane | 85.90 (fails) | 85.22 (fails) | 87.14 (fails) | 85.85 (fails) | 90 MHz |
| clk_sys | 132.10 | 143.70 | 127.37 | 130.58 | 125 MHz |
| clk_50 (host) | 125.68 | 129.27 | 121.02 | 117.90 | 50 MHz |
| rgmii_a_rxc | 181.49 | 189.21 | 193.80 | 194.74 | 125 MHz |
| rgmii_b_rxc | 260.28 | 270.86 | 290.36 | 319.28 | 125 MHz |
| Run time | 9,261 s | 9,357 s | 7,642 s | 9,792 s | |

No seed reported a hold violation, and the routed crossing check passed on
each seed (116 crossings against 31 plan rows). The run times are longer
than before because the machine ran other checks meanwhile. Full run 11
(`b8e51a6`, before the slice bin limit) reached clk_lane 80.06, 85.24,
83.08 and 86.42 MHz on seeds 1 to 4 (`runs/full-run11.md`), full run 10
(`5253834`, before the decode half's abort fix) 80.03 to 84.66 MHz
(`runs/full-run10.md`). Full run 7 (`e1119c3`, the clk_sys reset repair
before its two path fixes) reached 77.83 to 83.15 MHz and failed clk_sys on
seed 4 (`runs/full-run7.md`); full run 6 (`24a1ea9`, before the repair)
83.35 to 86.57 MHz. Full runs 1 to 3 ran
with `--timing-allow-fail`; full runs 4 to 11 did not.

### Met

| Item | Evidence |
|---|---|
| Specification of the format, coder, contract, transport, behavior, records, register map, clocks, pins, SDRAM, budgets (including the RGMII receive and transmit budget) | `doc/` |
| Bit-exact model with generated tables, C coder core, source encoder, gateway rewrite, mosaic decoder and per-tile check; the full-length case (16 sources, 60 pictures) takes about 20 minutes with the C coder core | `model/mosaic/`, 738 pytest cases in `tests/model` |
| 38 committed cases from fixed seeds, reproducible byte for byte; 22 of them read registers at a set time and compare them with the model (`expect` lines) | `tests/cases/`, `make cases-check` |
| Per-row limit that keeps 16 Mb/s for common source heights and holds the worst row distribution to L = 27.8 ms | `doc/contract.rst`, `model/mosaic/schedule.py` |
| Pin and bank plan from the Trellis database, every port placed and typed, every clock constrained | `constraints/gateway.lpf`, `doc/pins.rst` |
| Top level with both PLLs, a reset synchronizer per domain with a copy per large unit, every unit at full size | `rtl/top/gateway_top.v`, `doc/clocks.rst` |
| The whole design packs within the device: 76,571 of 83,640 logic cells | `make pack` |
| Release flow without any allow-fail option: nextpnr routes a failing design to the end and exits with an error, `scripts/check_flow.py` refuses any option with "allow" in it (seen failing with `--timing-allow-fail` put back) | `flow/pnr.sh`, `scripts/check_flow.py` |
| Top-level testbench bit for bit against the model, then the mosaic decoded back to per-tile syntax: all 38 cases pass at `2a0406f`, among them the 4x4 grid of 960x544 sources, one 1080p source, two mosaics, the QP step at a seam, stalls, every error case, silent sources and a commit during silence, a rejoin within and one after start(N) + J, a mismatched source's rejoin, 32 segments a row, two failed segments of one lane, a clk_lane reset in flight, PICTURES of a picture that arrives after its deadline, a clk_sys reset during a fetch, one that cuts a port B picture header and one while rows of a second source wait in the job queue, three tiles that move at one commit while one source is corrupt and another sends its intra picture header after start(N) + J, and slices of 68-row sources one bin over their limit of 10,980 bins at a middle column and in a tile's last row beside two at the limit that are used whole; the cases on the wait for sources that are not live check each picture's port B latency against P (`make -f tb/top/top.mk CASE=all`) | `tb/top/`, `scripts/check_top_output.py` |
| Soft reset of each domain in mid-traffic at the top level, and the seven cases whose register program resets a domain at a set time; after a clk_sys reset port B restarts at an IDR with no slice of a cut picture; no unknown control output after reset (Icarus) | `make -f tb/top/top.mk resets reset-x` |
| Smoke test on the synthesized netlist of `2a0406f` (with the cell probe of `af6ac0c`): qp_seam (IDR and two P pictures) matches the model in 17 of 17 NAL units, 53 checks; our cell models match the RTL on a probe design in both simulators (19,984 checks) | `make netlist-smoke`, `tb/netlist/` |
| Line coverage of the RTL over all 38 top-level cases and the reset runs: 97.2 % (6,417 of 6,600 lines) at `2a0406f` (90 % needed) | `make coverage` |
| Lane efficiency on an intra period at the encoder's highest load (66 to 70 % of the contract's bins): 0.866 to 0.878 per picture, L = 17.7 to 18.1 ms, at `e95568b` | `runs/rate-runs.md`, `make -f tb/top/top.mk rate` |
| Six chained lanes with row-store order assertions (R1), including the narrow-mosaic counterexample, 33 segments a row, a read abort, job words cut by a clk_sys reset, and slice bin limits one bin over or exactly at an end_of_slice_flag, some of them above 65,535 (`lanes_bins`) | `tb/lane/` |
| Murphi models of the transport and the wavefront, with the faults they found fixed | `formal/`, `doc/protocols.rst` |
| Planted faults in RTL, constraints and flow, each caught (M1, M3, M6 to M15); M10 turns every source whose tile moves to waiting at the commit, and only the top-level case `move_slow_header` catches it; M11 keeps the header unit's picture records through a clk_sys reset, and `sys_reset_behind` catches it; M12 makes the lane ignore `job_cut`, and the lane case `lanes_cut` catches it (the same fault also fails the top-level case `sys_reset_queued`, whose queued source's DECODE_ERRORS then reads 1 where 6 are expected); M13 lets the decode half end a macroblock after its segment failed, and `sys_reset_queued` catches it (every lane stops); M14 makes the lane ignore the bin limit of the parameter words and `lanes_bins` catches it; M15 makes the header unit send R(h) in place of the bin limit and `bin_limit` catches it | `tests/mutants.tsv`, `make mutants` |
| Out-of-context timing a third above the clock: encode half 132.2, 131.3 and 133.8 MHz on seeds 1 to 3 against 120 MHz (`da64621`); the header unit passes on two of three seeds (item 23) | `runs/ooc-units.md` |
| CI: 1,310 s on a clean clone of `f64711c` with an empty HOME and nothing else running, 110 s over its 20-minute aim, most of it in `make mutants` (1,020 s with five jobs, whose four top-level checks each build the whole design in Verilator twice); the cases `lanes_bins` and `bin_limit` passing and mutants M1, M3 and M6 to M15 caught | `.ci/run` |
| clk_sys, clk_50 and both receive clocks meet their targets on all four seeds of the release run, with no hold violation and the routed crossing check passing (full run 12, `2a0406f`; clk_sys by 1.9 % on seed 3) | `runs/full-run12.md`, `make release` |
| No multiplier block anywhere | `scripts/check_pack.py`, `scripts/report_utilization.py` |

### Open: known issues

Every missed target, failing test and part not yet built, with its reason:

1. **clk_lane misses 90 MHz at the top level, so the release run fails.**
   Full run 12 (`2a0406f`, `runs/full-run12.md`, no allow-fail option,
   with the floorplan) routes all four seeds and reaches 85.90, 85.22,
   87.14 and 85.85 MHz on clk_lane on seeds 1 to 4; no bitstream is
   packed. Seeds 3 and 4 end in a lane's decode engine, from its state to
   the address of its context RAM, as every seed of full run 11 did
   (`b8e51a6`, 80.06, 85.24, 83.08 and 86.42 MHz); seed 1 ends in a lane's
   job handshake with the header unit's job queue and seed 2 in the header
   unit's NAL parser, each with about 9 to 10 ns of routing in 11.6 to
   11.7 ns. The slice bin limit of `2a0406f` raised seeds 1 and 3 but left
   seeds 2 and 4 0.02 and 0.57 MHz below their figures of full run 11, on
   paths that hold none of its logic; the seed-to-seed spread is larger
   than either difference. In full run 10 (`5253834`, 80.03 to 84.66 MHz)
   the lane job handshake and a lane-to-assembler route were among the
   worst paths too.
   The clk_sys reset repair had cost 3 to 7 MHz in full run 7 (77.83 to 83.15 MHz),
   with paths through its new job queue flag and through the layout
   block's list comparison; both were restructured (full runs 8 and 9).
   Full run 6 (`24a1ea9`, before the repair) reached 83.35 to 86.57 MHz.
   The design fills 92.1 % of the logic cells, and the decode half alone
   stays below 120 MHz out of context (item 2), so the 11 MHz margin that
   the full device takes back is not there. Three different approaches
   have been run on the full device: no floorplan with the reset and
   handshake paths removed (full run 4, 81.23 to 85.34 MHz), router2 and
   region constraints (diverged or did not legalise, full run 6 trials),
   and block RAM anchors with a PHY region (full runs 6 to 12).
2. **The decode half misses 120 MHz and is over its estimate.** Alone it
   is 5,721 cells at 97.0 to 98.2 MHz on seeds 1 to 3 (RTL of `b8e51a6`,
   the same decode half as `2a0406f`), and the whole lane 10,105 cells at
   92.35 to 95.34 MHz (`2a0406f`, `runs/ooc-units.md`), against 2,400 LUTs
   and 120 MHz. Four loop structures were built and
   measured (`runs/ooc_decode.md`): four speculative copies of the syntax
   step (91 to 95 MHz), the same with the contexts looked up outside the
   copies, one committed state with two steps (78 to 81 MHz), and one
   committed state with contexts prepared in the state, which is kept. In
   every version the arithmetic path (range, the LPS and MPS choice, the
   bit window) near 95 to 100 MHz limits the loop.
3. **The 125 MHz units miss a third of margin out of context.** At 166.7
   MHz (`flow/ooc.sh`, which asked 160 MHz, 28 % above 125 MHz, before) the
   stream parser reaches 162.58, 173.49 and 174.40 MHz on seeds 1 to 3 and
   the SDRAM controller's clk_sys 165.78, 157.48 and 153.37 MHz
   (`runs/ooc-units.md`, `da64621`, and the same figures at `e1119c3`). The parser's seed 1 path runs from the
   payload position through the header queue's room flag to the word
   register's enable; the SDRAM controller's worst path is in the write
   buffer's slot scan and tag match on every seed. Three shorter paths in
   the read ports and sequencer (`1080f68`) raised seeds 2 and 3 of the
   SDRAM core above 166.7 MHz for that RTL, but not seed 1. On the full
   device clk_sys passes on every routed seed of full runs 6, 8, 9, 10 and
   11 (by 1.2 % on seed 4 of full run 11, 126.50 MHz, on the path below); on
   seed 4 of full run 7 it reached 122.13 MHz, in the parser from the byte
   count to the enable of its header field check (1.69 ns logic, 6.49 ns
   routing), RTL that has not changed since full run 6. The same seed
   reaches 137.78 MHz in full run 9, so the margin depends on placement.
4. **Other units over their estimates:** the header unit (6,298 LUT
   equivalents against 3,000; a rework with a bit-serial timer
   saved about 400 cells but moved late decisions by up to 1.4 us and was
   not taken, `runs/fit-3.md`), the rewrite, encode, store and lane top
   (4,200 each against 3,200), and block RAM (145 against 130, because several tables and queues moved from logic
   into block RAM). The estimates are not changed.
5. **The slice bin limit is shown at the top level for one source height
   only.** The row job carries each source segment's limit floor(1.4 R(h))
   and the lanes enforce it (full run 12). The top-level case `bin_limit`
   has 68-row sources, the header unit's testbench compares the limit in
   job words for heights 2, 4, 6, 34 and 68 and reads the other heights
   from the unit's table, and `lanes_bins` gives the lanes chosen limits.
   The limit adds 458 LUT equivalents (about 200 in the header unit and 40
   in each lane) to item 4, and the header unit alone now misses 120 MHz on
   one seed (item 23).
6. **Lane efficiency misses 0.85 on P pictures.** At `e95568b`, at the
   encoder's highest load (66 to 70 % of the contract's bins), the mixed
   case reaches 0.848 overall and 0.831 to 0.842 on its P pictures
   (`runs/rate-runs.md`). A lane that takes its next row during the encode
   half's tail (`42a9cc4`) reached 0.846 to 0.853 on the P pictures and 0.861
   overall, but was reverted, because the wavefront model and the review's
   R1 argument do not cover it and the lane lost about 4 MHz. The rate runs
   were not repeated on the decode loop, value datapath, read credit and
   header unit of this commit. The contract's full load is not reached by
   any case.
7. **L exceeds the balanced 26.0 ms:** the worst distribution that the row
   limit permits takes 27.8 ms, because the requirements fix 16 Mb/s per
   source. LATE_J must stay at or below 5.3 ms. A diagonal of heavy
   macroblocks is not bounded by any per-row limit and can take 39.1 ms
   (`doc/contract.rst`); the behavior chapter says what then stops being
   predicted.
8. **The floorplan anchors block RAMs only.** `constraints/floorplan.py`
   binds each lane's, the header unit's and the SDRAM core's block RAMs to
   sites in an area of their own and gives only the SDRAM PHY a region,
   because region constraints on the lanes or the header unit kept the
   static placer's legaliser busy for over 40 minutes. A few cells of the
   header unit's layout tables still stray out of its area (full run 6,
   seed 3's clk_lane path), and the areas were sized from cell counts, not
   tuned.
9. **SDRAM interface timing rests on assumed figures** and keeps about 0.6
   ns on each side of the read window (`doc/sdram.rst`).
10. **RGMII interface timing rests on assumed figures** (`doc/budgets.rst`,
    RGMII interface timing). Receive assumes the PHY's receive clock delay
    is on (set by the host over MDIO, interface chapter, for a DP83867) and
    keeps 0.48 ns of setup and hold only if the ECP5 data sheet's window for
    a centred SCLK capture is 0.52 ns and board mismatch stays within 0.2 ns;
    the clock insertion delay that the receive DELAYG balances is in neither
    the Trellis timing database nor nextpnr's timing. Transmit keeps 0.2 ns
    of setup and 0.1 ns of hold at the PHY, on assumed pad skew, PLL phase
    and duty-cycle error and board mismatch. No simulation checks either
    side, because our DELAYG model has no delay.
11. **IDDRX1F output pairing** (Q0 from the rising edge) is an assumption
    of our own simulation model and has not been checked against the
    vendor's model.
12. **Differences between model and RTL that no test fails on:** after a
    sequence gap the model marks the new picture at its first slice
    fragment, the RTL at the end of the slice; a live source whose P
    picture arrives at an IDR and turns late afterwards reads waiting in the
    RTL and late in the model; the model has no clk_sys reset, so pictures
    around one are checked loosely; the model's timer runs on after the last
    frame only up to the time it is given (a case's read time), while the
    RTL's runs on for good; the model keeps each source's SPS through a
    clk_lane reset, which empties the header unit's, so a source that sends
    no SPS after the reset reads waiting in both only while its old SPS
    matches its tile; the RTL times a source's picture header when the
    header unit parses it, and the model at its arrival (with sixteen
    sources that each send an intra picture's SPS, PPS and picture header
    about 2.2 us apart on port A, a header was timed 1,587 cycles after its
    frame ended; no bound for the largest burst has been derived yet), so a header near
    start(N) + J can fall on different sides of it; without a header in time
    the RTL decides the size on the source's latest SPS when it decides, the
    model on the SPS in force at start(N) + J; the RTL compares each open
    picture's age with LATE_J as it stands, so raising LATE_J after start(N)
    + J has passed opens the wait again, while the model keeps the first
    decision; a source disabled at its picture's deadline and enabled later
    has its record of that picture opened late in the RTL, while the model
    would count the picture in PICTURES.
13. **The 64 per-source counters of the clk_sys bank are exact only** while
    no counter sees more than three events in an 82-cycle pass; the parser
    gives at most two. Every other counter is exact at one event per cycle.
14. **A true first-cycle register access after a soft reset is not shown at
    the top level,** because the QSPI word that clears the reset bit takes
    640 ns; the unit testbenches make that access.
15. **B slices are not built.** The row-store entry, syntax buffer and
    context RAMs have room for the second list.
16. **Renumbered sources after a clk_lane reset:** the header unit keeps the
    number of the last picture it started through a clk_lane reset and then
    starts only later pictures. Sources whose numbers went backwards
    meanwhile, which the source contract rules out, would not start the
    timer until they pass that number; a board reset clears it.
17. **The encode half waits for a whole record** in the syntax buffer
    before it starts a macroblock, so that a failed segment's partial record
    can be dropped; the rate runs count this time in the lane's tail (item 6).
18. **Weak spots of the new cases:** `two_lane_errors` shows the lost report
    only while both reports fall into one busy window of the header unit
    (40 and 98 cycles into 162), so a timing change could hide the fault it
    was written for; `sys_reset_fetch` shows that the lanes go on after a
    fetch cut by a clk_sys reset, but port B now drops the picture whose rows
    end as filler (it comes before the IDR that follows the reset), so the
    filler rows are shown only in the lane testbench (`lanes_abort`);
    `sys_reset_header` places the reset from a port B capture of `4a120bb`,
    so a change of port B timing can move it off the picture header frame;
    the latency check allows P + J + L for a picture in which a source that
    sent the previous one stops, from the source contract's timing table,
    and is switched on only for the cases about the wait; `lane_reset_inflight` has no
    exact check of pictures 3 to 6; a clk_sys reset that cuts a header NAL
    unit is shown only in the header unit's testbench (`cut:stall` and two
    variants), because the case writer refuses a clk_sys reset inside an
    open picture; SOURCE_STATUS is compared on its state bits, and on its
    last complete picture only at the end of `mismatch_rejoin`,
    `mismatch_rejoin_order` and `late_pictures_count`, so the move of that
    field to a late picture while it arrives is not checked. `bin_limit`
    reads DECODE_ERRORS only at its end (2 for source 0), so that picture
    502 adds exactly one is shown by its model test alone.
19. **Assumptions of the smaller units that no test exercises on its own:**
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
    - Lane read port: in the first cycle of an asynchronously asserted
      reset, valid, command and credit can still be high while the other
      side is in reset and drops the transfer (the lane and SDRAM testbenches
      allow this in that cycle only); the lane's abort runs count, but do not
      compare, the slices of a picture with a cut row, and the lane decode
      testbench has no abort case. Cut segments count in DECODE_ERRORS.
    - After a clk_sys reset the header unit can send a ring release from
      before it (rows still held by a lane, or the picture at issue), and
      the parser's free space is then off until a newer release (read, not
      simulated).
    - dec_fetch leaves advance amounts 10 to 15 undefined (the engine never
      asks for them). There is no unit testbench of dec_fetch or dec_header
      alone.
    - Header unit: a lane's failed-segment reports must come at least 12
      cycles apart (the lane holds a report back to keep this; the header
      unit stops the simulation on a violation); an entry decision waits
      while any lane's report is pending; the lane keeps side copies of at
      most 16 tile segments a row; PICTURES misses a picture that arrives
      while its source already has four open records; the timer flags settle
      up to two cycles later and a layout takes about 30 cycles more than in
      its first version; a late corrupt descriptor of an abandoned slice no
      longer moves the ring's write position, but no test produces one.
    - Assembler: after a clk_sys reset it drops fragments of pictures before
      the restart IDR until a fragment 1,024 pictures later has come; a row
      handed over later than that would pass (argued impossible, since the
      header unit holds four pictures, not simulated).
20. **The header unit testbench fails one check in Icarus:** "counter pulses
    of one source a cycle" fails on every run in Icarus (it was seen on the
    RTL before the clk_sys reset repair too) and passes in Verilator, which
    `make test` uses. The header unit's counter pulses come from states that
    exclude each other, which suggests a race in the testbench, but it was
    not looked into.
21. **The netlist smoke test rests on our own cell models:** their block
    RAM contents layout and x36 pin order were worked out from what yosys
    writes and agree with the RTL, but were not checked against the
    vendor's documentation; the models have no delays and no unknown
    states, our DELAYG model passes its input straight through, and only one
    case runs on the netlist.
22. **Mutants M2 and M4 point at lines that are gone or moved.** M2 (the
    write buffer's flush picker was rewritten) was already listed as
    equivalent; M4's line in `eth_rx.v` moved when the receive DELAYG cells
    went in, and its stored check lacks the DELAYG model, so it is retired.
    M9 was drawn in its place; it survived `host_port_tb` until the testbench
    read MDIO_DATA after reset, and is now caught with M1, M3, M6, M7 and M8.
    A mutant whose check runs into the time-out (30 minutes per check in
    `make test`) counts as caught, so a mutant that only slows a check down
    would pass for caught; the caught mutants of the last CI rehearsal
    each failed by an exit code.
23. **The header unit misses 120 MHz out of context on one seed.** At
    `2a0406f` it has 6,530 cells and reaches 115.47, 131.67 and 127.81 MHz
    on seeds 1 to 3 (`runs/ooc-units.md`); the RTL before the bin limit
    reached 132.43, 123.14 and 127.98 MHz. Seed 1's path runs from a
    picture record's count of good rows to the enable of its intra flag,
    with 6.62 of its 8.66 ns in routing. None of that logic changed with the
    bin limit, and the path was not restructured.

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

#!/usr/bin/env bash
# Out-of-context synthesis and placement of header_unit at 120 MHz; figures in build/rtl-header/ooc
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/rtl-header/ooc"
mkdir -p "$out"
cd "$out"

yosys -q -l synth.log -p "read_verilog $root/rtl/header/header_parse.v $root/rtl/header/header_divide.v \
    $root/rtl/header/header_timer.v $root/rtl/header/header_layout.v $root/rtl/header/header_walk.v \
    $root/rtl/header/header_nal.v $root/rtl/header/header_jobs.v $root/rtl/header/header_unit.v; \
    synth_ecp5 -top header_unit -nodsp -json header_unit.json; stat"

# the static placer sometimes fails to converge on this design, so it gets a time limit
timeout 1800 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json header_unit.json --out-of-context \
    --freq 120 --placer static --seed "${SEED:-1}" --report report.json --detailed-timing-report \
    --log pnr.log >/dev/null 2>&1 || true

grep -E "^\s+[0-9]+\s+(LUT4|CCU2C|TRELLIS_DPR16X4|DP16KD|TRELLIS_FF|MULT18X18D)$" synth.log | tail -6
grep -E "^Info:\s+(TRELLIS_COMB|DP16KD|TRELLIS_FF|MULT18X18D):" pnr.log | tail -4
grep -E "Max frequency for clock 'clk'" pnr.log | tail -1 || echo "FAIL: no timing result (placer did not finish)"
grep -q "Max frequency for clock.*PASS" pnr.log

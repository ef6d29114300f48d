#!/usr/bin/env bash
# Out-of-context synthesis and placement of the Ethernet units
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/rtl-ethernet/synth}
mkdir -p "$OUT"
cd "$OUT"

COMMON="$ROOT/rtl/cdc/cdc_sync_bit.v $ROOT/rtl/cdc/cdc_async_fifo.v $ROOT/rtl/eth/eth_crc32.v $ROOT/rtl/eth/eth_small_fifo.v"

# The MACs drive DDR I/O cells, which need pin-constrained I/Os. These bank 7
# pins serve only this unit run; the other ports go to free I/Os.
cat > eth_rx.lpf <<LPF
LOCATE COMP "rgmii_rxc" SITE "N6";
LOCATE COMP "rgmii_rx_ctl" SITE "K4";
LOCATE COMP "rgmii_rxd[0]" SITE "L4";
LOCATE COMP "rgmii_rxd[1]" SITE "N5";
LOCATE COMP "rgmii_rxd[2]" SITE "K5";
LOCATE COMP "rgmii_rxd[3]" SITE "J4";
LPF
cat > eth_tx.lpf <<LPF
LOCATE COMP "rgmii_txc" SITE "N6";
LOCATE COMP "rgmii_tx_ctl" SITE "K4";
LOCATE COMP "rgmii_txd[0]" SITE "L4";
LOCATE COMP "rgmii_txd[1]" SITE "N5";
LOCATE COMP "rgmii_txd[2]" SITE "K5";
LOCATE COMP "rgmii_txd[3]" SITE "J4";
LPF

for unit in eth_rx stream_parser mosaic_assembler eth_tx; do
    yosys -q -l "$unit.yosys.log" -p "read_verilog $COMMON $ROOT/rtl/eth/$unit.v; synth_ecp5 -top $unit -json $unit.json; tee -q -o $unit.stat stat"
    # clk_sys is 125 MHz; the parser is closed a third faster
    case $unit in
        eth_rx|eth_tx) placement="--lpf $unit.lpf --lpf-allow-unconstrained"; freq=125 ;;
        stream_parser) placement="--out-of-context"; freq=160 ;;
        *) placement="--out-of-context"; freq=125 ;;
    esac
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$unit.json" $placement \
        --freq $freq --placer static --report "$unit.report.json" -l "$unit.nextpnr.log" > /dev/null 2>&1
done

for unit in eth_rx stream_parser mosaic_assembler eth_tx; do
    awk '/Routing complete/ { routed = 1 } routed && /Max frequency/' "$unit.nextpnr.log" |
        sed -E "s/^(Info|ERROR): /$unit: /"
    grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):" "$unit.nextpnr.log" |
        sed -E "s/^Info:[[:space:]]+/$unit: /"
done

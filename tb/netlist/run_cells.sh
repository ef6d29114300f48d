#!/usr/bin/env bash
# Cell models against the RTL on a small probe design, in Verilator and Icarus
# usage: run_cells.sh [verilator|icarus|both]
# CELL_MODELS=FILE runs another copy of the models, to show that a wrong one fails.
set -euo pipefail
cd "$(dirname "$0")/../.."
simulators=${1:-both}
case "$simulators" in
    verilator|icarus|both) ;;
    *) echo "FAIL: unknown simulator $simulators"; exit 1 ;;
esac
out=build/sim/netlist/cells
rm -rf "$out"
mkdir -p "$out"

for tool in yosys verilator iverilog vvp; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool is not on PATH"; exit 1; }
done

yosys -q -l "$out/synth.log" -p "read_verilog tb/netlist/cells_probe.v; \
    synth_ecp5 -top cells_probe -nodsp -json $out/cells_probe.json; \
    rename cells_probe cells_probe_netlist; write_verilog -noattr $out/cells_probe_netlist.v" \
    || { echo "FAIL: cells_probe did not synthesize"; exit 1; }

# every cell mode of the gateway netlist must occur in the probe
[ -s build/synth/gateway_top.json ] || { echo "FAIL: no gateway netlist, run flow/synth.sh"; exit 1; }
python3 tb/netlist/cell_modes.py build/synth/gateway_top.json --within "$out/cells_probe.json" \
    >"$out/cell_modes.log" || { cat "$out/cell_modes.log"; exit 1; }
tail -1 "$out/cell_modes.log"

models=${CELL_MODELS:-tb/netlist/ecp5_cells.v}
[ -s "$models" ] || { echo "FAIL: no cell models at $models"; exit 1; }
sources=(tb/netlist/tb_cells.v tb/netlist/cells_probe.v tb/ecp5/ecp5_io_models.v "$models"
         "$out/cells_probe_netlist.v")
status=0

run() {
    local name=$1
    shift
    if "$@" >"$out/$name.log" 2>&1 \
        && grep -qE "^tb_cells: [1-9][0-9]* passed, 0 failed" "$out/$name.log"; then
        grep "^tb_cells:" "$out/$name.log"
    else
        tail -12 "$out/$name.log"
        echo "FAIL: cell models in $name"
        status=1
    fi
}

if [ "$simulators" != icarus ]; then
    verilator --binary -O3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module tb_cells -Mdir "$out/obj" -o tb_cells "${sources[@]}" \
        >"$out/verilator_build.log" 2>&1 \
        || { tail -20 "$out/verilator_build.log"; echo "FAIL: tb_cells did not build in Verilator"; exit 1; }
    run verilator timeout 600 "$out/obj/tb_cells"
fi

if [ "$simulators" != verilator ]; then
    iverilog -g2012 -s tb_cells -o "$out/tb_cells.vvp" "${sources[@]}" \
        >"$out/icarus_build.log" 2>&1 \
        || { tail -20 "$out/icarus_build.log"; echo "FAIL: tb_cells did not build in Icarus"; exit 1; }
    run icarus timeout 600 vvp -n "$out/tb_cells.vvp"
fi

exit $status

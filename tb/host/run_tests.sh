#!/usr/bin/env bash
# Host port and clock/reset testbenches in both simulators
set -euo pipefail
cd "$(dirname "$0")/../.."

host=(tb/host/host_port_tb.v tb/bfm/qspi_bfm.v rtl/host/*.v rtl/cdc/*.v)
for simulator in icarus verilator; do
    scripts/run_tb.sh "$simulator" host_port host_port_tb "${host[@]}"
done

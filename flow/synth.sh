#!/usr/bin/env bash
# Whole-design synthesis, redone only when its inputs' content changes
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/synth
mkdir -p "$out"

inputs=(flow/synth.ys $(ls rtl/*/*.v rtl/gen/* | sort))
digest=$( { yosys -V; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)

if [ -f "$out/inputs.sha256" ] && [ "$(cat "$out/inputs.sha256")" = "$digest" ] \
    && [ -s "$out/gateway_top.json" ] && [ -s "$out/stat.json" ]; then
    echo "synth: inputs unchanged, keeping $out/gateway_top.json"
else
    rm -f "$out/inputs.sha256"
    yosys -q -l "$out/yosys.log" -s flow/synth.ys
    echo "$digest" > "$out/inputs.sha256"
fi
python3 scripts/report_utilization.py "$out/stat.json"

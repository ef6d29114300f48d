#!/usr/bin/env bash
# Place, route, check and pack the gateway on the committed seed and three others
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=build/synth/gateway_top.json
seeds=("$@")
[ ${#seeds[@]} -gt 0 ] || seeds=(1 2 3 4)

if [ ! -f "$netlist" ]; then
    echo "FAIL: $netlist missing, run synthesis first"
    exit 1
fi

# nextpnr runs on one core, so the seeds run side by side. A run that fails
# timing still routes and writes its reports, then exits with 1.
for seed in "${seeds[@]}"; do
    out=build/pnr/seed$seed
    rm -rf "$out"
    mkdir -p "$out"
    ( start=$SECONDS
      timeout "${PNR_TIMEOUT:-14400}" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
        --json "$netlist" --lpf constraints/gateway.lpf \
        --pre-place constraints/floorplan.py \
        --placer static --seed "$seed" \
        --report "$out/report.json" --detailed-timing-report \
        --write "$out/placed.json" --textcfg "$out/gateway.config" \
        --log "$out/nextpnr.log" >"$out/floorplan.txt" 2>/dev/null && code=0 || code=$?
      echo "$code" > "$out/exit"
      echo "$((SECONDS - start)) s" > "$out/time.txt" ) &
done
wait

results=()
for seed in "${seeds[@]}"; do
    out=build/pnr/seed$seed
    status=pass
    [ "$(cat "$out/exit")" = 0 ] || { echo "seed $seed: nextpnr exit $(cat "$out/exit")"; status=fail; }

    python3 scripts/check_pnr.py --report "$out/report.json" --log "$out/nextpnr.log" \
        --lpf constraints/gateway.lpf | tee "$out/check_pnr.txt" || status=fail
    python3 scripts/check_crossings.py --report "$out/report.json" --netlist "$netlist" \
        --plan doc/clocks.rst | tee "$out/check_crossings.txt" || status=fail
    if [ -f "$out/placed.json" ]; then
        python3 scripts/placement_picture.py "$out/placed.json" "$out/placement.png" \
            | tee "$out/placement.txt" || status=fail
    fi

    if [ "$status" = pass ]; then
        ecppack --compress "$out/gateway.config" "$out/gateway.bit" || status=fail
    fi
    results+=("seed $seed: $status ($(cat "$out/time.txt" 2>/dev/null || echo 'no time'))")
done

printf '%s\n' "${results[@]}" | tee build/pnr/summary.txt

# the first seed is the committed one; one of the others must pass too
[[ "${results[0]}" == *": pass "* ]] || exit 1
if [ ${#results[@]} -gt 1 ]; then
    printf '%s\n' "${results[@]:1}" | grep -q ': pass ' || exit 1
fi

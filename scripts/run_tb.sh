#!/usr/bin/env bash
# Build and run one self-checking testbench; fail unless it prints a
# closing "N passed, 0 failed" line with N > 0 and exits 0.
# usage: run_tb.sh verilator|icarus NAME TOP FILE... [-- EXTRA_FLAGS...]
set -euo pipefail
simulator=$1 name=$2 top=$3
shift 3
files=() flags=()
while [ $# -gt 0 ]; do
    if [ "$1" = "--" ]; then shift; flags=("$@"); break; fi
    files+=("$1"); shift
done

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/sim/$simulator/$name"
rm -rf "$out"; mkdir -p "$out"
log="$out/run.log"

case "$simulator" in
    verilator)
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
            --top-module "$top" -Mdir "$out/obj" -o sim \
            -I"$root/rtl/gen" "${flags[@]}" "${files[@]}" >"$out/build.log" 2>&1 \
            || { tail -30 "$out/build.log"; echo "FAIL: $name did not build"; exit 1; }
        ( cd "$out" && timeout 1800 ./obj/sim ) >"$log" 2>&1 || status=$?
        ;;
    icarus)
        iverilog -g2012 -s "$top" -o "$out/sim.vvp" -I"$root/rtl/gen" "${flags[@]}" "${files[@]}" \
            >"$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "FAIL: $name did not build"; exit 1; }
        ( cd "$out" && timeout 1800 vvp -n sim.vvp ) >"$log" 2>&1 || status=$?
        ;;
    *) echo "FAIL: unknown simulator $simulator"; exit 1 ;;
esac

status=${status:-0}
summary=$(grep -E '^[A-Za-z]*:? ?[0-9]+ passed, [0-9]+ failed' "$log" | tail -1 || true)
echo "$name ($simulator): ${summary:-no summary line}"
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
    tail -20 "$log"; echo "FAIL: $name exit $status"; exit 1
fi
passed=$(echo "$summary" | sed -E 's/.*\b([0-9]+) passed.*/\1/')
failed=$(echo "$summary" | sed -E 's/.*passed, ([0-9]+) failed.*/\1/')
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
    tail -20 "$log"; echo "FAIL: $name"; exit 1
fi

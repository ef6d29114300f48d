#!/usr/bin/env bash
# lane_decode testbench: model vectors, then Verilator (or Icarus with "icarus")
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
simulator=${1:-verilator}
shift || true
out="$root/build/rtl-decode"
mkdir -p "$out"

python3 "$root/tb/lane_dec/check_range_table.py" "$root/rtl/gen/range_lps.mem"
PYTHONPATH="$root/model" python3 "$root/tb/lane_dec/gen_vectors.py" "$out/vectors.txt" "$@"

extra=()
case " $* " in
    *" --efficiency "*) extra=("+define+NO_STALLS") ;;
esac

case "$simulator" in
    icarus) define=-D ;;
    *) define=+define+ ;;
esac
"$root/scripts/run_tb.sh" "$simulator" lane_dec tb_lane_decode \
    "$root/tb/lane_dec/tb_lane_decode.v" \
    "$root"/rtl/lane/dec_*.v "$root/rtl/lane/mv_predict.v" "$root/rtl/lane/intra_mode_predict.v" \
    -- "${define}VECTORS=\"$out/vectors.txt\"" "${define}DEC_TABLE_DIR=\"$root/rtl/gen/\"" \
    "${extra[@]}"

#!/usr/bin/env bash
# Header unit testbench over the model's cases; prints one summary and fails on any failure.
# usage: tb/header/run.sh [verilator|icarus] [CASE...]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
simulator=${1:-verilator}
shift || true
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
    cases=(size_change crc_error stall stall_intra late_previous lost_datagram oversize
           out_of_order interleaved rejoin_reference intra_row_fail tile_move two_mosaics
           qp_seam grid4x4 single1080 gap_change narrow_tiles two_errors lost_last_row late_intra
           live_stall reset:stall reset_traffic:stall reset:skewed
           restart:stall cut:stall cut_start:stall cut_early:stall row_limit
           job_queue:1 job_queue:2 job_queue:3 job_queue:4)
fi

out="$root/build/rtl-header/tb"
mkdir -p "$out"
sources=("$root/tb/header/tb_header_unit.v" "$root"/rtl/header/header_*.v)
limit_sources=("$root/tb/header/tb_row_limit.v" "$root"/rtl/header/header_*.v)
jobs_sources=("$root/tb/header/tb_header_jobs.v" "$root/rtl/header/header_jobs.v")

case "$simulator" in
    verilator)
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_header_unit \
            -Mdir "$out/obj" -o sim "${sources[@]}" >"$out/build.log" 2>&1 \
            || { tail -30 "$out/build.log"; echo "FAIL: testbench did not build"; exit 1; }
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_row_limit \
            -Mdir "$out/obj_limit" -o sim "${limit_sources[@]}" >"$out/build_limit.log" 2>&1 \
            || { tail -30 "$out/build_limit.log"; echo "FAIL: row limit testbench did not build"; exit 1; }
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_header_jobs \
            -Mdir "$out/obj_jobs" -o sim "${jobs_sources[@]}" >"$out/build_jobs.log" 2>&1 \
            || { tail -30 "$out/build_jobs.log"; echo "FAIL: job queue testbench did not build"; exit 1; }
        run=("$out/obj/sim")
        run_limit=("$out/obj_limit/sim")
        run_jobs=("$out/obj_jobs/sim")
        ;;
    icarus)
        iverilog -g2012 -s tb_header_unit -o "$out/sim.vvp" "${sources[@]}" >"$out/build.log" 2>&1 \
            || { tail -30 "$out/build.log"; echo "FAIL: testbench did not build"; exit 1; }
        iverilog -g2012 -s tb_row_limit -o "$out/limit.vvp" "${limit_sources[@]}" >"$out/build_limit.log" 2>&1 \
            || { tail -30 "$out/build_limit.log"; echo "FAIL: row limit testbench did not build"; exit 1; }
        iverilog -g2012 -s tb_header_jobs -o "$out/jobs.vvp" "${jobs_sources[@]}" >"$out/build_jobs.log" 2>&1 \
            || { tail -30 "$out/build_jobs.log"; echo "FAIL: job queue testbench did not build"; exit 1; }
        run=(vvp -n "$out/sim.vvp")
        run_limit=(vvp -n "$out/limit.vvp")
        run_jobs=(vvp -n "$out/jobs.vvp")
        ;;
    *) echo "FAIL: unknown simulator $simulator"; exit 1 ;;
esac

python3 "$root/tb/header/extra_cases.py" "$out/extra" >"$out/extra.log" 2>&1 \
    || { tail -5 "$out/extra.log"; echo "FAIL: extra cases"; exit 1; }

total_passed=0
total_failed=0
for entry in "${cases[@]}"; do
    if [ "$entry" = row_limit ]; then
        # R(h) of every source height against the model's row_limit_bits
        status=0
        dir="$out/row_limit"
        status=0
        python3 "$root/tb/header/make_row_limit.py" "$dir.txt" >"$dir.log" 2>&1 \
            && timeout 600 "${run_limit[@]}" +limits="$dir.txt" >>"$dir.log" 2>&1 \
            || status=$?
    elif [ "${entry%%:*}" = job_queue ]; then
        # row job queue against its reference queue, one seed
        dir="$out/job_queue.${entry#*:}"
        status=0
        timeout 600 "${run_jobs[@]}" +seed="${entry#*:}" >"$dir.log" 2>&1 || status=$?
    else
        name=${entry#*:}
        kind=${entry%%:*}
        [ "$entry" != "$name" ] || kind=plain
        dir="$out/cases/$entry"
        mkdir -p "$out/cases"
        source_dir="$root/tests/cases/$name"
        [ -d "$source_dir" ] || source_dir="$out/extra/$name"
        [ -d "$source_dir" ] || { echo "FAIL: no case $name"; total_failed=$((total_failed + 1)); continue; }
        python3 "$root/tb/header/make_stimulus.py" "$source_dir" "$dir" >"$dir.gen.log" 2>&1 \
            || { tail -5 "$dir.gen.log"; echo "FAIL: $entry stimulus"; total_failed=$((total_failed + 1)); continue; }
        extra=()
        case "$kind" in
            plain) ;;
            reset)
                # a clk_lane reset in the middle of the case's third picture, after its traffic
                period=$(python3 -c "import json;print(json.load(open('$source_dir/case.json'))['picture_period_cycles'])")
                extra=(+reset_at=$((period * 2 + period / 2)))
                ;;
            reset_traffic|restart)
                # a clk_lane reset, or a ring restart as after a clk_sys reset, right after
                # the middle descriptor of picture 2, so that descriptors of the picture in
                # flight still arrive after it
                reset_at=$(python3 - "$dir/stimulus.txt" <<'PYTHON'
import sys
cycles = [int(line.split()[1]) for line in open(sys.argv[1])
          if line.startswith("D ") and (int(line.split()[2], 16) >> 11) & 0xFFFF == 2]
if not cycles:
    sys.exit("no descriptor of picture 2")
print(cycles[len(cycles) // 2] + 1)
PYTHON
                ) || { echo "FAIL: $entry has no reset point"; total_failed=$((total_failed + 1)); continue; }
                if [ "$kind" = restart ]; then
                    extra=(+restart_at=$reset_at)
                else
                    extra=(+reset_at=$reset_at)
                fi
                ;;
            cut|cut_start|cut_early)
                # a header NAL unit of picture 2 cut as by a clk_sys reset: in its parse,
                # as the parse starts, or before it
                case "$kind" in
                    cut) extra=(+cut=12) ;;
                    cut_start) extra=(+cut=3) ;;
                    *) extra=(+cut=1) ;;
                esac
                ;;
            *) echo "FAIL: unknown run $entry"; total_failed=$((total_failed + 1)); continue ;;
        esac
        status=0
        timeout 1800 "${run[@]}" +case="$dir" "${extra[@]}" >"$dir.log" 2>&1 || status=$?
    fi
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$dir.log" | tail -1 || true)
    echo "$entry: ${summary:-no summary line}"
    if [ -z "$summary" ]; then
        tail -5 "$dir.log"
        total_failed=$((total_failed + 1))
        continue
    fi
    passed=$(echo "$summary" | sed -E 's/^([0-9]+) passed.*/\1/')
    failed=$(echo "$summary" | sed -E 's/.*passed, ([0-9]+) failed.*/\1/')
    if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
        failed=1
    fi
    total_passed=$((total_passed + passed))
    total_failed=$((total_failed + failed))
done

echo "header unit: $total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]

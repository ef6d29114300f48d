#!/usr/bin/env bash
# Lane testbenches: engine, encode half against the model, six chained lanes.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/lane-vectors
gen=$root/rtl/gen/
tb=scripts/run_tb.sh
lane=rtl/lane
export PYTHONPATH=$root/model

python3 tb/lane/engine_vectors.py --out $out/engine --slices 30 --seed 7 --long-run 70000
python3 tb/lane/encode_vectors.py --out $out/encode --seed 2 --pictures 6 --width 20 --height 5
python3 tb/lane/encode_vectors.py --out $out/encode_sources --seed 1 --pictures 5 --width 20 --height 6 --sources
python3 tb/lane/lane_vectors.py --out $out/lanes
python3 tb/lane/lane_vectors.py --out $out/lanes_clean --no-faults
python3 tb/lane/lane_vectors.py --out $out/lanes_narrow --narrow-second
python3 tb/lane/lane_vectors.py --out $out/lanes_many --many-segments
python3 tb/lane/lane_vectors.py --out $out/lanes_cut --cut
python3 tb/lane/lane_vectors.py --out $out/lanes_bins --bins

$tb verilator lane_engine tb_enc_engine tb/lane/tb_enc_engine.v $lane/enc_engine.v \
    -- -GVECTOR_DIR="\"$root/$out/engine/\"" -GMEM_DIR="\"$gen\""

encode_rtl="$lane/lane_encode.v $lane/enc_engine.v $lane/enc_mv_predict.v"
$tb verilator lane_encode tb_lane_encode tb/lane/tb_lane_encode.v $encode_rtl \
    -- -GVECTOR_DIR="\"$root/$out/encode/\"" -GMEM_DIR="\"$gen\""
$tb verilator lane_encode_sources tb_lane_encode tb/lane/tb_lane_encode.v $encode_rtl \
    -- -GVECTOR_DIR="\"$root/$out/encode_sources/\"" -GMEM_DIR="\"$gen\""
$tb icarus lane_encode_icarus tb_lane_encode tb/lane/tb_lane_encode.v $encode_rtl \
    -- -Ptb_lane_encode.VECTOR_DIR="\"$root/$out/encode/\"" -Ptb_lane_encode.MEM_DIR="\"$gen\""

$tb verilator lanes tb_lane tb/lane/tb_lane.v tb/lane/lane_decode_stub.v $lane/lane.v $encode_rtl \
    $lane/row_store.v $lane/lane_syntax_buffer.v $lane/lane_fragment.v \
    -- -GVECTOR_DIR="\"$root/$out/lanes/\"" -GMEM_DIR="\"$gen\"" -DDECODE_DIR="\"$root/$out/lanes/\""
$tb verilator lanes_reset tb_lane tb/lane/tb_lane.v tb/lane/lane_decode_stub.v $lane/lane.v $encode_rtl \
    $lane/row_store.v $lane/lane_syntax_buffer.v $lane/lane_fragment.v \
    -- -GVECTOR_DIR="\"$root/$out/lanes/\"" -GMEM_DIR="\"$gen\"" -DDECODE_DIR="\"$root/$out/lanes/\"" \
    -GRESET_AFTER=9

# 33 segments a row, more than a 4-bit count can hold, with a failure in the 20th
$tb verilator lanes_many tb_lane tb/lane/tb_lane.v tb/lane/lane_decode_stub.v $lane/lane.v $encode_rtl \
    $lane/row_store.v $lane/lane_syntax_buffer.v $lane/lane_fragment.v \
    -- -GVECTOR_DIR="\"$root/$out/lanes_many/\"" -GMEM_DIR="\"$gen\"" -DDECODE_DIR="\"$root/$out/lanes_many/\""

# Job words that the queue hands over with job_cut after a clk_sys reset. Their
# source segments are filler from the first column, read nothing and are
# reported, and two of them end closer together than the 12 cycles between
# reports.
$tb verilator lanes_cut tb_lane tb/lane/tb_lane.v tb/lane/lane_decode_stub.v $lane/lane.v $encode_rtl \
    $lane/row_store.v $lane/lane_syntax_buffer.v $lane/lane_fragment.v \
    -- -GVECTOR_DIR="\"$root/$out/lanes_cut/\"" -GMEM_DIR="\"$gen\"" -DDECODE_DIR="\"$root/$out/lanes_cut/\""

# A banner below a wide mosaic whose last row starts its right half 20,000
# cycles late. Without the finish rule the rows after the banner overwrite
# top entries of that half before it reads them, and with it the banner rows
# sit out most of the delay.
$tb verilator lanes_narrow tb_lane tb/lane/tb_lane.v tb/lane/lane_decode_stub.v $lane/lane.v $encode_rtl \
    $lane/row_store.v $lane/lane_syntax_buffer.v $lane/lane_fragment.v \
    -- -GVECTOR_DIR="\"$root/$out/lanes_narrow/\"" -GMEM_DIR="\"$gen\"" -DDECODE_DIR="\"$root/$out/lanes_narrow/\"" \
    -GFINISH_WAIT=20000

# the same lanes with the decode half itself, on the vectors without faults
$tb verilator lanes_decode tb_lane tb/lane/tb_lane.v $lane/dec_*.v $lane/mv_predict.v $lane/intra_mode_predict.v \
    $lane/lane.v $encode_rtl $lane/row_store.v $lane/lane_syntax_buffer.v $lane/lane_fragment.v \
    -- -GVECTOR_DIR="\"$root/$out/lanes_clean/\"" -GMEM_DIR="\"$gen\"" -DDEC_TABLE_DIR="\"$gen\""

# Slice bin limits chosen around the bins before an end_of_slice_flag, with
# the decode half itself. A slice one bin over at a middle flag keeps the
# columns before it and is reported. A limit equal to the bins before a flag
# passes it, and the final flag is never checked. Source 2 codes more than
# 65,536 bins a row and two chosen limits lie above 65,535, so bits 17:16
# decide whether and where those slices fail.
$tb verilator lanes_bins tb_lane tb/lane/tb_lane.v $lane/dec_*.v $lane/mv_predict.v $lane/intra_mode_predict.v \
    $lane/lane.v $encode_rtl $lane/row_store.v $lane/lane_syntax_buffer.v $lane/lane_fragment.v \
    -- -GVECTOR_DIR="\"$root/$out/lanes_bins/\"" -GMEM_DIR="\"$gen\"" -DDEC_TABLE_DIR="\"$gen\""

# Every read port aborts while a lane waits for words, as in a clk_sys reset.
# A lane that ignores the abort waits for the dropped words and the run times
# out.
$tb verilator lanes_abort tb_lane tb/lane/tb_lane.v tb/lane/lane_decode_stub.v $lane/lane.v $encode_rtl \
    $lane/row_store.v $lane/lane_syntax_buffer.v $lane/lane_fragment.v \
    -- -GVECTOR_DIR="\"$root/$out/lanes/\"" -GMEM_DIR="\"$gen\"" -DDECODE_DIR="\"$root/$out/lanes/\"" \
    -GABORT_AFTER=9
$tb verilator lanes_decode_abort tb_lane tb/lane/tb_lane.v $lane/dec_*.v $lane/mv_predict.v $lane/intra_mode_predict.v \
    $lane/lane.v $encode_rtl $lane/row_store.v $lane/lane_syntax_buffer.v $lane/lane_fragment.v \
    -- -GVECTOR_DIR="\"$root/$out/lanes_clean/\"" -GMEM_DIR="\"$gen\"" -DDEC_TABLE_DIR="\"$gen\"" \
    -GABORT_AFTER=9

# Gateway synthesis, run from the repository root
read_verilog -Irtl/gen -Irtl/lane rtl/cdc/*.v rtl/eth/*.v rtl/sdram/*.v rtl/header/*.v rtl/lane/*.v rtl/host/*.v rtl/top/*.v
synth_ecp5 -top gateway_top -nodsp -json build/synth/gateway_top.json
tee -q -o build/synth/stat.json stat -json

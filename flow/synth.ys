# Gateway synthesis, run from the repository root
read_verilog -Irtl/gen -Irtl/lane rtl/cdc/*.v rtl/eth/*.v rtl/sdram/*.v rtl/header/*.v rtl/lane/*.v rtl/host/*.v rtl/top/*.v
hierarchy -top gateway_top

# The six lanes are one module, synthesized once and flattened afterwards.
# Flattening them first would have yosys optimize six copies of the same
# logic, which takes six times as long for the same result.
setattr -mod -set keep_hierarchy 1 lane
synth_ecp5 -top gateway_top -nodsp
setattr -mod -unset keep_hierarchy lane
flatten
opt_clean
write_json build/synth/gateway_top.json
tee -q -o build/synth/stat.json stat -json

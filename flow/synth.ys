# Gateway synthesis, run from the repository root
read_verilog -Irtl/gen -Irtl/lane rtl/cdc/*.v rtl/eth/*.v rtl/sdram/*.v rtl/header/*.v rtl/lane/*.v rtl/host/*.v rtl/top/*.v
hierarchy -top gateway_top

# The six lanes are one module, synthesized once and flattened afterwards.
# Flattening them first would have yosys optimize six copies of the same
# logic, which takes six times as long for the same result.
setattr -mod -set keep_hierarchy 1 lane
setattr -mod -set keep_hierarchy 1 *sdram_core*
synth_ecp5 -top gateway_top -nodsp -run begin:map_gates

# Adders of up to 8 result bits go to LUTs, because a short carry chain
# costs about six more cells in packing than its logic. The SDRAM core keeps
# its carry chains, since it loses its clk_sys margin without them.
techmap -map +/techmap.v t:$alu r:Y_WIDTH<9 %i *sdram_core*/* %d
synth_ecp5 -top gateway_top -nodsp -run map_gates:

# Kept boundaries only steer the optimization, so the netlist that leaves
# synthesis is flat and holds device primitives alone.
setattr -mod -unset keep_hierarchy *
flatten
opt_clean
write_json build/synth/gateway_top.json
tee -q -o build/synth/stat.json stat -json

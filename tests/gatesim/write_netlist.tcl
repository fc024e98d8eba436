# ----------------------------------------------------------------------------
# write_netlist.tcl
# Verilog netlist of a layout database
# ----------------------------------------------------------------------------

set lef_dir $::env(PLATFORM_DIR)/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_256x34 fakeram7_128x64} {
  read_lef $lef_dir/$sram.lef
}

read_db $::env(GATE_DB)
write_verilog $::env(GATE_NETLIST)

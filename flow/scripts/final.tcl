# ----------------------------------------------------------------------------
# final.tcl
# Fill and the views of the base block
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl
source flow/scripts/vt_mix.tcl
source flow/scripts/parasitics.tcl

set ::clock_tree_built 1
open_stage $results_dir/5_3_eco.odb constraints/flow.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
read_extracted $results_dir/5_3_eco.odb $results_dir/5_3_eco.spef {slow fast}
report_worst_slack -max
report_worst_slack -min
vt_report [vt_mix $block]

# ==== Fill ====

# Each flavour's rows of implant need fill of the same flavour.
set fill_cells {}
foreach vt $vt_tags {
  lappend fill_cells {*}[lmap size {10 6 4 2 1} {format DECAPx%d_ASAP7_75t_$vt $size}] \
    FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ==== Views ====

write_db      $results_dir/6_final.odb
write_def     $results_dir/6_final.def
write_verilog $results_dir/6_final.v

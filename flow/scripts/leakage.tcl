# ----------------------------------------------------------------------------
# leakage.tcl
# Leakage power at the typical corner
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl

# TT, 0.70 V, 25 C. The SRAMs' own leakage is in their single typical view.
define_corners typical
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach file [liberty_files TT] {
  read_liberty -corner typical $file
}

read_db $::env(LEAKAGE_DB)
set power [sta::design_power [sta::cmd_scene]]
set leakage_mw [expr {[lindex $power 2] * 1e3}]
puts [format "Leakage at TT %.4f mW" $leakage_mw]
write_record $::env(LEAKAGE_RECORD) [dict create database $::env(LEAKAGE_DB) leakage_tt_mw $leakage_mw]

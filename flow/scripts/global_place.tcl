# ----------------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl

open_stage $results_dir/2_3_scan.odb constraints/flow.sdc

# ==== Global placement ====

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# ==== Timing after placement ====

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $results_dir/3_1_global_place.odb

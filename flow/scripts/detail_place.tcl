# ----------------------------------------------------------------------------
# detail_place.tcl
# Legalization and detailed placement
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl

open_stage $results_dir/3_3_repair.odb constraints/flow.sdc

# improve_placement is left out, because it shortens wires with no regard to
# timing and cost 14 ps of setup slack on this block.
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $results_dir/3_4_detail_place.odb

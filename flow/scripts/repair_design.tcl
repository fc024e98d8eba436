# ----------------------------------------------------------------------------
# repair_design.tcl
# Port buffers, slew, capacitance and fanout repair
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl

open_stage $results_dir/3_2_scan_stitch.odb constraints/flow.sdc

estimate_parasitics -placement

# ==== Ports ====

# Every switching port gets its own buffer. The clock port is left to the
# tree builder.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_vt

# ==== Electrical repair ====

repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_$primary_vt/H
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_$primary_vt/L

# ==== Timing after repair ====

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $results_dir/3_3_repair.odb

# ----------------------------------------------------------------------------
# global_route.tcl
# Global route and repair against routed estimates
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl
source flow/scripts/clock_tree.tcl

set ::clock_tree_built 1
open_stage $results_dir/4_1_cts.odb constraints/flow.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ==== Global route ====

# The platform's 25% adjustment on every layer left the trial route at 17%
# usage with no overflow.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $reports_dir/congestion_grt.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ==== Repair ====

# Electrical and timing repair against the routed estimates, with the global
# route kept up to date incrementally. Hold is repaired to 16 ps: in the
# route of 2026-12-21 (runs/05), a 10 ps margin here came out at -0.9 ps
# after detailed routing, 6.5 ps of it lost to legalization and the
# incremental route and 4.5 ps to the routed wires.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin 16 -max_buffer_percent 10 -max_utilization 75
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/congestion_grt_repair.rpt

estimate_parasitics -global_routing
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency_summary "at global route"

write_guides $results_dir/route.guide
write_db $results_dir/5_1_grt.odb

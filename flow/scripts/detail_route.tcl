# ----------------------------------------------------------------------------
# detail_route.tcl
# Detailed route of the signal and clock nets
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl

open_stage $results_dir/5_1_grt.odb ""

if {![grt::have_routes]} {
  error "the database holds no global route"
}

# ==== Detailed route ====

detailed_route \
  -droute_end_iter      64 \
  -or_seed              42 \
  -output_drc           $reports_dir/5_2_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

if {![design_is_routed]} {
  error "nets are left unrouted"
}

write_db $results_dir/5_2_route.odb

# ----------------------------------------------------------------------------
# report.tcl
# Timing, area, Vt mix and a picture of the placed block
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl
source flow/scripts/vt_mix.tcl

# Timing is judged with the functional constraints, scan_en held low.
open_stage $results_dir/3_4_detail_place.odb constraints/func.sdc

set block   [ord::get_db_block]
estimate_parasitics -placement

# ==== Worst paths at SS ====

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports_dir/worst_paths_ss_func.txt

set summary [open $reports_dir/timing_summary.txt w]
puts $summary [format "%-10s %10s %10s %10s" corner wns_ps tns_ps hold_ps]
foreach corner {slow fast} {
  puts $summary [format "%-10s %10.1f %10.1f %10.1f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
puts $summary ""
puts $summary [format "%8s  %-60s %s" slack_ps startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -slack_max 1e6] {
  set start [[[$path_end path] start_path] pin]
  puts $summary [format "%8.1f  %-60s %s" [sta::time_sta_ui [$path_end slack]] \
    [get_full_name $start] [get_full_name [$path_end pin]]]
}
close $summary
puts [exec cat $reports_dir/timing_summary.txt]

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/electrical.txt

# ==== Congestion ====

# A trial global route, not saved, with the platform's 25% layer adjustment.
# Its usage and overflow table goes to the log, and the report file is only
# written where some gcell overflows.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -verbose -congestion_report_file $reports_dir/congestion.rpt

# ==== Area and utilization ====

set counts [dict create logic 0 buffers 0 ties 0 flops 0 taps 0 all 0]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  dict incr counts all
  set name [$master getName]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  } elseif {[regexp {^TIE} $name]} {
    dict incr counts ties
  } else {
    dict incr counts logic
    if {[string match SDFH* $name]} {
      dict incr counts flops
    }
  }
}
set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [expr {[dbu_to_um [$core dx]] * [dbu_to_um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
report_design_area

# ==== Vt mix ====

set mix [vt_mix $block]
set vt_passed [vt_report $mix]

# ==== Record ====

set record [dict create \
  core_um                [format "%.3f x %.3f" [dbu_to_um [$core dx]] [dbu_to_um [$core dy]]] \
  die_um                 [format "%.3f x %.3f" [dbu_to_um [$die dx]] [dbu_to_um [$die dy]]] \
  cells_all              [dict get $counts all] \
  cells_logic            [dict get $counts logic] \
  cells_buffers          [dict get $counts buffers] \
  cells_ties             [dict get $counts ties] \
  cells_taps             [dict get $counts taps] \
  scan_flops             [dict get $counts flops] \
  cell_area_um2          $cell_area \
  tap_area_um2           $tap_area \
  macro_area_um2         $macro_area \
  core_area_um2          $core_area \
  utilization_pct        $utilization \
  setup_wns_ss_ps        [sta::worst_slack -corner slow -max] \
  setup_tns_ss_ps        [sta::total_negative_slack -corner slow -max] \
  hold_wns_ff_ps         [sta::worst_slack -corner fast -min] \
  hold_wns_ss_ps         [sta::worst_slack -corner slow -min] \
  vt_rvt_pct             [vt_share $mix R] \
  vt_lvt_pct             [vt_share $mix L] \
  vt_slvt_pct            [vt_share $mix SL] \
  vt_mix_ok              $vt_passed]
write_record $reports_dir/placed.json $record
puts [exec cat $reports_dir/placed.json]

# ==== Layout pictures ====

save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports_dir/placed.png
save_image -width 2400 -display_option {Nets/Power true} -display_option {Nets/Ground true} \
  $reports_dir/placed_grid.png

# ==== Spare cells ====

# Nothing is written after this point, so every standard cell other than the
# spares is removed in memory, which leaves the clusters alone in the picture.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $reports_dir/placed_spares.png

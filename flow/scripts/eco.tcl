# ----------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed block from extracted parasitics
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl
source flow/scripts/clock_tree.tcl
source flow/scripts/parasitics.tcl

set ::clock_tree_built 1
open_stage $results_dir/5_2_route.odb constraints/flow.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ==== Extraction ====

read_extracted $results_dir/5_2_route.odb $results_dir/5_2_route.spef {slow fast}
report_worst_slack -max
report_worst_slack -min
report_tns

# ==== Pass-through ====

# With ECO_REPAIR at 0 the routed block passes unchanged, with its timing
# reported. The default is 1: a repair, if one is needed, costs a second full
# detailed route.
if {!$::env(ECO_REPAIR)} {
  puts "ECO repair is off, the routed block passes unchanged"
  write_db $results_dir/5_3_eco.odb
  exit
}

# ==== Repair ====

set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 2000 -skip_pin_swap -skip_gate_cloning

# Hold repair leaves some endpoints in each pass (RSZ-0064), so it is run
# again while that brings the worst hold slack up.
# Repair starts only below 1 ps of hold slack, since the extraction here read
# within 0.1 ps of sign-off's on the same block (-0.9 ps in runs/05, -1.0 ps
# in runs/06), and aims at 10 ps.
set hold_before [sta::worst_slack -min]
for {set pass 0} {$pass < 4 && [sta::worst_slack -min] < 1.0} {incr pass} {
  repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -max_utilization 80
  set hold_after [sta::worst_slack -min]
  puts [format "Hold pass %d: %.1f ps to %.1f ps" $pass $hold_before $hold_after]
  if {$hold_after <= $hold_before} {
    break
  }
  set hold_before $hold_after
}

# Cells that exist before the ECO are locked while the new ones are
# legalized, so that only hold buffers and resized cells move.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_insts $name] || [dict get $old_insts $name] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO adds or changes $changed cells"

# ==== Reroute ====

# On this router version an incremental global route after detailed routing
# over-counts the gcells under routed wires, and the detailed router then
# routes every guided net again with the old wires still in place. Every
# signal wire is therefore removed and the block routed again from a fresh
# global route.
if {$changed > 0} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports_dir/congestion_eco.rpt
  detailed_route \
    -droute_end_iter      64 \
    -or_seed              42 \
    -output_drc           $reports_dir/5_3_eco_drc.rpt \
    -verbose 1
  if {![design_is_routed]} {
    error "nets are left unrouted after the ECO"
  }
}

# ==== Timing after the ECO ====

write_db $results_dir/5_3_eco.odb
read_extracted $results_dir/5_3_eco.odb $results_dir/5_3_eco.spef {slow fast}
report_worst_slack -max
report_worst_slack -min
report_tns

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
# reported. On this router version, detailed routing after an ECO routes every
# net again while the old wires stay, and the hold buffers of run 05 would
# need a full second detailed route.
if {!$::env(ECO_REPAIR)} {
  puts "ECO repair is off, the routed block passes unchanged"
  write_db $results_dir/5_3_eco.odb
  exit
}

# ==== Net signatures ====

# A net is rerouted when its set of pins changes, or when a cell on it has
# moved or changed size.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] $x $y]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}

# ==== Repair ====

# Cells that exist before the ECO are locked while the new ones are
# legalized, so that only hold buffers and resized cells move. The global
# route follows every edit from here on. It is allowed to end congested,
# because the router's resource count after detailed routing overstates the
# use of gcells that hold routed wires, and the detailed router clears the
# few places where it is real.
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 2000 -skip_pin_swap -skip_gate_cloning

# Hold repair leaves some endpoints in each pass (RSZ-0064), so it is run
# again while that brings the worst hold slack up.
set hold_before [sta::worst_slack -min]
for {set pass 0} {$pass < 4 && [sta::worst_slack -min] < 0} {incr pass} {
  repair_timing -hold -hold_margin 6 -max_buffer_percent 10 -max_utilization 80
  set hold_after [sta::worst_slack -min]
  puts [format "Hold pass %d: %.1f ps to %.1f ps" $pass $hold_before $hold_after]
  if {$hold_after <= $hold_before} {
    break
  }
  set hold_before $hold_after
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ==== Reroute ====

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "ECO touches $touched nets"

global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/congestion_eco.rpt
if {$touched > 0} {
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

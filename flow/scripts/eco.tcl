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

set record [dict create \
  setup_routed_ps [format %.2f [sta::worst_slack -max]] \
  hold_routed_ps  [format %.2f [sta::worst_slack -min]]]

# ==== Pass-through ====

# With ECO_REPAIR at 0 the routed block passes unchanged, with its timing
# reported.
if {!$::env(ECO_REPAIR)} {
  puts "ECO repair is off, the routed block passes unchanged"
  write_db $results_dir/5_3_eco.odb
  exit
}

# ==== Starting state ====

proc pin_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                       {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [pin_signature $net]
  }
}

set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ==== Repair ====

# Hold is repaired when the routed block is under the floor, to a margin
# that covers what the new wires take back after the route.
set hold_floor  [expr {[info exists ::env(ECO_HOLD_FLOOR)]  ? $::env(ECO_HOLD_FLOOR)  : 6}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 14}]

# The adjustment is the global route stage's, so that the capacities match
# the guides of the untouched nets, and the incremental route is started
# before the first edit so that the router sees every change.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 2000 -skip_pin_swap -skip_gate_cloning

# Hold repair leaves some endpoints in each pass (RSZ-0064), so it is run
# again while that brings the worst hold slack up.
if {[sta::worst_slack -min] < $hold_floor} {
  set hold_before [sta::worst_slack -min]
  for {set pass 0} {$pass < 4 && $hold_before < $hold_margin - 0.5} {incr pass} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -max_utilization 80
    set hold_after [sta::worst_slack -min]
    puts [format "Hold pass %d: %.2f ps to %.2f ps" $pass $hold_before $hold_after]
    if {$hold_after <= $hold_before} {
      break
    }
    set hold_before $hold_after
  }
}
report_worst_slack -max
report_worst_slack -min
dict set record setup_repaired_ps [format %.2f [sta::worst_slack -max]]
dict set record hold_repaired_ps  [format %.2f [sta::worst_slack -min]]

# ==== Legalization ====

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_insts $name]
      && [lindex [dict get $old_insts $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added   0
set resized 0
set moved   0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_insts $name]} {
    incr added
    continue
  }
  lassign [dict get $old_insts $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set removed [expr {[dict size $old_insts] + $added - [llength [$block getInsts]]}]
puts "ECO cells: $added added, $removed removed, $resized resized, $moved moved"
dict set record cells_added   $added
dict set record cells_removed $removed
dict set record cells_resized $resized
dict set record cells_moved   $moved

# ==== Incremental route ====

set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [pin_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
puts "ECO nets with changed or moved pins: [llength $touched]"

set route_start [clock seconds]
global_route -end_incremental -congestion_report_file $reports_dir/congestion_eco.rpt

proc route_violations {report} {
  if {![file exists $report]} {
    return -1
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Each detailed route runs in a child session (eco_route.tcl) on the
# legalized database that this session writes, so that every attempt starts
# the router afresh. The child's status: routed, stopped on pins without
# access points (DRT-1231), or failed.
set legal_odb  $results_dir/5_3_eco_legal.odb
set routed_odb $results_dir/5_3_eco.odb
set drc_report $reports_dir/5_3_eco_drc.rpt
set pins_file  $reports_dir/5_3_eco_stopped_pins.txt

proc route_child {mode attempt} {
  global legal_odb routed_odb drc_report pins_file build_dir
  write_db $legal_odb
  file delete $routed_odb $pins_file
  set ::env(ECO_ROUTE_MODE) $mode
  set ::env(ECO_ROUTE_IN)   $legal_odb
  set ::env(ECO_ROUTE_OUT)  $routed_odb
  set ::env(ECO_ROUTE_DRC)  $drc_report
  set ::env(ECO_ROUTE_PINS) $pins_file
  set log $build_dir/logs/5_3_eco_route_$attempt.log
  set failed [catch {
    exec openroad -no_init -no_splash -threads [ord::thread_count] -exit \
      -log $log flow/scripts/eco_route.tcl >@ stdout 2>@ stderr
  } message]
  if {!$failed && [file exists $routed_odb]} {
    return routed
  }
  if {$failed && [lindex $::errorCode 0] eq "CHILDSTATUS"
      && [lindex $::errorCode 2] == 3 && [file exists $pins_file]} {
    return stopped
  }
  puts "ECO route attempt $attempt ($mode) failed: $message"
  return failed
}

# Resolves a pin named by the router (hierarchy and brackets escaped) to its
# instance.
proc pin_instance {block pin} {
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  foreach name [list $inst_name [string map {\\ {}} $inst_name]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

# A pin that the router left without an access point has the wires of every
# net on its cell removed, and the route runs again, at most three times.
set route_mode incremental
set rerouted [llength $touched]
set attempts 0
set stopped_pins {}
set violations -1
while {[llength $touched] > 0} {
  incr attempts
  set status [route_child incremental $attempts]
  puts "Incremental route attempt $attempts: $status"
  if {$status eq "routed"} {
    set violations [route_violations $drc_report]
    if {$violations != 0} {
      puts "Incremental route attempt $attempts leaves $violations violations"
      set route_mode failed
    }
    break
  }
  if {$status ne "stopped" || $attempts >= 3} {
    set route_mode failed
    break
  }
  set channel [open $pins_file]
  set pins [split [string trim [read $channel]] \n]
  close $channel
  set cleared 0
  foreach pin $pins {
    lappend stopped_pins $pin
    set inst [pin_instance $block $pin]
    if {$inst eq "NULL"} {
      puts "Stopped pin $pin names no instance"
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
        incr rerouted
      }
    }
  }
  puts "Route stopped on [llength $pins] pins: wires removed from $cleared nets, routing again"
  if {$cleared == 0} {
    set route_mode failed
    break
  }
}
if {[llength $touched] == 0} {
  write_db $routed_odb
  set violations 0
}
puts "Incremental route: $route_mode, $violations violations, [expr {[clock seconds] - $route_start}] s"
dict set record incremental_route_s [expr {[clock seconds] - $route_start}]
dict set record incremental_attempts $attempts
dict set record incremental_violations $violations
dict set record stopped_pins [join $stopped_pins " "]

# ==== Full reroute ====

# Fallback when the incremental round leaves violations or stops: every
# signal wire is removed and the child session routes the block again from a
# fresh global route.
if {$route_mode eq "failed"} {
  set route_start [clock seconds]
  set rerouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  set status [route_child full full]
  set violations [expr {$status eq "routed" ? [route_violations $drc_report] : -1}]
  set route_mode full
  puts "Full reroute: $status, $violations violations, [expr {[clock seconds] - $route_start}] s"
  dict set record full_route_s [expr {[clock seconds] - $route_start}]
}

if {![file exists $routed_odb] || $violations != 0} {
  error "the ECO route leaves no routed database or $violations violations"
}
file delete $legal_odb
dict set record route_mode    $route_mode
dict set record nets_rerouted $rerouted

# ==== Timing after the ECO ====

# This session holds the repaired netlist and placement without the new
# wires; the routed database's extracted parasitics are read onto it.
read_extracted $routed_odb $results_dir/5_3_eco.spef {slow fast}
report_worst_slack -max
report_worst_slack -min
report_tns

dict set record setup_final_ps [format %.2f [sta::worst_slack -max]]
dict set record hold_final_ps  [format %.2f [sta::worst_slack -min]]
write_record $reports_dir/5_3_eco.json $record

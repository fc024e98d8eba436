# ----------------------------------------------------------------------------
# final.tcl
# Leakage recovery, fill and the final views
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl
source flow/scripts/vt_mix.tcl
source flow/scripts/parasitics.tcl

set ::clock_tree_built 1
open_stage $results_dir/5_3_eco.odb constraints/flow.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
read_extracted $results_dir/5_3_eco.odb $results_dir/5_3_eco.spef {slow fast}
report_worst_slack -max
report_worst_slack -min
vt_report [vt_mix $block]

# ==== Clock network ====

# Every cell between the clock port and a register or SRAM clock pin.
proc clock_network_cells {block} {
  set found [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    foreach name {CLK clk} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $found [$inst getName]] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set found [$inst getName] 1
    foreach name {A CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return $found
}

# ==== Leakage recovery ====

# SLVT and LVT cells off the clock tree are tried in RVT in batches, the cells
# with the most setup slack at SS first. After each batch, every cell of it
# whose own pins have fallen below the margin goes back to its flavour, until
# none has. The flavours share one footprint, so the routing stands.
proc worst_pin_slack {inst} {
  set worst 1e9
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || [$term isSpecial]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc recovery_candidates {block threshold} {
  global clock_cells
  sta::worst_slack_cmd max
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base]} {
      continue
    }
    if {[dict exists $clock_cells [$inst getName]]} {
      continue
    }
    if {[worst_pin_slack $inst] >= $threshold} {
      lappend found [list $inst $base $master]
    }
  }
  return $found
}

set clock_cells [clock_network_cells $block]
puts "[dict size $clock_cells] cells on the clock network keep their flavour"
set margin $::env(VT_RECOVER_SLACK)
set recovered 0
foreach threshold [list 200 150 100 70 50 35 $margin] {
  set batch [recovery_candidates $block $threshold]
  foreach entry $batch {
    lassign $entry inst base master
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${base}_ASAP7_75t_R] 0]
  }
  set kept [llength $batch]
  while {1} {
    sta::worst_slack_cmd max
    set failing {}
    foreach entry $batch {
      if {[worst_pin_slack [lindex $entry 0]] < $margin} {
        lappend failing $entry
      }
    }
    if {![llength $failing]} {
      break
    }
    foreach entry $failing {
      lassign $entry inst base master
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
      set batch [lsearch -all -inline -not -exact $batch $entry]
    }
    set kept [llength $batch]
  }
  incr recovered $kept
  puts [format "Threshold %3d ps: %d cells to RVT, worst setup slack %.1f ps" \
    $threshold $kept [sta::worst_slack -max]]
}
puts "Moved $recovered cells to RVT"

# ==== Slew ====

# The scan enable tree has setup slack to spare, so its buffers move to RVT,
# and a few SE pins then end near the slew limit at SS. The driver of every
# SE pin within 10% of its limit goes to SLVT, which keeps the footprint.
sta::worst_slack_cmd max
set faster {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/SE]
  if {[get_property $pin slew_max] > 288.0} {
    set driver [[[$inst findITerm SE] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set faster [[$driver getInst] getName] 1
    }
  }
}
foreach name [dict keys $faster] {
  set master [get_property [get_cells $name] ref_name]
  if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
  }
}
puts "Moved [dict size $faster] scan enable drivers to SLVT"
vt_report [vt_mix $block]
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1

# ==== Fill ====

# Each flavour's rows of implant need fill of the same flavour.
set fill_cells {}
foreach vt $vt_tags {
  lappend fill_cells {*}[lmap size {10 6 4 2 1} {format DECAPx%d_ASAP7_75t_$vt $size}] \
    FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ==== Views ====

write_db      $results_dir/6_final.odb
write_def     $results_dir/6_final.def
write_verilog $results_dir/6_final.v

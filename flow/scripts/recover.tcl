# ----------------------------------------------------------------------------
# recover.tcl
# Leakage recovery by threshold swap on the base block
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl
source flow/scripts/vt_mix.tcl
source flow/scripts/parasitics.tcl

set ::clock_tree_built 1
open_stage $results_dir/6_final.odb constraints/flow.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
read_extracted $results_dir/6_final.odb $results_dir/6_final.spef {slow fast}
report_worst_slack -max
report_worst_slack -min
vt_report [vt_mix $block]

# ==== Clock network ====

# Every cell between the clock port and a register or SRAM clock pin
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

# ==== Slack ====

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

proc swap {inst master_name} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master_name] 0]
}

# Swaps a batch of {inst from to} to their new flavour, then puts back every
# cell whose own pins fell below the margin, until none has. Returns the
# entries that stayed.
proc try_batch {batch margin} {
  foreach entry $batch {
    lassign $entry inst from to
    swap $inst $to
  }
  while {1} {
    sta::worst_slack_cmd max
    set failing {}
    foreach entry $batch {
      if {[worst_pin_slack [lindex $entry 0]] < $margin} {
        lappend failing $entry
      }
    }
    if {![llength $failing]} {
      return $batch
    }
    foreach entry $failing {
      lassign $entry inst from to
      swap $inst $from
      set batch [lsearch -all -inline -not -exact $batch $entry]
    }
  }
}

# ==== Recovery ====

# Cells off the clock network are tried one flavour up in batches, the cells
# with the most setup slack at SS first: LVT to RVT, and SLVT to RVT, or to
# LVT where RVT does not fit. A cell put back once is not tried again at a
# lower threshold, since the slack only shrinks as the batches go on. The
# flavours share one footprint, so no cell moves and the wiring stands.
set clock_cells [clock_network_cells $block]
puts "[dict size $clock_cells] cells on the clock network keep their flavour"

# Spare cells keep the flavour they were placed in. They have no timed path,
# so the slack test alone would move every LVT spare to RVT.
set spare_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
  }
}
puts "$spare_cells spare cells keep their flavour"
set margin $::env(VT_RECOVER_SLACK)
set original [dict create]
set settled [dict create]
set moved [dict create LVT_RVT 0 SLVT_RVT 0 SLVT_LVT 0]
foreach threshold [list 200 150 100 70 50 35 $margin] {
  sta::worst_slack_cmd max
  set to_rvt {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $clock_cells $name] || [dict exists $settled $name] || [string match spare_* $name]
        || [regexp {^(DECAP|FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
      continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> base flavour]} {
      continue
    }
    if {[worst_pin_slack $inst] >= $threshold} {
      dict set original $name [[$inst getMaster] getName]
      lappend to_rvt [list $inst ${base}_ASAP7_75t_$flavour ${base}_ASAP7_75t_R]
    }
  }
  set kept [try_batch $to_rvt $margin]
  set to_lvt {}
  foreach entry $to_rvt {
    lassign $entry inst from to
    dict set settled [$inst getName] 1
    if {[lsearch -exact $kept $entry] >= 0} {
      dict incr moved [expr {[string match *_SL $from] ? "SLVT_RVT" : "LVT_RVT"}]
    } elseif {[string match *_SL $from]} {
      lappend to_lvt [list $inst $from [string map {_SL _L} $from]]
    }
  }
  set kept_lvt [try_batch $to_lvt $margin]
  dict incr moved SLVT_LVT [llength $kept_lvt]
  puts [format "Threshold %3d ps: %d cells to RVT, %d SLVT cells to LVT, worst setup slack %.1f ps" \
    $threshold [llength $kept] [llength $kept_lvt] [sta::worst_slack -max]]
}
dict for {swap count} $moved {
  puts "Recovered $swap: $count cells"
}

# ==== Slew ====

# The scan enable tree has setup slack to spare, so its buffers go up in
# threshold, and a few SE pins then end near their slew limit at SS. The
# driver of every SE pin within 10% of its limit gets its base flavour back.
sta::worst_slack_cmd max
set restored 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[get_property [get_pins [$inst getName]/SE] slew_max] <= 288.0} {
    continue
  }
  set driver [[[$inst findITerm SE] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set name [[$driver getInst] getName]
  if {[dict exists $original $name] && [[[$driver getInst] getMaster] getName] ne [dict get $original $name]} {
    swap [$driver getInst] [dict get $original $name]
    incr restored
  }
}
puts "Restored $restored scan enable drivers to their base flavour"
vt_report [vt_mix $block]
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1

# ==== Views ====

write_db      $results_dir/7_recovered.odb
write_def     $results_dir/7_recovered.def
write_verilog $results_dir/7_recovered.v

# ----------------------------------------------------------------------------
# clock_tree.tcl
# SRAM clock pins on the register tree, and clock arrival figures
# ----------------------------------------------------------------------------

# ==== SRAM clock pins ====

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Takes the SRAM clock pins that share a net with registers off it, and
# returns {instance net} pairs. SRAMs behind a clock gate of their own stay,
# since the tree builder balances that gate's branch against the registers.
proc detach_sram_clocks {block} {
  set sources {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/clk is not connected"
    }
    if {![drives_registers $net]} {
      puts "Left [$inst getName]/clk on [$net getName]"
      continue
    }
    lappend sources [$inst getName] [$net getName]
    $iterm disconnect
    puts "Detached [$inst getName]/clk from [$net getName]"
  }
  return $sources
}

proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^BUF} $master]
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The nets below a source net that drive register clock pins directly, and
# the buffers that drive them, found through the tree's buffers.
proc tree_leaves {source_net} {
  set leaves {}
  set queue [list $source_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Connects each SRAM clock pin to the nearest leaf net of the tree that grew
# from its former net. The leaf's driver then times the SRAM with the
# registers it clocks.
proc attach_sram_clocks {block sources} {
  foreach {inst_name net_name} $sources {
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm clk]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "clock net $net_name of $inst_name is gone after the tree"
    }
    lassign [iterm_point $iterm] px py
    set best ""
    set best_distance 1e18
    foreach leaf [tree_leaves $net] {
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [iterm_point $driver] dx dy
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of the tree from $net_name for $inst_name"
    }
    $iterm connect $best
    puts [format "Attached %s/clk to %s, %.1f um from its driver" $inst_name [$best getName] \
      [dbu_to_um $best_distance]]
  }
}

# ==== Arrival figures ====

# Latest and earliest arrival of the clock's rising edge at every register
# clock pin and at every SRAM clock pin, in ps, over the corners loaded.
proc clock_arrivals {} {
  sta::worst_slack_cmd max
  set registers {}
  set srams {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {[regexp {^(SDF|DFF|ASYNC)} $master]} {
      lappend registers [list [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
  foreach pin [get_pins -hierarchical */clk] {
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {[string match fakeram* $master]} {
      lappend srams [list [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
  return [list $registers $srams]
}

proc arrival_stats {entries} {
  set late  [lmap entry $entries {lindex $entry 1}]
  set early [lmap entry $entries {lindex $entry 2}]
  set mean  [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * [llength $entries])}]
  return [dict create count [llength $entries] \
    latest [tcl::mathfunc::max {*}$late] earliest [tcl::mathfunc::min {*}$early] mean $mean \
    late_first [tcl::mathfunc::min {*}$late] late_mean [expr {[tcl::mathop::+ {*}$late] / double([llength $entries])}]]
}

proc report_clock_latency_summary {title} {
  lassign [clock_arrivals] registers srams
  set r [arrival_stats $registers]
  puts [format "Clock arrival %s: %d registers, %.1f to %.1f ps, mean %.1f ps" $title \
    [dict get $r count] [dict get $r earliest] [dict get $r latest] [dict get $r mean]]
  foreach entry $srams {
    lassign $entry name late early
    puts [format "  %-50s %.1f to %.1f ps" $name $early $late]
  }
}

# ==== Ungated branch ====

# The registers that no clock gate serves, and the delay buffers that the
# latency balancer put on their branch, nearest the registers first.
proc ungated_branch {block port} {
  set registers {}
  set chain {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set path {}
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set buffer [$driver getInst]
      if {![is_clock_buffer $buffer]} {
        break
      }
      lappend path $buffer
      set net [[$buffer findITerm A] getNet]
    }
    if {$driver eq "NULL" && [$net getName] eq $port} {
      lappend registers $inst
      if {![llength $chain]} {
        set chain [lsearch -all -inline -glob [lmap buffer $path {$buffer getName}] delaybuf_*]
      }
    }
  }
  return [list $registers $chain]
}

proc remove_clock_buffer {block name} {
  set buffer [$block findInst $name]
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads  {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# The latency balancer brings the ungated registers, which sit far apart on
# one short tree, in late. Its delay buffers are taken off that branch one
# at a time until the branch's latest register is within the target of the
# mean of all registers at the slow corner.
proc trim_ungated_branch {block port target_ps} {
  lassign [ungated_branch $block $port] registers chain
  set removed 0
  foreach name $chain {
    estimate_parasitics -placement
    lassign [clock_arrivals] all -
    set mean [dict get [arrival_stats $all] late_mean]
    set latest [tcl::mathfunc::max {*}[lmap inst $registers {
      get_property [get_pins [$inst getName]/CLK] arrival_max_rise}]]
    puts [format "Ungated branch: latest %.1f ps against a mean of %.1f ps" $latest $mean]
    if {$latest - $mean <= $target_ps} {
      break
    }
    remove_clock_buffer $block $name
    incr removed
  }
  puts "Took $removed delay buffers off the ungated branch of [llength $registers] registers"
}

# ==== Leaves of the ungated branch ====

# The tree builder gives the few ungated registers, which sit at the west and
# east port channels and at the reset synchronizer, two leaf nets that each
# span the die, and their clock pins then see over 100 ps of slew at typical
# (60 ps is the limit). The sinks of those leaf nets are grouped by place,
# and each group gets a leaf buffer of its own at its centre, driven from the
# nearest of the old leaf nets.
proc split_ungated_leaves {block port radius_um} {
  lassign [ungated_branch $block $port] registers -
  set leaf_nets {}
  foreach inst $registers {
    set net [[$inst findITerm CLK] getNet]
    if {[lsearch -exact $leaf_nets $net] < 0} {
      lappend leaf_nets $net
    }
  }
  # Sinks: the register and SRAM clock pins on those nets. The builder's
  # dummy loads stay where they are.
  set sinks {}
  foreach net $leaf_nets {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] eq "INPUT" && ([$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]])} {
        lappend sinks $iterm
      }
    }
  }
  # Greedy grouping: a register joins the first register group whose first
  # member lies within the radius (Manhattan), else it starts a group. An
  # SRAM clock pin (25 fF, some fifty register clock pins) has a group and a
  # strong buffer of its own: shared with a register in the run of
  # 2026-12-21 (runs/07), a BUFx4 left that register's clock pin at 65 ps at
  # TT.
  set radius [um_to_dbu $radius_um]
  set groups {}
  foreach iterm $sinks {
    lassign [iterm_point $iterm] x y
    set macro [[[$iterm getInst] getMaster] isBlock]
    set placed 0
    for {set i 0} {!$macro && $i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] gx gy members kind
      if {$kind eq "registers" && abs($x - $gx) + abs($y - $gy) <= $radius} {
        lappend members $iterm
        lset groups $i [list $gx $gy $members $kind]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm] [expr {$macro ? "macro" : "registers"}]]
    }
  }
  set db [ord::get_db]
  set index 0
  foreach group $groups {
    lassign $group - - members kind
    set sx 0
    set sy 0
    foreach iterm $members {
      lassign [iterm_point $iterm] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    # The nearest old leaf driver feeds the new buffer.
    set best ""
    set best_distance 1e18
    foreach net $leaf_nets {
      lassign [iterm_point [$net getFirstOutput]] dx dy
      set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$kind eq "macro"} {
      set master_name BUFx12f_ASAP7_75t_L
    } elseif {[llength $members] > 6} {
      set master_name BUFx8_ASAP7_75t_L
    } else {
      set master_name BUFx6f_ASAP7_75t_L
    }
    set master [$db findMaster $master_name]
    set name "clkleaf_${index}_$port"
    set buffer [odb::dbInst_create $block $master $name]
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {$cx - $width / 2}] $cy
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "clkleafnet_${index}_$port"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $output
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
    puts [format "Leaf buffer %s (%s) at %.1f %.1f um for %d sinks, fed from %s" $name $master_name \
      [dbu_to_um $cx] [dbu_to_um $cy] [llength $members] [$best getName]]
    incr index
  }
  # An old leaf net left without loads loses its driver.
  foreach net $leaf_nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$loads == 0} {
      set driver [[$net getFirstOutput] getInst]
      puts "Removed [$driver getName], which no longer drives a load"
      remove_clock_buffer $block [$driver getName]
    }
  }
}

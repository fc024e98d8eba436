# ----------------------------------------------------------------------------
# clock_tree.tcl
# SRAM clock pins on the register tree, and clock arrival figures
# ----------------------------------------------------------------------------

# ==== Buffers ahead of the tree ====

# Puts a clock buffer of the given master at a point, drives the given sinks
# from it and feeds it from their former net.
proc insert_clock_buffer {block master_name name x y sinks} {
  set master [[ord::get_db] findMaster $master_name]
  set input_net [[lindex $sinks 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  return $buffer
}

# Each SRAM clock pin (25 fF, about fifty register clock pins) gets a
# BUFx12f of its own at the pin. The tree builder then reaches it like a
# clock gate, through the buffered tree, and balances its branch against the
# registers. Left as sinks, the metadata SRAM went on a macro tree of its own
# and was clocked early, and a pair of curve SRAMs 57 um apart shared one
# buffer with up to 137 ps at their pins at SS (placement estimate).
proc buffer_sram_clocks {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/clk is not connected"
    }
    set net_name [[$iterm getNet] getName]
    lassign [iterm_point $iterm] x y
    set buffer [insert_clock_buffer $block BUFx12f_ASAP7_75t_L "clkmacro_${count}" $x $y [list $iterm]]
    puts "Clock buffer [$buffer getName] at [$inst getName]/clk on $net_name"
    incr count
  }
}

# A BUFx16f at the clock pin drives the tree. With the pin driving the
# root buffer at the centre of the core, the root's input saw 137 ps at SS.
proc buffer_clock_input {block port} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set sinks {}
  foreach iterm [[$block findNet $port] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[$pin_box yMax] + [um_to_dbu 2.16]}]
  set buffer [insert_clock_buffer $block BUFx16f_ASAP7_75t_L "clkinput_$port" $x $y $sinks]
  puts "Clock input buffer [$buffer getName] for [llength $sinks] sinks"
}

# Clock gates are taken to ICGx4 of their flavour, and each drives a BUFx16f
# placed beside it, which drives the wire to the root of the gate's branch.
# The builder puts that root at the centre of the branch's registers, and an
# ICGx1 driving the wire straight gave 248 ps at the lane gate's output at
# SS, an ICGx4 still 80 ps at the root's input.
proc buffer_clock_gates {block} {
  set db [ord::get_db]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^ICGx[0-9]+_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
      continue
    }
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_$flavour]
    set output [$inst findITerm GCLK]
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend sinks $iterm
      }
    }
    lassign [iterm_point $output] x y
    insert_clock_buffer $block BUFx16f_ASAP7_75t_L "clkgate_$count" $x $y $sinks
    incr count
  }
  puts "Took $count clock gates to ICGx4, each with a BUFx16f at its output"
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

# ==== Late branches ====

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

# The register and SRAM clock pins below a clock net, as instance/pin
proc sinks_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|ICG)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# The builder can leave a register on a trunk net, beside the buffers that
# feed the leaves: in run 09 one lane register hung on a level-4 buffer of
# the lane gate's tree and was clocked a whole leaf stage (25 to 40 ps)
# before every other register, which set the skew at every corner. Such a
# register is moved to the nearest leaf buffer below the same trunk net, so
# that it keeps its clock gate and gets the leaf stage that its neighbours
# have. A leaf buffer is a buffer whose loads are all sinks, registers
# among them.
proc lower_trunk_sinks {block port} {
  # The clock nets, from the port down through buffers and clock gates
  set clock_nets {}
  set queue [list [$block findNet $port]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $clock_nets $net] >= 0} {
      continue
    }
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  set moved 0
  foreach net $clock_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      continue
    }
    set registers {}
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master]} {
        lappend buffers [$iterm getInst]
      } elseif {[regexp {^(SDF|DFF|ASYNC)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    if {![llength $registers] || ![llength $buffers]} {
      continue
    }
    # Leaf buffers below this net, through buffers only (a clock gate
    # below would change the register's enable).
    set leaves {}
    set queue $buffers
    while {[llength $queue]} {
      set inst [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {![is_clock_buffer $inst]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      set below {}
      set leaf 1
      set sinks 0
      foreach iterm [$out getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|ICG)} $master]} {
          set leaf 0
          lappend below [$iterm getInst]
        } elseif {[regexp {^(SDF|DFF|ASYNC)} $master]} {
          incr sinks
        }
      }
      if {$leaf && $sinks > 0} {
        lappend leaves $inst
      } else {
        set queue [concat $queue $below]
      }
    }
    if {![llength $leaves]} {
      puts "No leaf buffer below [$net getName] for its [llength $registers] registers"
      continue
    }
    foreach iterm $registers {
      lassign [iterm_point $iterm] x y
      set nearest ""
      set nearest_distance 0
      foreach leaf $leaves {
        lassign [iterm_point [$leaf findITerm Y]] lx ly
        set distance [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $leaf
          set nearest_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
      puts [format "Moved %s/%s from trunk net %s to leaf buffer %s, %.1f um away" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] \
        [$nearest getName] [dbu_to_um $nearest_distance]]
      incr moved
    }
  }
  puts "Moved $moved registers from trunk nets to leaf buffers"
  return $moved
}

# The latency balancer pads the shallower branches with delay buffers, and
# branches that share a padded trunk come out late: in the placed block of
# this flow the output register's gate sat behind the seven delay buffers of
# the east port registers and was clocked 80 ps after the mean. The latest
# register's branch is moved, at the first delay buffer above it, to that
# buffer's input, one stage at a time, until the latest register or SRAM
# clock pin is within the target of the mean of all registers at the slow
# corner. Siblings keep their stages, and a delay buffer left without loads
# is removed. A branch is moved only onto a driver within reach.
proc trim_late_branches {block target_ps reach_um} {
  set moved 0
  set fixed [dict create]
  while {1} {
    estimate_parasitics -placement
    lassign [clock_arrivals] registers srams
    set mean [dict get [arrival_stats $registers] late_mean]
    set arrival [dict create]
    foreach sink [concat $registers $srams] {
      set iterm [sta::sta_to_db_pin [get_pins [lindex $sink 0]]]
      dict set arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [lindex $sink 1]
    }
    set found 0
    foreach sink [lsort -real -decreasing -index 1 [concat $registers $srams]] {
      lassign $sink pin_name late
      if {$late - $mean <= $target_ps} {
        break
      }
      if {[dict exists $fixed $pin_name]} {
        continue
      }
      set child [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
      while {[set input [clock_input $child]] ne "NULL" && [set driver [[$input getNet] getFirstOutput]] ne "NULL"} {
        set buffer [$driver getInst]
        if {![regexp {^(BUF|ICG)} [[$buffer getMaster] getName]]} {
          break
        }
        if {[string match delaybuf_* [$buffer getName]]} {
          # Where every sink below the delay buffer is later than the mean,
          # the buffer itself goes, and its loads take its input net, which
          # its neighbour in the chain drives from close by.
          set below [sinks_below [$driver getNet]]
          set earliest [tcl::mathfunc::min 1e9 {*}[lmap name $below {
            expr {[dict exists $arrival $name] ? [dict get $arrival $name] : 1e9}}]]
          if {$earliest > $mean} {
            set name [$buffer getName]
            remove_clock_buffer $block $name
            puts [format "Removed %s above %d sinks, the earliest at %.1f ps" $name [llength $below] $earliest]
            set found 1
            break
          }
          # Otherwise only this branch moves up, and a move onto a far
          # driver trades lateness for a long wire and a slow transition at
          # the moved input, so it is taken only near.
          set above [[[$buffer findITerm A] getNet] getFirstOutput]
          if {$above eq "NULL"} {
            break
          }
          lassign [iterm_point $input] x y
          lassign [iterm_point $above] ax ay
          if {abs($x - $ax) + abs($y - $ay) > [um_to_dbu $reach_um]} {
            break
          }
          set net [$driver getNet]
          $input disconnect
          $input connect [[$buffer findITerm A] getNet]
          set loads 0
          foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
              incr loads
            }
          }
          if {$loads == 0} {
            odb::dbNet_destroy $net
            odb::dbInst_destroy $buffer
          }
          set found 1
          break
        }
        set child $buffer
      }
      if {$found} {
        puts [format "Latest sink %s at %.1f ps against a mean of %.1f ps, moved %s one stage up" \
          $pin_name $late $mean [$child getName]]
        break
      }
      dict set fixed $pin_name 1
    }
    if {!$found} {
      break
    }
    incr moved
  }
  puts "Moved $moved branches one delay stage up, [dict size $fixed] late sinks have no delay buffer above them"
}

# ==== Leaves of the ungated branch ====

# The ungated registers sit at the west and east port channels and at the
# reset synchronizer. Left on the port net, the tree builder gave them two
# leaf nets that each spanned the die, with up to 200 ps of slew at SS at the
# far end. Before the tree is built they are grouped by place, and each group
# gets a buffer at its centre. The builder then treats those buffers like the
# clock gates: it reaches each from the root through its own tree and
# balances their branches against the gated ones.
proc group_ungated_registers {block port radius_um} {
  set port_net [$block findNet $port]
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }

  # Greedy grouping by Manhattan distance to a group's first member
  set radius [um_to_dbu $radius_um]
  set groups {}
  foreach iterm $sinks {
    lassign [iterm_point $iterm] x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] gx gy members
      if {abs($x - $gx) + abs($y - $gy) <= $radius} {
        lappend members $iterm
        lset groups $i [list $gx $gy $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }

  # One buffer a group, at the centre of its members
  set index 0
  foreach group $groups {
    set members [lindex $group 2]
    set sx 0
    set sy 0
    foreach iterm $members {
      lassign [iterm_point $iterm] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    set master_name [expr {[llength $members] > 6 ? "BUFx8_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
    insert_clock_buffer $block $master_name "clkleaf_${index}_$port" $cx $cy $members
    puts [format "Leaf buffer clkleaf_%d_%s (%s) at %.1f %.1f um for %d registers" $index $port $master_name \
      [dbu_to_um $cx] [dbu_to_um $cy] [llength $members]]
    incr index
  }
  return $index
}

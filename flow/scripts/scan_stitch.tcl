# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains ordered by placement
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl

open_stage $results_dir/3_1_spares.odb constraints/flow.sdc

set block [ord::get_db_block]

# ==== Scan chains ====

# Chains take equal shares of the flops by x, one eighth of the die each.
# A chain climbs the west half of its share and comes back down the east
# half, so that it starts near scan_in and ends near scan_out on the south
# edge. Rows are walked in bands of 2.16 um, alternating direction, and a
# windowed 2-opt then undoes the long hops that sparse bands leave, with
# both ends of the chain kept.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -real -index 1 $flops]
set chains $::env(SCAN_CHAINS)
set total  [llength $flops]
set band   2.16

proc serpentine {flops upward} {
  global band
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(floor($y / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $along $flop]
  }
  set result {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend result [lindex $entry 2]
  }
  return $result
}

proc hop {order i j} {
  lassign [lindex $order $i] - xi yi
  lassign [lindex $order $j] - xj yj
  return [expr {abs($xi - $xj) + abs($yi - $yj)}]
}

proc untangle {order window} {
  set last [expr {[llength $order] - 1}]
  for {set pass 0} {$pass < 10} {incr pass} {
    set improved 0
    for {set i 0} {$i < $last - 1} {incr i} {
      set stop [expr {min($last, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j < $stop} {incr j} {
        set change [expr {[hop $order $i $j] + [hop $order [expr {$i + 1}] [expr {$j + 1}]]
                        - [hop $order $i [expr {$i + 1}]] - [hop $order $j [expr {$j + 1}]]}]
        if {$change < -1e-6} {
          set order [concat [lrange $order 0 $i] [lreverse [lrange $order [expr {$i + 1}] $j]] \
                            [lrange $order [expr {$j + 1}] end]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

proc driven_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# The RTL ties scan_out low. Whatever drove the port, a tie cell or a buffer
# behind one, is removed once it has no other load.
proc release_output {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set upstream "NULL"
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set upstream [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set chain_file [open $results_dir/scan_chains.txt w]
puts $chain_file "# chain position instance (SDFH has only QN, so every stage inverts)"
set lengths {}
set wire 0.0
set longest_hop 0.0
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set stop  [expr {($chain + 1) * $total / $chains}]
  set share [lrange $flops $start [expr {$stop - 1}]]
  set start $stop
  set middle [expr {[llength $share] / 2}]
  set order [untangle [concat [serpentine [lrange $share 0 [expr {$middle - 1}]] 1] \
                              [serpentine [lrange $share $middle end] 0]] 60]

  for {set i 1} {$i < [llength $order]} {incr i} {
    set length [hop $order [expr {$i - 1}] $i]
    set wire [expr {$wire + $length}]
    set longest_hop [expr {max($longest_hop, $length)}]
  }

  set previous [driven_net scan_in\[$chain\]]
  set position 0
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }
  release_output scan_out\[$chain\]
  [$block findBTerm scan_out\[$chain\]] connect $previous
  lappend lengths $position
}
close $chain_file
puts [format "Scan chains stitched, lengths %s, %.0f um between flops, longest hop %.1f um" $lengths $wire $longest_hop]
write_record $reports_dir/scan_chains.json [dict create \
  chains         $chains \
  flops          $total \
  longest        [tcl::mathfunc::max {*}$lengths] \
  shortest       [tcl::mathfunc::min {*}$lengths] \
  hop_length_um  $wire \
  longest_hop_um $longest_hop]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $results_dir/3_2_scan_stitch.odb

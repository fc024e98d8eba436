# ----------------------------------------------------------------------------
# spares.tcl
# Spare cell clusters for metal-only fixes
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl

read_db $results_dir/3_1_global_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ==== Cluster mix ====

# Kind, master, flavour, count and the tie that holds its inputs. ASAP7 has
# no 2:1 multiplexer, so AO22x1 with one of the inverters on the select
# serves as one. The inputs are split between the two ties so that neither
# net exceeds the fanout limit of 24 in the flow constraints. The flops'
# D is tied high: tied low, four spare flops' next states were left
# undecided by the sign-off equivalence check.
set spare_mix {
  inv       INVx1   R 3 low
  buf       BUFx2   R 2 low
  nand2     NAND2x1 R 2 high
  nor2      NOR2x1  R 2 low
  aoi21     AOI21x1 R 1 high
  oai21     OAI21x1 R 1 low
  aoi22     AOI22x1 R 1 high
  oai22     OAI22x1 R 1 low
  xor2      XOR2x1  R 1 low
  xnor2     XNOR2x1 R 1 high
  ao22      AO22x1  R 1 high
  sdfh      SDFHx1  R 2 high
  buf_lvt   BUFx2   L 1 low
  nand2_lvt NAND2x1 L 1 high
  nor2_lvt  NOR2x1  L 1 low
}
set tie_masters {tielo TIELOx1_ASAP7_75t_R L low tiehi TIEHIx1_ASAP7_75t_R H high}

proc master_area {master} {
  return [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
}

set cluster_masters {}
foreach {kind base flavour count tie} $spare_mix {
  set master [$db findMaster ${base}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "no master ${base}_ASAP7_75t_$flavour"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_masters [list ${kind}_$index $master $tie ""]
  }
}
foreach {kind master_name pin tie} $tie_masters {
  lappend cluster_masters [list ${kind}_0 [$db findMaster $master_name] $tie $pin]
}
set cluster_area 0.0
set cluster_width 0.0
foreach entry $cluster_masters {
  set master [lindex $entry 1]
  set cluster_area  [expr {$cluster_area + [master_area $master]}]
  set cluster_width [expr {$cluster_width + [dbu_to_um [$master getWidth]]}]
}

# ==== Cluster count ====

set cell_area 0.0
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [master_area $master]}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set clusters [expr {round($::env(SPARE_SHARE) / 100.0 * $cell_area / $cluster_area)}]
puts [format "Standard cells %.1f um2, cluster %.3f um2 in %d cells, %d clusters for %s%%" \
  $cell_area $cluster_area [llength $cluster_masters] $clusters $::env(SPARE_SHARE)]

# ==== Keep-outs ====

set core [$block getCoreArea]
set core_x0 [dbu_to_um [$core xMin]]
set core_y0 [dbu_to_um [$core yMin]]
set core_x1 [dbu_to_um [$core xMax]]
set core_y1 [dbu_to_um [$core yMax]]

# SRAMs with their halo, and each SRAM's pin channel east of its pin edge
lassign $::env(MACRO_HALO) halo_x halo_y
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [dbu_to_um [$box xMin]]
  set y0 [dbu_to_um [$box yMin]]
  set x1 [dbu_to_um [$box xMax]]
  set y1 [dbu_to_um [$box yMax]]
  lappend keepouts [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
  lappend keepouts [list $x1 $y0 [expr {$x1 + $::env(PIN_CHANNEL)}] $y1]
}

# Port channels along the west, east and south edges
set port_band $::env(SPARE_PORT_CHANNEL)
lappend keepouts [list $core_x0 $core_y0 [expr {$core_x0 + $port_band}] $core_y1]
lappend keepouts [list [expr {$core_x1 - $port_band}] $core_y0 $core_x1 $core_y1]
lappend keepouts [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $port_band}]]

# Four rows a cluster. The footprint is kept 1.08 um clear of every keep-out,
# since legalization moves spare cells by up to a few sites.
set row_height 0.27
set site_width 0.054
set cluster_rows 4
set row_length [expr {ceil($cluster_width / $cluster_rows / $site_width + 2) * $site_width}]
set half_x [expr {$row_length / 2 + 1.08}]
set half_y [expr {$cluster_rows * $row_height / 2 + 1.08}]

proc clear_of_keepouts {x y} {
  global keepouts half_x half_y core_x0 core_y0 core_x1 core_y1
  if {$x - $half_x < $core_x0 || $x + $half_x > $core_x1 || $y - $half_y < $core_y0 || $y + $half_y > $core_y1} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x + $half_x > $x0 && $x - $half_x < $x1 && $y + $half_y > $y0 && $y - $half_y < $y1} {
      return 0
    }
  }
  return 1
}

# ==== Grid ====

# A regular grid centred on the core, and a second grid offset by half a
# pitch whose points are taken in order of the control logic around them.
set pitch $::env(SPARE_PITCH)
set columns [expr {int(floor(($core_x1 - $core_x0) / $pitch))}]
set rows    [expr {int(floor(($core_y1 - $core_y0) / $pitch))}]
set grid_x0 [expr {$core_x0 + (($core_x1 - $core_x0) - $columns * $pitch) / 2 + $pitch / 2}]
set grid_y0 [expr {$core_y0 + (($core_y1 - $core_y0) - $rows * $pitch) / 2 + $pitch / 2}]

set regular {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$grid_x0 + $column * $pitch}]
    set y [expr {$grid_y0 + $row * $pitch}]
    if {[clear_of_keepouts $x $y]} {
      lappend regular [list $x $y]
    }
  }
}

set control {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach prefix $::env(SPARE_CONTROL) {
    if {[string match $prefix/* $name]} {
      set box [$inst getBBox]
      lappend control [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                            [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      break
    }
  }
}

set offset {}
for {set row -1} {$row < $rows} {incr row} {
  for {set column -1} {$column < $columns} {incr column} {
    set x [expr {$grid_x0 + ($column + 0.5) * $pitch}]
    set y [expr {$grid_y0 + ($row + 0.5) * $pitch}]
    if {![clear_of_keepouts $x $y]} {
      continue
    }
    set nearby 0
    foreach point $control {
      lassign $point cx cy
      if {abs($cx - $x) <= $pitch / 2 && abs($cy - $y) <= $pitch / 2} {
        incr nearby
      }
    }
    if {$nearby > 0} {
      lappend offset [list $x $y $nearby]
    }
  }
}
set dense [expr {max(0, min($clusters - [llength $regular], [llength $offset]))}]
set points $regular
foreach point [lrange [lsort -integer -decreasing -index 2 $offset] 0 [expr {$dense - 1}]] {
  lappend points [lrange $point 0 1]
}
puts [format "Pitch %.2f um: %d regular points, %d of %d offset points beside the control logic" \
  $pitch [llength $regular] $dense [llength $offset]]

# ==== Clock leaves ====

# Registers behind a clock gate, whose clock net a spare flop shares. The
# tree builder then balances the spare like any sink of that gate.
set gated {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set box [$inst getBBox]
    lappend gated [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]] $net]
  }
}
if {![llength $gated]} {
  error "no register behind a clock gate"
}

proc nearest_gated_clock {x y} {
  global gated
  set best ""
  set best_distance 1e9
  foreach entry $gated {
    lassign $entry gx gy net
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# ==== Clusters ====

set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

# Cells go into the rows longest first, each into the shortest row so far.
set by_width [lsort -command {apply {{a b} {
  expr {[[lindex $b 1] getWidth] - [[lindex $a 1] getWidth]}}}} $cluster_masters]

set cluster 0
set spare_area 0.0
set held {}
foreach point $points {
  lassign $point x y
  set left   [expr {$core_x0 + round(($x - $row_length / 2 - $core_x0) / $site_width) * $site_width}]
  set bottom [expr {$core_y0 + round(($y - $cluster_rows * $row_height / 2 - $core_y0) / $row_height) * $row_height}]
  set filled [lrepeat $cluster_rows 0.0]
  set nets [dict create \
    low  [odb::dbNet_create $block spare_c${cluster}_low] \
    high [odb::dbNet_create $block spare_c${cluster}_high]]
  lappend held {*}[dict values $nets]
  foreach entry $by_width {
    lassign $entry suffix master tie tie_pin
    set name spare_c${cluster}_$suffix
    set inst [odb::dbInst_create $block $master $name]

    set row 0
    for {set i 1} {$i < $cluster_rows} {incr i} {
      if {[lindex $filled $i] < [lindex $filled $row]} {
        set row $i
      }
    }
    # The orientation goes first, since odb keeps the lower left corner of
    # the cell's box at the location only for the orientation it has then.
    set row_y [um_to_dbu [expr {$bottom + $row * $row_height}]]
    if {[dict exists $row_orient $row_y]} {
      $inst setOrient [dict get $row_orient $row_y]
    }
    $inst setLocation [um_to_dbu [expr {$left + [lindex $filled $row]}]] $row_y
    $inst setPlacementStatus PLACED
    lset filled $row [expr {[lindex $filled $row] + [dbu_to_um [$master getWidth]]}]
    set spare_area [expr {$spare_area + [master_area $master]}]

    if {$tie_pin ne ""} {
      [$inst findITerm $tie_pin] connect [dict get $nets $tie]
      lappend held $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK     { $iterm connect [nearest_gated_clock $x $y] }
        SE      { $iterm connect $scan_enable }
        SI      {}
        default { $iterm connect [dict get $nets $tie] }
      }
    }
    if {![string match sdfh_* $suffix]} {
      lappend held $inst
    }
  }
  incr cluster
}
global_connect

# ==== Dont touch ====

# Gates, ties and tie nets are held against resizing, buffering and the
# tie fanout repair. Connections to a held net are refused, so this comes
# last. A dont_touch flop stops the tree builder (ODB-0370), so the flops
# stay free and the scan stitch takes them like any other.
foreach object $held {
  $object setDoNotTouch 1
}

# ==== Record ====

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set before [expr {100 * $instance_area / $core_area}]
set after  [expr {100 * ($instance_area + $spare_area) / $core_area}]
puts [format "Placed %d spare clusters, %d cells, %.1f um2, %.2f%% of the standard cells" \
  $cluster [expr {$cluster * [llength $cluster_masters]}] $spare_area [expr {100 * $spare_area / $cell_area}]]
puts [format "Utilization %.2f%% before spares, %.2f%% after" $before $after]
write_record $reports_dir/spares.json [dict create \
  clusters              $cluster \
  regular_points        [llength $regular] \
  control_points        $dense \
  pitch_um              $pitch \
  cells_per_cluster     [llength $cluster_masters] \
  cluster_area_um2      $cluster_area \
  spare_area_um2        $spare_area \
  cell_area_um2         $cell_area \
  share_pct             [expr {100 * $spare_area / $cell_area}] \
  utilization_before_pct $before \
  utilization_after_pct  $after]

write_db $results_dir/3_1_spares.odb

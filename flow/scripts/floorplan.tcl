# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, SRAM placement, pins and taps
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl

foreach lef [lef_files] {
  read_lef $lef
}
read_corners
read_verilog $::env(NETLIST)
link_design $design_name
set_flow_rules

set block [ord::get_db_block]
set db    [ord::get_db]

# ==== Synthesized area ====

set cell_area  0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  set scan_name [scan_master_name [$master getName]]
  if {$scan_name ne ""} {
    set scan [$db findMaster $scan_name]
    set scan_area [expr {[dbu_to_um [$scan getWidth]] * [dbu_to_um [$scan getHeight]]}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    incr flop_count
  }
}
puts [format "Synthesized cells %d, %.1f um2, macros %.1f um2, %d flops add %.1f um2 as scan flops" \
  $cell_count $cell_area $macro_area $flop_count $scan_growth]

# ==== Macros by role ====

# Lane and window come from the instance name, whatever the hierarchy
# separator of the netlist. The window is either in the table's own name
# (u_table_1) or the index of the generate block around it (table_port[1],
# which odb keeps with escaped brackets).
set tables {}
set meta_ram ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master_name eq "fakeram7_256x34"} {
    if {![regexp {u_lane_([01])\W} $name -> lane] ||
        !([regexp {u_table_([0-9]+)\W} $name -> window] || [regexp {\[([0-9]+)\\?\]\W*u_table\W} $name -> window])} {
      error "curve table $name names no lane and window"
    }
    dict set tables $lane $window $inst
  } elseif {$master_name eq "fakeram7_128x64"} {
    set meta_ram $inst
  }
}
if {$meta_ram eq "" || [dict size $tables] != 2} {
  error "expected a metadata SRAM and the curve tables of two lanes"
}
set windows [lsort -integer [dict keys [dict get $tables 0]]]
if {$windows ne [lsort -integer [dict keys [dict get $tables 1]]]} {
  error "the lanes hold different curve tables"
}

# ==== Outline ====

# The core height stays a multiple of 2.16 um, which is whole rows (0.27 um)
# and whole M4 tracks (0.048 um), so that SRAMs flush with either edge keep
# their pins on track. The width absorbs the rest of the area.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect      $::env(CORE_ASPECT_RATIO)
set margin      $::env(CORE_MARGIN)
set site_width  0.054
set row_height  0.27
set height_step 2.16
set width_step  0.216
lassign $::env(TABLE_BAND) band_start band_end
lassign $::env(MACRO_HALO) halo_x halo_y
set table_master [[lindex [dict values [dict get $tables 0]] 0] getMaster]
set table_width  [dbu_to_um [$table_master getWidth]]
set table_height [dbu_to_um [$table_master getHeight]]

# Mirrored about the y axis, so that the pin side faces east.
proc place_sram {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setOrient MY
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc place_srams {} {
  global block tables windows meta_ram core_x core_y core_width core_height
  global band_start band_end table_width table_height site_width
  set columns [llength $windows]
  set first [expr {$core_x + ceil($band_start * $core_width / $site_width) * $site_width}]
  set last  [expr {$core_x + floor(($band_end * $core_width - $table_width) / $site_width) * $site_width}]
  set pitch [expr {$columns > 1 ? floor(($last - $first) / ($columns - 1) / $site_width) * $site_width : 0}]
  foreach lane {0 1} {
    set y [expr {$lane == 0 ? $core_y + $core_height - $table_height : $core_y}]
    foreach window $windows {
      set x [expr {$first + [lsearch $windows $window] * $pitch}]
      set inst [dict get $tables $lane $window]
      place_sram $inst $x $y
    }
  }
  set meta_height [dbu_to_um [[$meta_ram getMaster] getHeight]]
  set meta_width  [dbu_to_um [[$meta_ram getMaster] getWidth]]
  set x [expr {$core_x + round($::env(META_OFFSET) * $core_width / $site_width) * $site_width}]
  set y [expr {$core_y + $core_height - $meta_height}]
  place_sram $meta_ram $x $y
  return [list [expr {$pitch - $table_width}] [expr {$first - $x - $meta_width}]]
}

proc destroy_taps {} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      odb::dbInst_destroy $inst
    }
  }
}

proc tap_area {} {
  global block
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set master [$inst getMaster]
      set area [expr {$area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    }
  }
  return $area
}

# Taps depend on the outline, so the outline is solved twice, the second time
# with the taps that the first one took.
set taps 0.0
for {set pass 1} {$pass <= 3} {incr pass} {
  set core_area   [expr {($cell_area + $scan_growth + $macro_area + $taps) / $utilization}]
  if {[llength $::env(CORE_SIZE)] == 2} {
    # The outline of the RTL freeze, a fixed target from then on.
    lassign $::env(CORE_SIZE) core_width core_height
  } else {
    set core_height [expr {round(sqrt($core_area / $aspect) / $height_step) * $height_step}]
    set core_width  [expr {round($core_area / $core_height / $width_step) * $width_step}]
  }
  if {$core_height < 2 * $table_height + 10 * $row_height} {
    error "a core of $core_height um leaves no centre band between the SRAM rows"
  }
  set core_x $margin
  set core_y $margin
  initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
  source $platform_dir/openRoad/make_tracks.tcl
  set_routing_rules
  lassign [place_srams] channel meta_channel
  if {min($channel, $meta_channel) < $::env(PIN_CHANNEL)} {
    error [format "pin channels of %.2f and %.2f um, below %.2f um" $channel $meta_channel $::env(PIN_CHANNEL)]
  }
  tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_$primary_vt -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
    -halo_width_x $halo_x -halo_width_y $halo_y
  set measured [tap_area]
  set start_utilization [expr {($cell_area + $scan_growth + $macro_area + $measured) / ($core_width * $core_height)}]
  puts [format "Pass %d: core %.3f x %.3f um, taps %.1f um2, utilization %.2f%%" \
    $pass $core_width $core_height $measured [expr {100 * $start_utilization}]]
  if {abs($measured - $taps) < 0.002 * $core_area || $pass == 3} {
    break
  }
  set taps $measured
  destroy_taps
}

# ==== Pin channels ====

# A soft blockage along each pin edge keeps the global placer's logic out of
# the pin escape, while the legalizer and later hold buffers may still use it.
# A partial blockage would not serve, because the legalizer treats it as hard.
foreach inst [concat [dict values [dict get $tables 0]] [dict values [dict get $tables 1]] $meta_ram] {
  set box [$inst getBBox]
  set x0 [dbu_to_um [$box xMax]]
  set x1 [expr {$x0 + $::env(CHANNEL_KEEPOUT)}]
  create_blockage -region [list $x0 [dbu_to_um [$box yMin]] $x1 [dbu_to_um [$box yMax]]] -soft
}

# ==== Pins ====

# Pins are 0.24 um long on the die edge, on the tracks of M4 (west and east)
# and M5 (south).
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc place_edge {names edge} {
  global core_y core_height die_width
  set count [llength $names]
  set step [expr {$core_height / $count}]
  set x [expr {$edge eq "west" ? 0.12 : $die_width - 0.12}]
  set index 0
  foreach name $names {
    set y [on_track [expr {$core_y + $core_height - ($index + 0.5) * $step}] 0.012 0.048]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.240 0.024} -force_to_die_boundary
    incr index
  }
}

proc bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pixel 0 (bits 47:0) enters lane 0 in the north half, pixel 1 lane 1 in the
# south half, with the handshake between them.
place_edge [concat [bus s_axis_tdata 0 47] \
  s_axis_tvalid s_axis_tready s_axis_tuser\[0\] s_axis_tuser\[1\] s_axis_tlast \
  [bus s_axis_tdata 48 95]] west
place_edge [concat [bus m_axis_tdata 0 47] \
  m_axis_tvalid m_axis_tready m_axis_tuser m_axis_tlast \
  [bus m_axis_tdata 48 95]] east

proc place_south {name fraction} {
  global core_x core_width
  set x [on_track [expr {$core_x + $fraction * $core_width}] 0.012 0.048]
  place_pin -pin_name $name -layer M5 -location [list $x 0.12] -pin_size {0.024 0.240} -force_to_die_boundary
}

# Each chain owns an eighth of the width, entering on its west side and
# leaving on its east side.
set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  place_south scan_in\[$chain\]  [expr {($chain + 0.3) / $chains}]
  place_south scan_out\[$chain\] [expr {($chain + 0.7) / $chains}]
}

# The clock enters mid-edge through a pin channel of the south row, reset and
# scan enable west of that row beside their capture flops.
set clock_fraction 0.5
foreach window $windows {
  set box [[dict get $tables 1 $window] getBBox]
  set west [expr {([dbu_to_um [$box xMin]] - $core_x) / $core_width}]
  set east [expr {([dbu_to_um [$box xMax]] - $core_x) / $core_width}]
  if {$clock_fraction > $west - 0.01 && $clock_fraction < $east + 0.01} {
    set clock_fraction [expr {$east + 0.5 * $channel / $core_width}]
  }
}
place_south core_clk   $clock_fraction
place_south core_rst_n [expr {$band_start - 0.03}]
place_south scan_en    [expr {$band_start - 0.045}]

# ==== Record ====

set record [dict create \
  core_width_um           $core_width \
  core_height_um          $core_height \
  core_area_um2           [expr {$core_width * $core_height}] \
  aspect_ratio            [expr {$core_width / $core_height}] \
  margin_um               $margin \
  synth_cells             $cell_count \
  synth_cell_area_um2     $cell_area \
  macro_area_um2          $macro_area \
  flops                   $flop_count \
  scan_growth_um2         $scan_growth \
  tap_area_um2            [tap_area] \
  target_utilization_pct  $::env(CORE_UTILIZATION) \
  target_aspect_ratio     $aspect \
  planned_utilization_pct [expr {100 * $start_utilization}] \
  table_band              $::env(TABLE_BAND) \
  pin_channel_um          $channel \
  meta_channel_um         $meta_channel \
  min_pin_channel_um      $::env(PIN_CHANNEL) \
  min_routing_layer       $::env(MIN_ROUTING_LAYER) \
  max_routing_layer       $::env(MAX_ROUTING_LAYER)]
write_record $reports_dir/floorplan.json $record
puts [format "Outline: core %.3f x %.3f um (aspect %.3f), die %.3f x %.3f um, utilization %.2f%% at global placement" \
  $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height [expr {100 * $start_utilization}]]

write_db $results_dir/2_1_floorplan.odb

# ----------------------------------------------------------------------------
# leakage.tcl
# Leakage power and threshold mix of one block
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl

# TT (0.70 V, 25 C) by default, SS for reference. The SRAMs have a single
# typical view, so their share is the same estimate at both corners.
set corner_tag [expr {[info exists ::env(LEAKAGE_CORNER)] ? $::env(LEAKAGE_CORNER) : "TT"}]
set tag [string tolower $corner_tag]
define_corners $tag
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach file [liberty_files $corner_tag] {
  read_liberty -corner $tag $file
}

read_db $::env(LEAKAGE_DB)
set scene [sta::cmd_scene]
set power [sta::design_power $scene]
set leakage_mw [expr {[lindex $power 2] * 1e3}]

# ==== By flavour ====

# Standard cells by threshold flavour (fill and taps under their own), and
# the SRAMs apart. Counts and areas leave out fill, decaps and taps, as the
# Vt mix does.
set parts [dict create RVT 0.0 LVT 0.0 SLVT 0.0 SRAM 0.0]
set cells [dict create RVT 0 LVT 0 SLVT 0]
set areas [dict create RVT 0.0 LVT 0.0 SLVT 0.0]
set block [ord::get_db_block]
set spare_cells 0
set spare_area 0.0
set spare_leakage 0.0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set leakage [lindex [sta::instance_power $inst $scene] 2]
  if {[string match spare_* [get_full_name $inst]]} {
    set db_master [[sta::sta_to_db_inst $inst] getMaster]
    incr spare_cells
    set spare_area [expr {$spare_area + [dbu_to_um [$db_master getWidth]] * [dbu_to_um [$db_master getHeight]]}]
    set spare_leakage [expr {$spare_leakage + $leakage}]
  }
  if {[string match fakeram* $master]} {
    dict set parts SRAM [expr {[dict get $parts SRAM] + $leakage}]
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    error "no flavour for $master"
  }
  set key [dict get {R RVT L LVT SL SLVT} $flavour]
  dict set parts $key [expr {[dict get $parts $key] + $leakage}]
  if {![regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
    set db_master [[sta::sta_to_db_inst $inst] getMaster]
    dict incr cells $key
    dict set areas $key [expr {[dict get $areas $key] + [dbu_to_um [$db_master getWidth]] * [dbu_to_um [$db_master getHeight]]}]
  }
}

set record [dict create database $::env(LEAKAGE_DB) corner $corner_tag leakage_mw $leakage_mw]
set parts_sum 0.0
dict for {part watts} $parts {
  dict set record leakage_${part}_mw [expr {$watts * 1e3}]
  set parts_sum [expr {$parts_sum + $watts * 1e3}]
}
foreach key {RVT LVT SLVT} {
  dict set record cells_$key [dict get $cells $key]
  dict set record area_${key}_um2 [dict get $areas $key]
}
dict set record spare_cells $spare_cells
dict set record spare_area_um2 $spare_area
dict set record leakage_spare_mw [expr {$spare_leakage * 1e3}]
set cells_mw [expr {$leakage_mw - [dict get $record leakage_SRAM_mw]}]
dict set record leakage_cells_mw $cells_mw
if {abs($parts_sum - $leakage_mw) > 1e-3 * $leakage_mw} {
  error [format "flavour sum %.4f mW differs from the design's %.4f mW" $parts_sum $leakage_mw]
}

puts [format "Leakage at %s %.4f mW: standard cells %.4f mW, SRAMs %.4f mW (typical view, estimate)" \
  $corner_tag $leakage_mw $cells_mw [dict get $record leakage_SRAM_mw]]
foreach key {RVT LVT SLVT} {
  puts [format "  %-5s %6d cells %9.1f um2 %9.4f mW" $key [dict get $cells $key] [dict get $areas $key] \
    [dict get $record leakage_${key}_mw]]
}
puts [format "  spare %6d cells %9.1f um2 %9.4f mW, within the flavours above" $spare_cells $spare_area \
  [dict get $record leakage_spare_mw]]
write_record $::env(LEAKAGE_RECORD) $record

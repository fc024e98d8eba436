# ----------------------------------------------------------------------------
# leakage.tcl
# Leakage power at the typical corner
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl

# TT, 0.70 V, 25 C. The SRAMs' own leakage is in their single typical view.
define_corners typical
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach file [liberty_files TT] {
  read_liberty -corner typical $file
}

read_db $::env(LEAKAGE_DB)
set scene [sta::cmd_scene]
set power [sta::design_power $scene]
set leakage_mw [expr {[lindex $power 2] * 1e3}]

# ==== By flavour ====

# Standard cells by threshold flavour (fill and taps under their own), and
# the SRAMs apart.
set parts [dict create RVT 0.0 LVT 0.0 SLVT 0.0 SRAM 0.0]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set leakage [lindex [sta::instance_power $inst $scene] 2]
  if {[string match fakeram* $master]} {
    dict set parts SRAM [expr {[dict get $parts SRAM] + $leakage}]
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    set key [dict get {R RVT L LVT SL SLVT} $flavour]
    dict set parts $key [expr {[dict get $parts $key] + $leakage}]
  } else {
    error "no flavour for $master"
  }
}
set record [dict create database $::env(LEAKAGE_DB) leakage_tt_mw $leakage_mw]
set parts_sum 0.0
dict for {part watts} $parts {
  dict set record leakage_tt_${part}_mw [expr {$watts * 1e3}]
  set parts_sum [expr {$parts_sum + $watts * 1e3}]
}
set cells_mw [expr {$leakage_mw - [dict get $record leakage_tt_SRAM_mw]}]
dict set record leakage_tt_cells_mw $cells_mw
if {abs($parts_sum - $leakage_mw) > 1e-3 * $leakage_mw} {
  error [format "flavour sum %.4f mW differs from the design's %.4f mW" $parts_sum $leakage_mw]
}

puts [format "Leakage at TT %.4f mW: standard cells %.4f mW, SRAMs %.4f mW (typical view, estimate)" \
  $leakage_mw $cells_mw [dict get $record leakage_tt_SRAM_mw]]
foreach part {RVT LVT SLVT} {
  puts [format "  %-5s %.4f mW" $part [dict get $record leakage_tt_${part}_mw]]
}
write_record $::env(LEAKAGE_RECORD) $record

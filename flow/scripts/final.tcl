# ----------------------------------------------------------------------------
# final.tcl
# Leakage recovery, fill and the final views
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl
source flow/scripts/vt_mix.tcl

set ::clock_tree_built 1
open_stage $results_dir/5_3_eco.odb constraints/flow.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
vt_report [vt_mix $block]

# ==== Leakage recovery ====

# Every SLVT and LVT cell off the clock tree is tried in RVT, most slack
# first, and kept there when its own pins keep the setup margin at SS. The
# flavours share one footprint, so the routing stands.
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

set margin $::env(VT_RECOVER_SLACK)
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} {
    continue
  }
  if {[regexp {^(clkbuf|clkload|clone)} [$inst getName]] || [string match ICG* $master]} {
    continue
  }
  lappend candidates [list [worst_pin_slack $inst] $inst $base $master]
}

set recovered 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate initial inst base master
  if {$initial < $margin} {
    break
  }
  set cell [get_cells [$inst getName]]
  replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_R] 0]
  if {[worst_pin_slack $inst] < $margin} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
  } else {
    incr recovered
  }
}
puts "Moved $recovered cells to RVT"
vt_report [vt_mix $block]
report_worst_slack -max
report_worst_slack -min

# ==== Fill ====

filler_placement [concat \
  [lmap size {10 6 4 2 1} {format DECAPx%d_ASAP7_75t_$primary_vt $size}] \
  FILLER_ASAP7_75t_$primary_vt FILLERxp5_ASAP7_75t_$primary_vt]
global_connect
check_placement -verbose

# ==== Views ====

write_db      $results_dir/6_final.odb
write_def     $results_dir/6_final.def
write_verilog $results_dir/6_final.v

# ----------------------------------------------------------------------------
# repair_design.tcl
# Port buffers, electrical repair and threshold voltage recovery
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl
source flow/scripts/vt_mix.tcl

open_stage $results_dir/3_2_scan_stitch.odb constraints/flow.sdc

set block [ord::get_db_block]
estimate_parasitics -placement

# ==== Ports ====

# Every switching port gets its own buffer. The clock port is left to the
# tree builder.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_vt

# ==== Electrical repair ====

repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 2 -max_fanout 16 TIEHIx1_ASAP7_75t_$primary_vt/H
repair_tie_fanout -separation 2 -max_fanout 16 TIELOx1_ASAP7_75t_$primary_vt/L
estimate_parasitics -placement
report_worst_slack -max

# ==== Threshold voltage recovery ====

# ABC takes SLVT wherever it is faster, far off the critical paths as well.
# The SLVT cells with the most slack move to LVT, which has the same
# footprint, until SLVT is down to its target share. A cell whose slack has
# fallen below the floor by its turn stays.
proc output_slack {inst} {
  set worst 1e9
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set slack [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set candidates {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} {
    lappend candidates [list [output_slack $inst] $inst $base]
  }
}
set mix    [vt_mix $block]
set cells  [tcl::mathop::+ {*}[dict values $mix]]
set excess [expr {[dict get $mix SL] - int($::env(VT_SLVT_TARGET) / 100.0 * $cells)}]
set swapped 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  if {$swapped >= $excess} {
    break
  }
  lassign $candidate initial inst base
  if {[output_slack $inst] < $::env(VT_SWAP_SLACK)} {
    continue
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${base}_ASAP7_75t_L] 0]
  incr swapped
}
puts "Moved $swapped SLVT cells to LVT"
vt_report [vt_mix $block]

# ==== Timing after repair ====

# The timer is brought up to date from fresh estimates after the swaps.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $results_dir/3_3_repair.odb

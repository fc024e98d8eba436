# ----------------------------------------------------------------------------
# clock_report.tcl
# Clock skew and insertion delay at one corner
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl
source flow/scripts/clock_tree.tcl
source flow/scripts/parasitics.tcl

# One corner a session, so that the arrivals are that corner's alone.
set corner $::env(CLOCK_CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
define_corners $corner
foreach file [liberty_files $corner_tag] {
  read_liberty -corner $corner $file
}
read_db $::env(CLOCK_DB)
set_flow_rules
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
# Before routing, CLOCK_ESTIMATE gives the placement estimates that the
# tree was built with.
if {[info exists ::env(CLOCK_ESTIMATE)]} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_extracted $::env(CLOCK_DB) $::env(CLOCK_RECORD).spef [list $corner]
}

set block [ord::get_db_block]

# ==== Planted fault ====

# With CLOCK_PLANT set, the driver of the metadata SRAM's clock net is
# swapped to the weakest buffer, which must show as a late SRAM.
if {[info exists ::env(CLOCK_PLANT)]} {
  set net [[[$block findInst u_meta_ram/u_ram] findITerm clk] getNet]
  set driver [[$net getFirstOutput] getInst]
  replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  puts "Planted BUFx2 at [$driver getName]"
}

# ==== Arrivals ====

lassign [clock_arrivals] registers srams
set stats [arrival_stats $registers]
set mean  [dict get $stats mean]
set skew  [expr {[dict get $stats latest] - [dict get $stats late_first]}]

set limit_skew $::env(CLOCK_SKEW_LIMIT)
set limit_sram $::env(CLOCK_SRAM_LIMIT)
set passed 1

puts [format "Corner %s, %d registers" $corner [dict get $stats count]]
puts [format "  insertion delay  %7.1f to %7.1f ps late, mean %.1f ps" \
  [dict get $stats late_first] [dict get $stats latest] $mean]
puts [format "  skew             %7.1f ps (limit %s)" $skew $limit_skew]
if {$skew > $limit_skew} {
  set passed 0
}

# The five latest and earliest registers name the branches that set the skew.
set by_late [lsort -real -index 1 $registers]
foreach entry [concat [lrange $by_late 0 4] [lrange $by_late end-4 end]] {
  lassign $entry name late early
  puts [format "    %-60s %7.1f ps" $name $late]
}

set record [dict create corner $corner registers [dict get $stats count] \
  insertion_min_ps [dict get $stats late_first] insertion_max_ps [dict get $stats latest] \
  insertion_mean_ps $mean skew_ps $skew]
puts "  SRAM clock pins against the register mean (limit $limit_sram ps)"
foreach entry $srams {
  lassign $entry name late early
  set offset [expr {($late + $early) / 2 - $mean}]
  puts [format "    %-50s %7.1f ps  %+6.1f ps" $name $late $offset]
  dict set record sram_[string map {/ _} [file dirname [file dirname $name]]]_offset_ps $offset
  if {abs($offset) > $limit_sram} {
    set passed 0
  }
}
dict set record passed $passed
write_record $::env(CLOCK_RECORD) $record
if {!$passed} {
  puts "Clock tree: out of limits at $corner"
  exit 1
}
puts "Clock tree: within limits at $corner"

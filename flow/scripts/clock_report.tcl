# ----------------------------------------------------------------------------
# clock_report.tcl
# Clock skew and insertion delay at one corner
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl
source flow/scripts/clock_tree.tcl
source flow/scripts/parasitics.tcl

# One corner a session, so that the arrivals are that corner's alone.
set corner $::env(CLOCK_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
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

# ==== Planted faults ====

# CLOCK_PLANT=sram swaps the driver of the metadata SRAM's clock net to the
# weakest buffer, which must show as a late SRAM. CLOCK_PLANT=leaf feeds the
# ungated leaf buffer farthest from the clock pin straight from the port net,
# which must show as a slow clock transition. The new wire exists only in the
# placement estimate, so that fault needs CLOCK_ESTIMATE.
set plant [expr {[info exists ::env(CLOCK_PLANT)] ? $::env(CLOCK_PLANT) : ""}]
if {$plant eq "sram"} {
  set net [[[$block findInst u_meta_ram/u_ram] findITerm clk] getNet]
  set driver [[$net getFirstOutput] getInst]
  replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  puts "Planted BUFx2 at [$driver getName]"
} elseif {$plant eq "leaf"} {
  if {![info exists ::env(CLOCK_ESTIMATE)]} {
    error "the leaf fault needs CLOCK_ESTIMATE"
  }
  set port_net [$block findNet core_clk]
  set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set farthest ""
  set farthest_distance -1
  foreach inst [$block getInsts] {
    if {![string match clkleaf_* [$inst getName]]} {
      continue
    }
    lassign [iterm_point [$inst findITerm A]] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$distance > $farthest_distance} {
      set farthest $inst
      set farthest_distance $distance
    }
  }
  if {$farthest eq ""} {
    error "no ungated leaf buffer to plant the fault on"
  }
  set input [$farthest findITerm A]
  $input disconnect
  $input connect $port_net
  estimate_parasitics -placement
  puts [format "Planted %s fed from the port net, %.1f um from the clock pin" [$farthest getName] \
    [dbu_to_um $farthest_distance]]
} elseif {$plant ne ""} {
  error "unknown fault $plant"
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
puts [format "  insertion delay  %7.1f to %7.1f ps late, mean %.1f ps late, %.1f ps late and early" \
  [dict get $stats late_first] [dict get $stats latest] [dict get $stats late_mean] $mean]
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
  insertion_mean_ps $mean insertion_late_mean_ps [dict get $stats late_mean] skew_ps $skew]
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

# ==== Clock net transitions ====

# Every pin on the clock network from the port down: buffer and clock gate
# inputs and outputs, register and SRAM clock pins.
set clock_pins {}
set visited {}
set queue [list [$block findNet core_clk]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|ICG|INV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
}
set slews {}
foreach name $clock_pins {
  set pin [get_pins $name]
  lappend slews [list $name [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
}
set slews [lsort -real -decreasing -index 1 $slews]
set worst_slew [lindex $slews 0 1]
dict set record clock_pins [llength $slews]
dict set record transition_max_ps $worst_slew
set slew_limits [dict create slow $::env(CLOCK_SLEW_LIMIT_SS) typical $::env(CLOCK_SLEW_LIMIT_TT)]
if {[dict exists $slew_limits $corner]} {
  set slew_limit [dict get $slew_limits $corner]
  puts [format "  clock transition %7.1f ps worst over %d pins (limit %s ps)" $worst_slew [llength $slews] $slew_limit]
  if {$worst_slew > $slew_limit} {
    puts [format "FAIL  clock transition %.1f ps above %s ps" $worst_slew $slew_limit]
    set passed 0
  }
} else {
  puts [format "  clock transition %7.1f ps worst over %d pins (not judged at %s)" $worst_slew [llength $slews] $corner]
}
foreach entry [lrange $slews 0 4] {
  puts [format "    %-60s %7.1f ps" {*}$entry]
}

dict set record passed $passed
write_record $::env(CLOCK_RECORD) $record
if {!$passed} {
  puts "Clock tree: out of limits at $corner"
  exit 1
}
puts "Clock tree: within limits at $corner"

# ----------------------------------------------------------------------------
# views.tcl
# Hand-off views of the block, one step a session
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl

set step    $::env(VIEWS_STEP)
set db_path $::env(VIEWS_DB)
set out_dir $::env(VIEWS_OUT)
set estimate $::env(VIEWS_ESTIMATE)
if {$estimate ni {0 1}} {
  error "VIEWS_ESTIMATE must be 0 or 1, not '$estimate'"
}
set corners  {SS slow TT typical FF fast}

# ==== Origin line ====

# Every text view starts with its generator and the flow stage it was built
# from. The database's content hash is not in the views, since a clean
# rebuild repeats the abstract exactly but not the detailed route (see
# Taupo-DTM Physical Implementation, section 9.1); it goes into origin.txt
# beside the views, for the run record.
set stage [file rootname [file tail $db_path]]
set origin "Written by flow/scripts/views.tcl from the flow stage $stage"
if {$estimate} {
  append origin ", placement estimates"
}
if {$step eq "parasitics"} {
  set db_hash [lindex [exec sha256sum $db_path] 0]
  set channel [open $out_dir/origin.txt w]
  puts $channel "database [file tail $db_path] sha256 $db_hash"
  close $channel
}

set absolute_paths [lsort -unique [list [pwd] [file normalize [pwd]] [file normalize $out_dir] \
  [file dirname [file normalize $db_path]] [file normalize $platform_dir]]]
set date_pattern {\m(Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec)[a-z]*\.? +\d{1,2}\M|\m\d{4}-\d\d-\d\d\M|\m\d\d:\d\d:\d\d\M}

# Fails on a date or an absolute path left in a view's text.
proc refuse_local {path text} {
  foreach prefix $::absolute_paths {
    if {[string first $prefix/ $text] >= 0} {
      error "$path: holds the absolute path $prefix"
    }
  }
  if {[regexp $::date_pattern $text found]} {
    error "$path: holds the date or time '$found'"
  }
}

# Puts the origin line, in the format's own comment, ahead of a tool's output.
proc finish_view {raw path comment} {
  set channel [open $raw]
  set text [read $channel]
  close $channel
  refuse_local $path $text
  set channel [open $path w]
  puts $channel [format $comment $::origin]
  puts -nonewline $channel $text
  close $channel
  file delete $raw
  puts "Wrote $path"
}

proc view_name {suffix} {
  return $::out_dir/$::design_name$suffix
}

proc read_one_corner {tag} {
  global platform_dir corners
  source $platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  set corner [dict get $corners $tag]
  define_corners $corner
  foreach file [liberty_files $tag] {
    read_liberty -corner $corner $file
  }
  return $corner
}

# The clock is ideal on a placed block, which has no tree yet.
proc read_mode {sdc} {
  global estimate
  if {!$estimate} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  if {!$estimate} {
    set_propagated_clock [all_clocks]
  }
}

# ============================================================================
# Parasitics
# ============================================================================

# The platform's extraction rules hold one process corner, so one extraction
# serves SS, TT and FF, and the same SPEF is written under each corner's
# name. The extraction runs in a child session, as in the flow, because
# extract_parasitics changes the database it reads.
if {$step eq "parasitics"} {
  set raw $out_dir/parasitics.spef.raw
  if {$estimate} {
    read_one_corner TT
    read_db $db_path
    set_flow_rules
    estimate_parasitics -placement -spef_file $raw
  } else {
    set ::env(EXTRACT_DB)   $db_path
    set ::env(EXTRACT_SPEF) $raw
    file delete $raw
    exec openroad -no_init -no_splash -threads 1 -exit flow/scripts/extract.tcl >@ stdout 2>@ stderr

    # The child can return before its SPEF is in place, so the complete
    # file, which it renames at the end, is waited for.
    for {set waited 0} {![file exists $raw]} {incr waited} {
      if {$waited > 600} {
        error "no SPEF from the extraction of $db_path"
      }
      after 1000
    }
  }

  # The header ends where the name map, the ports or the first net begin.
  # Only its date changes from one run to the next.
  set channel [open $raw]
  set header {}
  while {1} {
    set body_start [tell $channel]
    if {[gets $channel line] < 0} {
      error "$raw: no net section"
    }
    if {[regexp {^\*(NAME_MAP|POWER_NETS|GROUND_NETS|PORTS|D_NET)} $line]} {
      break
    }
    if {[regexp {^\*DATE } $line]} {
      set line {*DATE ""}
    }
    lappend header $line
  }
  close $channel
  refuse_local $raw [join $header \n]

  set corner_note "One extraction serves SS, TT and FF, because the platform's rules have one corner."
  if {$estimate} {
    set corner_note "One placement estimate serves SS, TT and FF."
  }
  foreach {tag corner} $corners {
    set path [view_name _[string tolower $tag].spef]
    set output [open $path w]
    puts $output "// $origin"
    puts $output "// $corner_note"
    puts $output [join $header \n]
    fconfigure $output -translation binary
    set input [open $raw]
    fconfigure $input -translation binary
    seek $input $body_start
    fcopy $input $output
    close $input
    close $output
    puts "Wrote $path"
  }
  file delete $raw

# ============================================================================
# Abstract and netlists
# ============================================================================

} elseif {$step eq "abstract"} {
  read_one_corner TT
  read_db $db_path
  set block [ord::get_db_block]

  # Every layer the block uses is obstructed over its extent, since the chip
  # may route over the block only from M8 up.
  set raw [view_name .lef.raw]
  write_abstract_lef -bloat_occupied_layers $raw

  # The M7 straps are the supply pins where the chip's M8 lands. The abstract
  # must carry every one of them, as many as the database's special wires.
  set channel [open $raw]
  set lef [read $channel]
  close $channel

  # The bloated obstruction ends at the highest shape of the layout, which
  # is a routed wire and moves between builds (123.791 um in run 13, 123.755
  # um in run 17). Each used layer is obstructed over the whole die instead,
  # so that the abstract depends on the outline and the pins only.
  if {![regexp -indices "\n  OBS\n.*?\n  END\n" $lef range]} {
    error "the abstract has no obstruction section"
  }
  set layers {}
  foreach {line layer} [regexp -all -inline {LAYER (\S+) ;} [string range $lef {*}$range]] {
    lappend layers $layer
  }
  if {[llength $layers] == 0} {
    error "the abstract's obstruction section names no layer"
  }
  set die [$block getDieArea]
  set die_rect [format "RECT  %.3f %.3f %.3f %.3f ;" \
                  [dbu_to_um [$die xMin]] [dbu_to_um [$die yMin]] \
                  [dbu_to_um [$die xMax]] [dbu_to_um [$die yMax]]]
  set obs "\n  OBS\n"
  foreach layer $layers {
    append obs "    LAYER $layer ;\n     $die_rect\n"
  }
  append obs "  END\n"
  set lef [string replace $lef {*}$range $obs]
  puts "Obstruction: [llength $layers] layers over the die, $die_rect"
  set channel [open $raw w]
  puts -nonewline $channel $lef
  close $channel

  foreach {net use} {VDD POWER VSS GROUND} {
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          incr straps
        }
      }
    }
    if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $lef -> pin]} {
      error "the abstract has no pin $net"
    }
    if {![string match "*USE $use ;*" $pin]} {
      error "pin $net of the abstract is not USE $use"
    }
    if {![regexp {LAYER M7 ;\n((?:\s+RECT [^\n]*\n)+)} "$pin\n" -> rects]} {
      error "pin $net of the abstract has no M7 shape"
    }
    set shapes [regexp -all {RECT} $rects]
    if {$shapes != $straps} {
      error "pin $net of the abstract has $shapes M7 shapes, the database $straps M7 straps"
    }
    puts "Pin $net: $shapes M7 straps, USE $use"
  }
  finish_view $raw [view_name .lef] "# %s"

  write_verilog $out_dir/netlist.v.raw
  finish_view $out_dir/netlist.v.raw [view_name .v] "// %s"
  write_verilog -include_pwr_gnd $out_dir/netlist_pg.v.raw
  finish_view $out_dir/netlist_pg.v.raw [view_name _pg.v] "// %s"

# ============================================================================
# Timing model of one corner
# ============================================================================

# Only the corner's own Liberty is loaded. With several corners in one
# session, write_timing_model gives the fast model the slow corner's
# clock-to-output delays, which would hide the hold margin at the top level.
} elseif {$step eq "liberty"} {
  set tag    $::env(VIEWS_CORNER)
  set corner [read_one_corner $tag]
  read_db $db_path
  read_spef -corner $corner [view_name _[string tolower $tag].spef]
  read_mode constraints/views.sdc
  report_worst_slack -max
  report_worst_slack -min

  set library ${design_name}_[string tolower $tag]
  set raw [view_name _[string tolower $tag].lib.raw]
  write_timing_model -library_name $library -cell_name $design_name $raw

  # OpenSTA writes the supply ports as signal inputs and leaves off the
  # semicolon that the Liberty syntax asks for after the cell area. The
  # supplies become pg_pins at the corner's voltage, as in the kit's own
  # Liberty, and the area gets its semicolon.
  set channel [open $raw]
  set text [read $channel]
  close $channel
  if {![regexp {\n  nom_voltage\s*: ([0-9.]+);\n} $text -> voltage]} {
    error "$raw: no nominal voltage"
  }
  set edits [list \
    {(\n  nom_voltage\s*: [0-9.]+;\n)} "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n" \
    {\n    pin\("VDD"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}\n} \
    "\n    pg_pin(\"VDD\") \{\n      pg_type : primary_power;\n      voltage_name : \"VDD\";\n    \}\n" \
    {\n    pin\("VSS"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}\n} \
    "\n    pg_pin(\"VSS\") \{\n      pg_type : primary_ground;\n      voltage_name : \"VSS\";\n    \}\n" \
    {\n(\s*area : [0-9.]+)[ \t]*;?[ \t]*\n} "\n\\1;\n"]
  foreach {pattern replacement} $edits {
    if {[regsub -all $pattern $text $replacement text] != 1} {
      error "$raw: expected one match of $pattern"
    }
  }
  set channel [open $raw w]
  puts -nonewline $channel $text
  close $channel
  finish_view $raw [view_name _[string tolower $tag].lib] "/* %s, corner $tag */"

# ============================================================================
# Constraints of one mode
# ============================================================================

# Every corner is loaded, so that the port delays take the register nearest
# the mean clock arrival at all three as their reference.
} elseif {$step eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  source $platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  define_corners slow typical fast
  foreach {tag corner} $corners {
    foreach file [liberty_files $tag] {
      read_liberty -corner $corner $file
    }
  }
  read_db $db_path
  foreach {tag corner} $corners {
    read_spef -corner $corner [view_name _[string tolower $tag].spef]
  }
  read_mode constraints/$mode.sdc

  set raw [view_name _$mode.sdc.raw]
  write_sdc -no_timestamp $raw
  finish_view $raw [view_name _$mode.sdc] "# %s"

# ============================================================================
# Read back
# ============================================================================

} elseif {$step eq "check"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef [view_name .lef]
  set master [[ord::get_db] findMaster $design_name]
  if {$master eq "NULL"} {
    error "[view_name .lef] holds no macro $design_name"
  }
  set signals 0
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      set layers [lsort -unique [lmap box [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]] {
        [$box getTechLayer] getName}]]
      lappend supplies [list [$mterm getName] [$mterm getSigType] $layers]
    } else {
      incr signals
    }
  }
  if {[lsort $supplies] ne {{VDD POWER M7} {VSS GROUND M7}}} {
    error "[view_name .lef]: supply pins $supplies, expected VDD and VSS on M7"
  }
  foreach supply $supplies {
    puts "LEF pin [lindex $supply 0]: [lindex $supply 1] on [lindex $supply 2]"
  }
  puts [format "LEF: %s, %.3f x %.3f um, %d signal pins, %d obstruction shapes" $design_name \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] $signals \
    [llength [$master getObstructions]]]

  foreach {tag corner} $corners {
    set library ${design_name}_[string tolower $tag]
    read_liberty [view_name _[string tolower $tag].lib]
    set cell [get_lib_cells $library/$design_name]
    set pins 0
    foreach port [get_lib_pins $library/$design_name/*] {
      if {![$port is_bus]} {
        incr pins
      }
    }
    set arc_sets [$cell timing_arc_sets]
    set arcs 0
    foreach arc_set $arc_sets {
      incr arcs [llength [$arc_set timing_arcs]]
    }
    if {$pins != $signals} {
      error "$library has $pins pins, the LEF $signals signal pins"
    }
    puts "Liberty $library: $pins pins, [llength $arc_sets] timing groups, $arcs arcs"
  }

} else {
  error "unknown step $step"
}

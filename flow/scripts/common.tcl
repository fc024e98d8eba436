# ----------------------------------------------------------------------------
# common.tcl
# Libraries, corners and helpers shared by the stages
# ----------------------------------------------------------------------------

set build_dir    $::env(FLOW_BUILD)
set results_dir  $build_dir/results
set reports_dir  $build_dir/reports
file mkdir $results_dir $reports_dir
set platform_dir $::env(PLATFORM_DIR)
set design_name  taupo_dtm

# ==== Libraries ====

set vt_tags {}
foreach flavour $::env(ASAP7_USE_VT) {
  lappend vt_tags [string map {SLVT SL LVT L RVT R} $flavour]
}
set primary_vt [lindex $vt_tags 0]

set sram_masters {fakeram7_256x34 fakeram7_128x64}

proc liberty_files {corner_tag} {
  global platform_dir vt_tags sram_masters
  set files {}
  foreach vt $vt_tags {
    set flavour [string map {SL SLVT L LVT R RVT} $vt]
    foreach {family date extension} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                     SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner_tag}_nldm_$date$extension
    }
  }
  # The SRAMs have a typical view only, which serves both corners.
  foreach sram $sram_masters {
    lappend files $platform_dir/lib/NLDM/$sram.lib
  }
  return $files
}

proc lef_files {} {
  global platform_dir vt_tags sram_masters
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_tags {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram $sram_masters {
    lappend files $platform_dir/lef/$sram.lef
  }
  return $files
}

# Slow is the setup corner and is read first, so that reports default to it.
proc read_corners {} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  # The platform's fast RVT view of the simple cells is a later release whose
  # arcs differ in name only.
  suppress_message STA 1111
  define_corners slow fast
  foreach file [liberty_files SS] {
    read_liberty -corner slow $file
  }
  foreach file [liberty_files FF] {
    read_liberty -corner fast $file
  }
}

proc set_flow_rules {} {
  global platform_dir
  set_dont_use [get_lib_cells $::env(FLOW_DONT_USE)]
  source $platform_dir/setRC.tcl
}

proc set_routing_rules {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock  M4-$::env(MAX_ROUTING_LAYER)
}

# Opens a stage's starting database with both corners and the given SDC.
proc open_stage {odb sdc} {
  read_corners
  read_db $odb
  set_flow_rules
  set_routing_rules
  if {$sdc ne ""} {
    read_sdc $sdc
  }
}

# ==== Scan flops ====

# Yosys maps every flop to DFFHQN, whose scan twin of the same drive is SDFH.
proc scan_master_name {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# ==== Records ====

# Writes a flat dict as a JSON object, quoting every value that is not a number.
proc write_record {path record} {
  set lines {}
  dict for {key value} $record {
    if {[string is double -strict $value]} {
      lappend lines "  \"$key\": $value"
    } else {
      lappend lines "  \"$key\": \"[string map {\" \\\"} $value]\""
    }
  }
  set channel [open $path w]
  puts $channel "\{\n[join $lines ",\n"]\n\}"
  close $channel
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# vt_mix.tcl
# Threshold voltage mix of the standard cells
# ----------------------------------------------------------------------------

set slvt_limit_pct 28.0
set rvt_floor_pct  30.0

# Counts logic cells by flavour. Taps, fillers and decaps are left out, and
# so are the SRAMs.
proc vt_mix {block} {
  set mix [dict create R 0 L 0 SL 0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr mix $flavour
    } else {
      dict incr mix other
    }
  }
  return $mix
}

proc vt_share {mix flavour} {
  set total [tcl::mathop::+ {*}[dict values $mix]]
  return [expr {$total ? 100.0 * [dict get $mix $flavour] / $total : 0.0}]
}

# Prints the table and returns 1 when the mix meets both limits.
proc vt_report {mix} {
  global slvt_limit_pct rvt_floor_pct
  set total [tcl::mathop::+ {*}[dict values $mix]]
  puts [format "%-8s %8s %8s" flavour cells share]
  foreach {flavour label} {R RVT L LVT SL SLVT other other} {
    puts [format "%-8s %8d %7.1f%%" $label [dict get $mix $flavour] [vt_share $mix $flavour]]
  }
  puts [format "%-8s %8d" total $total]
  set passed 1
  if {[vt_share $mix SL] > $slvt_limit_pct} {
    puts [format "Vt mix: SLVT %.1f%% is over %.0f%%" [vt_share $mix SL] $slvt_limit_pct]
    set passed 0
  }
  if {[vt_share $mix R] < $rvt_floor_pct} {
    puts [format "Vt mix: RVT %.1f%% is under %.0f%%" [vt_share $mix R] $rvt_floor_pct]
    set passed 0
  }
  if {$passed} {
    puts "Vt mix: within limits"
  }
  return $passed
}

# ==== Standalone check ====

# With VT_PLANT set, every cell that has an SLVT twin is moved to it in
# memory first, which the check must refuse.
if {[info exists ::env(VT_DB)]} {
  read_db $::env(VT_DB)
  set block [ord::get_db_block]
  if {[info exists ::env(VT_PLANT)]} {
    foreach inst [$block getInsts] {
      if {[regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} {
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL"} {
          $inst swapMaster $twin
        }
      }
    }
  }
  if {![vt_report [vt_mix $block]]} {
    exit 1
  }
}

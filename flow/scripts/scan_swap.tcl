# ----------------------------------------------------------------------------
# scan_swap.tcl
# Replaces every flop by its scan twin
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl

read_db $results_dir/2_2_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ==== Scan enable ====

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# ==== Swap ====

# The scan twin has two more pins, which odb's swapMaster refuses, so each
# flop is rebuilt under its own name with D, CLK and QN on the same nets.
# SI stays open until the chains are stitched after global placement.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_name [scan_master_name [$master getName]]
  if {$scan_name eq ""} {
    if {[regexp {^(DFF|SDFL|DHL|DLL)} [$master getName]]} {
      lappend refused "[$inst getName] ([$master getName])"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_unscanned"
  set scan [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
if {[llength $refused]} {
  error "flops without a scan twin: [join $refused {, }]"
}
global_connect

# ==== Record ====

# Utilization here is the one that global placement starts from, with every
# instance, taps and SRAMs included, over the core.
set instance_area 0.0
set scan_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[string match SDFH* [$master getName]]} {
    incr scan_count
  }
}
set core [$block getCoreArea]
set core_area [expr {[dbu_to_um [$core dx]] * [dbu_to_um [$core dy]]}]
set utilization [expr {100 * $instance_area / $core_area}]
puts [format "Swapped %d flops, %d scan flops, utilization %.2f%% at the start of global placement" \
  $swapped $scan_count $utilization]
write_record $reports_dir/scan.json [dict create \
  scan_flops           $scan_count \
  instance_area_um2    $instance_area \
  core_area_um2        $core_area \
  start_utilization_pct $utilization]

write_db $results_dir/2_3_scan.odb

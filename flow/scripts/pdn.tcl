# ----------------------------------------------------------------------------
# pdn.tcl
# Block power grid, M1 and M2 rails, M5 to M7 straps
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl

read_db $results_dir/2_1_floorplan.odb

# ==== Supplies ====

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==== Standard cell grid ====

# The M7 straps are the block's supply pins, where the chip's M8 lands.
# VDD and VSS alternate every half pitch, so that every SRAM is crossed by
# straps of both nets.
set m7_pitch   $::env(M7_STRAP_PITCH)
set m7_width   0.544
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart and the rule deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ==== SRAM grid ====

# The SRAM supply pins are M4 bars across the macro, reached by the M5 straps.
lassign $::env(MACRO_HALO) halo_x halo_y
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -orient {R0 MY MX R180} -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ==== Checks ====

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results_dir/2_2_pdn.odb

# ----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints, core_clk at 1.125 GHz
# ----------------------------------------------------------------------------

# ==== core_clk ====

create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ==== Mode ====

# Scan shift is off in functional mode, so the scan muxes pass D and the
# clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# ==== On-chip variation ====

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so their arcs carry twice the derate
# and their setup and hold checks 10% more. The early factor of a check
# derate scales the hold requirement, so both factors raise it.
set srams [get_lib_cells {*/fakeram7_256x34 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams
set_timing_derate -early 1.10 -cell_check $srams
set_timing_derate -late  1.10 -cell_check $srams

# ==== Boundary ====

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ==== Port delays ====

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# s_axis, west edge
set s_axis_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}]
set_input_delay  {*}$outside -max 400 $s_axis_inputs
set_input_delay  {*}$outside -min 0   $s_axis_inputs
set_output_delay {*}$outside -max 355 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0   [get_ports s_axis_tready]

# m_axis, east edge
# m_axis_tready loads the output register and its skid buffer in the cycle
# it arrives, so it keeps a full single-cycle budget with no exception.
set m_axis_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast}]
set_input_delay  {*}$outside -max 400 [get_ports m_axis_tready]
set_input_delay  {*}$outside -min 0   [get_ports m_axis_tready]
set_output_delay {*}$outside -max 355 $m_axis_outputs
set_output_delay {*}$outside -min 0   $m_axis_outputs

# Reset and scan, south edge
set south_inputs [get_ports {core_rst_n scan_en scan_in[*]}]
set_input_delay  {*}$outside -max 400 $south_inputs
set_input_delay  {*}$outside -min 0   $south_inputs
set_output_delay {*}$outside -max 355 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

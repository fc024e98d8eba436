# ----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints, core_clk at 200 MHz
# ----------------------------------------------------------------------------

# ==== core_clk ====

set shift_period 5000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ==== Mode ====

# scan_en is left free, so that its own paths into the scan flops and the
# clock gates' test enables are timed at the tester budgets below, for the
# switch between shift and capture, beside the shift paths themselves.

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
set input_budget  [expr {0.45 * $shift_period}]
set output_budget [expr {0.40 * $shift_period}]

# Tester side, all edges
set tester_inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max $input_budget  $tester_inputs
set_input_delay  {*}$outside -min 0              $tester_inputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0              [all_outputs]

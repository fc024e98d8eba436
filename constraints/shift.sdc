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

# The tester holds scan_en high for the whole shift, which selects SI on every
# scan flop and forces every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# ==== On-chip variation ====

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeram7_128x64}]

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

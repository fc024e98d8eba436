# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree and timing repair
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl
source flow/scripts/clock_tree.tcl

open_stage $results_dir/3_4_detail_place.odb constraints/flow.sdc

set block [ord::get_db_block]

# ==== Buffers ahead of the tree ====

# The builder treats any buffer on the clock like a clock gate: it reaches
# the buffer from the root through its tree and balances its branch against
# the others. The SRAM clock pins, the ungated registers (in groups by place),
# the clock gates' outputs and the clock pin get buffers of their own before
# the tree is built.
buffer_clock_gates $block
buffer_sram_clocks $block
group_ungated_registers $block core_clk 25
buffer_clock_input $block core_clk
detailed_placement

# ==== Tree ====

# The platform models every wire at M2 to M3 resistance. The trunk is routed
# on M5 to M7 (19 ohm/um on M5 against about 51 on the lower layers), so the
# tree is built and timed with the M5 model.
set_wire_rc -clock -layer M5

# Buffers: LVT for a fast, low-variation tree; the flops themselves stay RVT.
# Leaves at most 20 sinks in 25 um, so that the clock-pin slew stays well
# under the 60 ps limit at typical.
set clock_buffers [list BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L]
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 25 \
  -distance_between_buffers 60 \
  -repair_clock_nets

# ==== Stray registers and late branches ====

lower_trunk_sinks $block core_clk
trim_late_branches $block 10 60
estimate_parasitics -placement

# ==== Constraints against the built tree ====

# The port delays take their reference from the mean arrival at the
# registers, which only exists once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency_summary "after the tree"

# ==== Legalization of the tree buffers ====

detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ==== Timing repair ====

# Setup first at the slow corner, then hold at every corner with a margin for
# the difference between placement estimates and extracted wires. Hold buffers
# are BUFx2 in the primary flavour.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin 12 -max_buffer_percent 10 \
  -max_utilization 75
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency_summary "after repair"

write_db $results_dir/4_1_cts.odb

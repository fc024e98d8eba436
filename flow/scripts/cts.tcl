# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree, SRAM clock pins on the register tree, timing repair
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl
source flow/scripts/clock_tree.tcl

open_stage $results_dir/3_4_detail_place.odb constraints/flow.sdc

set block [ord::get_db_block]

# ==== SRAM clock pins off the tree ====

# The tree builder puts macros on a tree of their own and balances it coarsely
# against the registers. The SRAM clock pins are taken off before the tree and
# hung on the nearest leaf of the register tree after it.
set sram_sources [detach_sram_clocks $block]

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

# ==== SRAM clock pins on the register tree ====

attach_sram_clocks $block $sram_sources

# ==== Ungated branch ====

# Leaf buffers by place for the ungated registers, then the balancer's delay
# buffers off their branch.
split_ungated_leaves $block core_clk 25
trim_ungated_branch $block core_clk 20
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

# ----------------------------------------------------------------------------
# flow.sdc
# Implementation constraints, functional mode with scan_en free
# ----------------------------------------------------------------------------

# Paths are taken from the project root, as sign-off reads them.
source constraints/func.sdc

# ==== Scan enable ====

# Release the functional case analysis, so that placement, repair and hold
# fixing also see the scan shift paths and the scan_en fan-out.
unset_case_analysis [get_ports scan_en]

# scan_en is static in functional use and settles within the 5 ns shift
# period in test. The flow gives it three functional cycles, which is still
# tighter than the shift budget, and keeps its hold check at the launch edge.
set_multicycle_path 3 -setup -from [get_ports scan_en]
set_multicycle_path 2 -hold  -from [get_ports scan_en]

# ==== Repair limits ====

# A fanout limit makes the resizer build trees for scan_en, the reset leaves
# and the clock gate enables, where slew repair alone strings repeaters in a
# chain along the net.
set_max_fanout 24 [current_design]

# ==== After the clock tree ====

# Once the tree is built, this file must be sourced again with
# ::clock_tree_built set to 1 and before timing repair, so that the port
# delays take their reference pin from the built tree.

# ----------------------------------------------------------------------------
# base.toml
# Routed, repaired and filled block before recovery
# ----------------------------------------------------------------------------

[files]
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

# The ECO only adds hold buffers and resizes cells on the routed block, and
# a resized cell may move, so placement is not held.
[frozen]
start = "build/flow/results/5_2_route.odb"
keep  = ["logic", "clock_tree", "pins", "outline"]

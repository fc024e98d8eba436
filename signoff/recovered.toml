# ----------------------------------------------------------------------------
# recovered.toml
# Base block after the leakage recovery swap
# ----------------------------------------------------------------------------

[files]
odb = "build/flow/results/7_recovered.odb"
gds = "build/flow/results/7_recovered.gds"

# The recovery only swaps cells to a higher threshold flavour of the same
# footprint, off the clock network, on the signed-off base block.
[frozen]
start  = "build/flow/results/6_final.odb"
keep   = ["logic", "placement", "clock_tree", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]

# The LEF abstract is committed under views/ and held to the one that make
# views builds from this block. A clean rebuild repeats the abstract exactly,
# but not the detailed route, so the timing models, netlists and SPEF are
# built by make views beside the GDS and are not committed.
[[rebuilt]]
committed = "views/taupo_dtm.lef"
built     = "build/flow/views/taupo_dtm.lef"

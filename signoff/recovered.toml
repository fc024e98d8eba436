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

# Hand-off views, committed under views/ and held to the ones that make views
# builds from this block.
[[rebuilt]]
committed = "views/taupo_dtm.lef"
built     = "build/flow/views/taupo_dtm.lef"

[[rebuilt]]
committed = "views/taupo_dtm_ss.lib"
built     = "build/flow/views/taupo_dtm_ss.lib"

[[rebuilt]]
committed = "views/taupo_dtm_tt.lib"
built     = "build/flow/views/taupo_dtm_tt.lib"

[[rebuilt]]
committed = "views/taupo_dtm_ff.lib"
built     = "build/flow/views/taupo_dtm_ff.lib"

# ----------------------------------------------------------------------------
# taupo_dtm.toml
# Sign-off configuration of the Taupo-DTM hard macro
# ----------------------------------------------------------------------------

include = ["signoff/taupo_dtm.limits.toml", "signoff/power_sources.toml", "signoff/$variant.toml"]
name = "taupo_dtm-$variant"
design = "design.json"
patience = 4

# base: routed, repaired and filled; recovered: its threshold swap
[vars]
variant = "base"

[files]
synth = "build/flow/results/1_synth.v"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops and are stitched into eight chains after placement"

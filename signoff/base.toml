# ----------------------------------------------------------------------------
# base.toml
# Routed, repaired and filled block before recovery
# ----------------------------------------------------------------------------

[files]
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

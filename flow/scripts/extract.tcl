# ----------------------------------------------------------------------------
# extract.tcl
# Parasitic extraction of a routed database to SPEF
# ----------------------------------------------------------------------------

# Extraction runs in a session of its own, because extract_parasitics drops
# the router's patches from the database that a later write would keep out
# of the DEF and GDS.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).part
file rename -force $::env(EXTRACT_SPEF).part $::env(EXTRACT_SPEF)

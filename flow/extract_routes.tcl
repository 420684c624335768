# ============================================================================
# extract_routes.tcl : parasitics of the routed database, written as SPEF
# ============================================================================

# extract_parasitics rewrites the routed wires and drops the router's
# patches, so it runs in a session of its own that writes no database.
source [file dirname [info script]]/open_stage.tcl

# The kit has one set of extraction rules, which serves at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)

# ============================================================================
# setup_after_hold.tcl : setup at SS after the FF hold repair on the routes
# ============================================================================

# Run with CORNERS=slow after route_repair.tcl and hold_repair_fast.tcl.
source [file dirname [info script]]/open_corners.tcl
source [file dirname [info script]]/netlist_diff.tcl

set block      [ord::get_db_block]
set report_dir $::env(STAGE_DIR)

source [file dirname [info script]]/routed_timing.tcl

# Hold buffers placed with the FF view can fall on paths that bind at SS.
# Buffer removal would undo the FF repair, which this session cannot see.
# The same setup margin as in route_repair.tcl.
repair_timing -setup -repair_tns 100 -skip_buffer_removal -setup_margin $::env(SETUP_MARGIN_PS)
puts [format "after setup repair: setup %.1f ps at SS, hold %.1f ps at SS" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow]]

netlist_diff_write $block $::env(NETLIST_STATE) $::env(NETLIST_DIFF)
netlist_state_write $block $::env(NETLIST_DIFF).expected

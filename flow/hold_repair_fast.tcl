# ============================================================================
# hold_repair_fast.tcl : hold repair with the FF view alone
# ============================================================================

# Run with CORNERS=fast, after the SS session of the stage: in the clock
# stage after clock_repair.tcl, with placement parasitics, and in the route
# repair after route_repair.tcl, with the SPEF of the routed database in
# ROUTED_SPEF. On the routed database it runs once a mode, each with its
# own SDC_FILE, since the shift mode counts the AXI4-Lite inputs from
# another reference. Setup is seen here only at FF; the SS session that
# follows repairs setup again without removing buffers.
source [file dirname [info script]]/open_corners.tcl

set block      [ord::get_db_block]
set report_dir $::env(STAGE_DIR)

# The parasitics before the constraints (timing_setup.tcl says why), and the
# SPEF again after them, since a load that the constraints set is timed
# wrongly until it is read again.
set ::clock_tree_built 1
if {[info exists ::env(ROUTED_SPEF)]} {
  read_spef -corner fast $::env(ROUTED_SPEF)
  set ::timing_parasitics read
} else {
  set ::timing_parasitics placement
}
source [file dirname [info script]]/timing_setup.tcl
if {[info exists ::env(ROUTED_SPEF)]} {
  read_spef -corner fast $::env(ROUTED_SPEF)
} else {
  estimate_parasitics -placement
}

puts [format "before FF hold repair (%s): hold %.1f ps, %d endpoints" \
  [file tail $::env(SDC_FILE)] [sta::worst_slack -min -corner fast] [sta::endpoint_violation_count min]]
# The cap is the stage's; reaching it ends the repair, not the stage.
if {[catch {repair_hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "hold repair stopped at its buffer cap: $message"
}
puts [format "after FF hold repair (%s): hold %.1f ps, %d endpoints" \
  [file tail $::env(SDC_FILE)] [sta::worst_slack -min -corner fast] [sta::endpoint_violation_count min]]

write_db $::env(OUTPUT_DB)

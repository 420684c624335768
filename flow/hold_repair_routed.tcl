# ============================================================================
# hold_repair_routed.tcl : hold repair with the FF view alone, on the routes
# ============================================================================

# Run with CORNERS=fast, after route_repair.tcl. Setup is seen here only at
# FF; setup_after_hold.tcl then repairs setup at SS again without removing
# buffers. It differs from hold_repair_fast.tcl, the clock stage's FF
# session, in reading the SPEF before the constraints as well as after, so
# that the port budgets' reference register is picked from the routed
# arrivals (see route_repair.tcl). Its repair lines repeat those of
# hold_repair_fast.tcl, so that the clock stage's inputs, and with them the
# databases built from them, stay unchanged; the two are to be merged when
# the clock stage is built again.
source [file dirname [info script]]/open_corners.tcl

set block      [ord::get_db_block]
set report_dir $::env(STAGE_DIR)

read_spef -corner fast $::env(ROUTED_SPEF)
set ::clock_tree_built 1
source [file dirname [info script]]/timing_setup.tcl
read_spef -corner fast $::env(ROUTED_SPEF)

puts [format "before FF hold repair: hold %.1f ps, %d endpoints" \
  [sta::worst_slack -min -corner fast] [sta::endpoint_violation_count min]]
# The cap is the stage's; reaching it ends the repair, not the stage.
if {[catch {repair_hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "hold repair stopped at its buffer cap: $message"
}
puts [format "after FF hold repair: hold %.1f ps, %d endpoints" \
  [sta::worst_slack -min -corner fast] [sta::endpoint_violation_count min]]

write_db $::env(OUTPUT_DB)

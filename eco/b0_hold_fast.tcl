# ============================================================================
# b0_hold_fast.tcl : B0 hold repair with the FF view alone
# ============================================================================

# Run with CORNERS=fast after b0_repair.tcl. Setup is seen here only at FF;
# b0_setup.tcl then repairs setup at SS again without removing buffers.
source [file dirname [info script]]/b0_common.tcl
source $flow_dir/open_corners.tcl
source $flow_dir/netlist_diff.tcl

set block [ord::get_db_block]

b0_timing $block fast

b0_freeze_clock_tree $block

puts [format "before FF hold repair (%s): hold %.1f ps, %d endpoints" \
  [file tail $::env(SDC_FILE)] [sta::worst_slack -min -corner fast] [sta::endpoint_violation_count min]]
if {[catch {repair_hold -hold_margin $::env(B0_HOLD_MARGIN_PS)} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "hold repair stopped at its buffer cap: $message"
}
puts [format "after FF hold repair (%s): hold %.1f ps, %d endpoints" \
  [file tail $::env(SDC_FILE)] [sta::worst_slack -min -corner fast] [sta::endpoint_violation_count min]]

b0_release
write_db $::env(OUTPUT_DB)

# ============================================================================
# route_detail_again.tcl : detailed routing of the repaired database, all
# nets on their global routes
# ============================================================================

# Reads the database that route_reroute.tcl wrote: the touched nets have new
# guides from the incremental global routing, and every other net keeps the
# guides of the global route stage. This script destroys the wires of every
# net and routes the whole block in detail again, in a session of its own.
#
# Why not only the touched nets: in Run 12 and Run 13 the router, routing the
# touched nets among the standing wires, stopped four times in its third pass
# with DRT-1231 (a pin without access point), each time on a scan pin of a
# net that the repairs had not touched. The retries of Run 13, in the same
# session with the named net unrouted too, stopped on other scan pins. Each
# of those passes took as long as a pass of the full routing (31 minutes for
# the first), so routing everything again costs about the same time.
source [file dirname [info script]]/open_stage.tcl

set block      [ord::get_db_block]
set report_dir $::env(STAGE_DIR)

# Every net with two or more pins must have guides, or the router leaves it
# open.
set destroyed 0
set unguided  {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  if {[$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "route_detail_again: [llength $unguided] nets have no guides, first [lindex $unguided 0]"
}
puts "route_detail_again: wires of $destroyed nets destroyed"

# The same layers as in detail_route.tcl. This is the last routing, so the
# cap on the router's passes is higher than there: the passes after the
# fourth work only where violations remain.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -verbose 1

check_antennas -report_file $report_dir/antenna.rpt

global_connect
set legal_placement 1
source [file dirname [info script]]/check_supply.tcl

write_db $::env(OUTPUT_DB)

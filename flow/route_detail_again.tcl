# ============================================================================
# route_detail_again.tcl : detailed routing of the nets that the route
# repair touched
# ============================================================================

# Reads the database that route_reroute.tcl wrote, with the touched nets'
# wires destroyed and their guides in place, and routes in detail.
#
# The router can stop with DRT-1231 on a pin that has no access point, on a
# net that the repairs did not touch: in Run 12 it stopped in its third pass
# on u_request_splitter.t_entry[1][284]_reg/SE. The Makefile then lists
# that pin in EXTRA_PINS and runs this script again, at most three times in
# all, each time in a new session from the same database. In Run 13 the
# retries ran on in the session of the failed one, and each began with more
# violations than the one before (2,595, 4,100 and 5,584 after the first
# pass), though each had only one more net without wires.
source [file dirname [info script]]/open_stage.tcl

set block      [ord::get_db_block]
set report_dir $::env(STAGE_DIR)

# The wires of the nets of the pins named by earlier attempts
if {[info exists ::env(EXTRA_PINS)] && [file exists $::env(EXTRA_PINS)]} {
  set handle [open $::env(EXTRA_PINS)]
  while {[gets $handle pin_name] >= 0} {
    if {[string trim $pin_name] eq ""} continue
    # The router names the pin as the database does, with its brackets
    # escaped.
    set slash [string last / $pin_name]
    set inst  [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "route_detail_again: $pin_name names no cell of the database"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route_detail_again: $pin_name has no net"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getGuides]] == 0} {
      error "route_detail_again: [$net getName] of $pin_name has no guides"
    }
    puts "route_detail_again: wires of [$net getName] destroyed for $pin_name"
  }
  close $handle
}

# The same cap on the router's passes as in detail_route.tcl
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

# ============================================================================
# route_reroute.tcl : the repairs applied to the routed database, the
# changed cells legalized and their nets rerouted
# ============================================================================

# The incremental global router reroutes only nets that are made, or whose
# pins move, while it watches. The repairs ran in sessions of one corner
# each, so their changes are applied here, to the routed database, after the
# router has started.
source [file dirname [info script]]/open_stage.tcl
source [file dirname [info script]]/netlist_diff.tcl

set block      [ord::get_db_block]
set report_dir $::env(STAGE_DIR)

remove_fillers
global_route -start_incremental
set touched [dict create]
foreach net [netlist_diff_apply $block $::env(NETLIST_DIFF)] {
  dict set touched [$net getName] $net
}
global_connect
netlist_state_check $block $::env(NETLIST_DIFF).expected

# Cells that the diff makes, resizes or moves
set changed [dict create]
set handle [open $::env(NETLIST_DIFF)]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] in {A R M}} {
    dict set changed [lindex $line 1] [lindex $line 0]
  }
}
close $handle
set counts [dict create A 0 R 0 M 0]
foreach kind [dict values $changed] {
  dict incr counts $kind
}
puts "cells new, resized and moved by the repairs: [dict get $counts A], [dict get $counts R], [dict get $counts M]"

# Only the changed cells move in legalization: the others are locked around
# it, so that their routes stand. On Run 08's routed database the
# legalization moved every cell it could, and 26,296 nets lost their wires.
set locked {}
set place_before [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $changed $name]} {
    dict set place_before $name [$inst getLocation]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "cells locked for legalization: [llength $locked]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set legalized 0
dict for {name location} $place_before {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $location} {
    incr legalized
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "changed cells moved again by legalization: $legalized"
puts "nets rerouted: [dict size $touched]"

global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

# The router takes the wires of the nets that it reroutes. Every touched net
# must have guides now, or detailed routing leaves it open.
set unguided 0
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "$unguided rerouted nets have no global route guides"
}

# The same cap on the router's passes as in detail_route.tcl. The router
# can stop with DRT-1231 on a pin that has no access point, on a net that
# the repairs did not touch: in Run 12 it stopped in its third pass on
# u_request_splitter.t_entry[1][284]_reg/SE. The wires of that pin's net are
# then destroyed as well and the routing runs again, up to three times; any
# other error ends the stage.
set_routing_layers -signal M2-M7 -clock M4-M7
proc reroute_detailed {} {
  detailed_route \
    -output_drc $::env(STAGE_DIR)/route_drc.rpt \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -verbose 1
}
set reroute_attempt 0
while 1 {
  incr reroute_attempt
  set route_output ""
  if {![catch {tee -variable route_output reroute_detailed} message]} break
  if {$reroute_attempt >= 3 || $message ne "DRT-1231"
      || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_output -> pin_name]} {
    error $message
  }
  # The router names the pin as the database does, with its brackets escaped.
  set slash [string last / $pin_name]
  set inst  [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "DRT-1231 names $pin_name, whose cell is not in the database"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {$net eq "NULL"} {
    error "DRT-1231 names $pin_name, which has no net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "reroute: DRT-1231 on $pin_name, wires of [$net getName] destroyed, routing again"
}

check_antennas -report_file $report_dir/antenna.rpt

global_connect
set legal_placement 1
source [file dirname [info script]]/check_supply.tcl

write_db $::env(OUTPUT_DB)

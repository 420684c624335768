# ============================================================================
# route_reroute.tcl : setup after the FF hold repair, legalization of the
# changed cells and rerouting of their nets
# ============================================================================

# Run with CORNERS=slow after route_repair.tcl and hold_repair_fast.tcl.
source [file dirname [info script]]/open_corners.tcl

set block      [ord::get_db_block]
set report_dir $::env(STAGE_DIR)

set ::clock_tree_built 1
source [file dirname [info script]]/timing_setup.tcl

read_spef -corner slow $::env(ROUTED_SPEF)

# Hold buffers placed with the FF view can fall on paths that bind at SS.
# Buffer removal would undo the FF repair, which this session cannot see.
repair_timing -setup -repair_tns 100 -skip_buffer_removal
puts [format "after setup repair: setup %.1f ps at SS, hold %.1f ps at SS" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow]]

# Each cell's place and master on the routed database
set before [dict create]
set handle [open $::env(CELLS_BEFORE)]
while {[gets $handle line] >= 0} {
  lassign $line name x y master
  dict set before $name [list $x $y $master]
}
close $handle
if {[dict size $before] == 0} {
  error "no cells read from $::env(CELLS_BEFORE)"
}

# Only new and resized cells move in legalization: the others are locked
# around it, so that their routes stand. On Run 08's routed database the
# legalization moved every cell it could, and 26,296 nets lost their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "cells locked for legalization: [llength $locked]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched [dict create]
set changed [dict create new 0 moved 0 resized 0]
foreach inst [$block getInsts] {
  set name  [$inst getName]
  set state [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $before $name]} {
    dict incr changed new
  } elseif {[dict get $before $name] eq $state} {
    continue
  } elseif {[lindex [dict get $before $name] 2] ne [lindex $state 2]} {
    dict incr changed resized
  } else {
    dict incr changed moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "cells new, resized and moved: [dict get $changed new], [dict get $changed resized], [dict get $changed moved]"
puts "nets rerouted: [dict size $touched]"

# The nets of changed cells lose their wires. The repairs ran in earlier
# sessions, so the incremental router has not seen them: each pin of a
# touched net is connected again after the router starts, which marks the
# net for rerouting. The router keeps the wires of untouched nets.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -start_incremental
foreach net [dict values $touched] {
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

# Every touched net must have guides now, or detailed routing leaves it open.
set unguided 0
foreach net [dict values $touched] {
  if {[$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "$unguided rerouted nets have no global route guides"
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

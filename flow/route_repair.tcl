# ============================================================================
# route_repair.tcl : hold and setup repair on the extracted routes
# ============================================================================

source [file dirname [info script]]/open_corners.tcl

set block      [ord::get_db_block]
set report_dir $::env(STAGE_DIR)

set ::clock_tree_built 1
source [file dirname [info script]]/timing_setup.tcl

# ============================================================================
# Parasitics
# ============================================================================

# The SPEF comes from extract_routes.tcl, in a session that writes no
# database, since extraction drops the router's patches.
read_spef -corner slow $::env(ROUTED_SPEF)
read_spef -corner fast $::env(ROUTED_SPEF)

set hold_before  [sta::worst_slack -min -corner fast]
set setup_before [sta::worst_slack -max -corner slow]
puts [format "before repair: setup %.1f ps at SS, hold %.1f ps at FF, %.1f ps at SS" \
  $setup_before $hold_before [sta::worst_slack -min -corner slow]]

# ============================================================================
# Repair
# ============================================================================

# Each cell's place and master before the repair, so that the nets of new,
# resized and moved cells can be found after it
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Slew and capacitance first: Run 07 left 91 pins over the 320 ps slew
# limit at SS on its extracted routes.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
# On Run 08's routed database the repair reached a cap of 10% new buffers
# (6,774) with 2.4 ns of hold miss left in the flow's view, and the cap's
# error (RSZ-0060) stopped the stage. The cap is 20%, and reaching it ends
# the repair without ending the stage; what is left is for sign-off to judge.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "hold repair stopped at its buffer cap: $message"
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

# The router keeps the wires of untouched nets, so only the nets on changed
# cells lose theirs.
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
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "cells new, resized and moved: [dict get $changed new], [dict get $changed resized], [dict get $changed moved]"
puts "nets rerouted: [dict size $touched]"

global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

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

write_db $report_dir/10_route_repair.odb

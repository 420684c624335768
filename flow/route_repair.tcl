# ============================================================================
# route_repair.tcl : slew, setup and SS hold repair on the extracted routes
# ============================================================================

# Run with CORNERS=slow. hold_repair_fast.tcl then repairs hold with the FF
# view alone, setup_after_hold.tcl repairs setup at SS again and writes what
# the three sessions changed, and route_reroute.tcl applies that to the
# routed database, legalizes and reroutes.
source [file dirname [info script]]/open_corners.tcl

set block      [ord::get_db_block]
set report_dir $::env(STAGE_DIR)

# ============================================================================
# Parasitics and constraints
# ============================================================================

source [file dirname [info script]]/routed_timing.tcl

puts [format "before repair: setup %.1f ps at SS, hold %.1f ps at SS" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow]]

# The cells and their connections on the routed database, against which
# setup_after_hold.tcl writes the changes of the three repair sessions
source [file dirname [info script]]/netlist_diff.tcl
netlist_state_write $block $::env(NETLIST_STATE)

# ============================================================================
# Repair
# ============================================================================

# Slew and capacitance first: Run 07 left 91 pins over the 320 ps slew
# limit at SS on its extracted routes.
repair_design
# Setup is repaired to a margin over the flow's extraction: in Run 16 the
# repair brought u_address_translator.s_turn_next[1]_reg/D to +0.7 ps here,
# and sign-off read -3.8 ps there after the routing of every net again.
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN_PS)
# On Run 08's routed database the repair reached a cap of 10% new buffers
# (6,774) with 2.4 ns of hold miss left in the flow's two-corner view, and
# the cap's error (RSZ-0060) stopped the stage. Reaching the cap ends the
# repair without ending the stage; what is left is for sign-off to judge.
if {[catch {repair_hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "hold repair stopped at its buffer cap: $message"
}
puts [format "after repair: setup %.1f ps at SS, hold %.1f ps at SS" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow]]

write_db $::env(OUTPUT_DB)

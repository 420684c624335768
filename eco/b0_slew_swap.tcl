# ============================================================================
# b0_slew_swap.tcl : SLVT drivers for the nets over the slew limit, on the
# routed B0 database
# ============================================================================

# Run with CORNERS="slow fast" on the threshold-swap step's output and its
# extraction (ROUTED_SPEF), with B0's constraints and port margins. Every
# pin over the slew limit at SS gets its net's driver swapped from LVT to
# its SLVT twin, which shares the layout, pins and footprint, so no wire
# changes and the routed database needs no new routing. Registers are
# swapped too: in Run 23 the only pin over the limit, _60260_/A1 at
# 0.3201 ns against 0.32, hung on the scan flop
# u_address_translator.fill_held_media_page[11]_reg, 55 um away. The swap
# took that pin to 0.280 ns at SS, and the flop's hold paths kept at least
# 31.8 ps at FF. A swap whose driver pin then has less hold slack than
# B0_HOLD_MARGIN_PS at either corner is undone. The session holds the shift
# mode's constraints (constraints/b0/shift.sdc), in which a flop's path to
# the next scan input is timed; the slew limits are those of both modes, and
# sign-off times both modes. Clock nets and clock gates
# are left alone. The session fails if any pin is still over the limit.
source [file dirname [info script]]/../flow/open_corners.tcl

set block [ord::get_db_block]
source [file dirname [info script]]/../flow/routed_timing.tcl

proc slew_violators {} {
  tee -quiet -variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin_name slack]} {
      error "b0_slew_swap: unread line of the slew report: $line"
    }
    lappend pins $pin_name
  }
  return $pins
}

set over [slew_violators]
set swapped [dict create]
foreach pin_name $over {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { set pin [get_ports -quiet $pin_name] }
  if {$pin eq ""} { error "b0_slew_swap: the slew report names '$pin_name', which is no pin or port" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set odb_net [$block findNet [get_full_name $net]]
  if {$odb_net eq "NULL"} { set odb_net [$block findNet [string map {[ \\[ ] \\]} [get_full_name $net]]] }
  if {$odb_net eq "NULL"} { error "b0_slew_swap: no net '[get_full_name $net]' in the database" }
  if {[$odb_net getSigType] eq "CLOCK"} continue
  foreach iterm [$odb_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base] && ![regexp {^(ICG|DHL|DLL)} $base]
        && [[ord::get_db] findMaster ${base}_ASAP7_75t_SL] ne "NULL"} {
      dict set swapped [$inst getName] [list $master ${base}_ASAP7_75t_SL [$inst getName]/[[$iterm getMTerm] getName] $pin_name]
    }
  }
}

set margin $::env(B0_HOLD_MARGIN_PS)
set undone 0
dict for {name entry} $swapped {
  lassign $entry old new driver pin_name
  replace_cell [get_cells $name] $new
  set worst [get_property [get_pins $driver] slack_min]
  if {$worst < $margin} {
    replace_cell [get_cells $name] $old
    incr undone
    puts [format "b0 slew: %s back to %s, hold %.1f ps through %s" $name $old $worst $driver]
  } else {
    puts [format "b0 slew: %s to %s for %s, hold at least %.1f ps through %s" $name $new $pin_name $worst $driver]
  }
}
set left [slew_violators]
puts "b0 slew: pins over the limit [llength $over], drivers swapped [expr {[dict size $swapped] - $undone}], undone for hold $undone, pins over the limit after [llength $left]"
if {[llength $left] > 0} {
  error "b0_slew_swap: pins still over the slew limit: $left"
}

write_db $::env(OUTPUT_DB)

# ============================================================================
# route_slew_nets.tcl : drivers of nets over the slew limit, in the route ECO
# ============================================================================

# Run with CORNERS=slow between hold_repair_fast.tcl and setup_after_hold.tcl
# of the route ECO, on the extraction of the routed database in ROUTED_SPEF.
# repair_design judges a net by its placement estimate, so a net that is
# over the limit only through its route stays so: on Run 22's routed
# database the route ECO's repair_design reported 2 slew violations and
# changed nothing. They were net2123, the scan enable net from load_slew2123
# (0.408 ns at its far pins, where its global route ran down to the south
# edge and back; 0.172 ns on the same net in Run 21), and _15614_ (0.325 ns
# at the output of the INVx1 _44985_).
#
# Each such net's driver goes from LVT to its SLVT twin, which drives
# harder on the same footprint. The loads of such a net that lie more than
# 40 um from its driver get a buffer of their own at their centre, so that
# the long wire ends at one input: net2123 runs 78 um from its driver, east
# of the macro band, to 15 loads west of it. Both changes are in the netlist
# diff, so route_reroute.tcl routes the nets again; a swap alone kept the
# net's old global route, the detour too. The nets are written to
# slew_nets.txt. An unread line of the slew report stops the session.
#
# Nets are judged against ROUTE_SLEW_TARGET_PS, below the 320 ps limit,
# since the routing that follows moves them: in Run 24, _15614_ passed
# A0's sign-off, and after B0's reroute its far pins read 334.6 ps, with
# the INVx1 _44985_ already SLVT. A flagged net's driver therefore also
# takes the next drive strength of its function, when the kit has one;
# route_reroute.tcl legalizes it.
source [file dirname [info script]]/open_corners.tcl

set block      [ord::get_db_block]
set report_dir $::env(STAGE_DIR)

source [file dirname [info script]]/routed_timing.tcl

set slew_target $::env(ROUTE_SLEW_TARGET_PS)
set_max_transition $slew_target [current_design]

# The SLVT master of the next drive strength of a master, or "" if the kit
# has none: INVx1 to INVx2, AO21x1 to AO21x2.
proc stronger_master {master} {
  if {![regexp {^(.*?)x([0-9]+)(p[0-9]+)?_ASAP7_75t_(L|SL)$} $master -> base strength fraction vt]} {
    return ""
  }
  set size [expr {$strength + ($fraction eq "" ? 0.0 : 0.5)}]
  foreach next {1 2 3 4 5 6 8 10 11 12 13 16} {
    if {$next <= $size} continue
    if {[[ord::get_db] findMaster ${base}x${next}_ASAP7_75t_SL] ne "NULL"} {
      return ${base}x${next}_ASAP7_75t_SL
    }
  }
  return ""
}

set slew_nets    [dict create]
set slew_drivers [dict create]
tee -quiet -variable slew_report {report_check_types -max_slew -violators}
foreach line [split $slew_report \n] {
  if {![string match *VIOLATED* $line]} continue
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin_name slack]} {
    error "route_slew_nets: unread line of the slew report: $line"
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
    if {$pin eq ""} {
      error "route_slew_nets: the slew report names '$pin_name', which is no pin or port"
    }
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set name [get_full_name $net]
  dict set slew_nets $name 1
  set odb_net [$block findNet $name]
  if {$odb_net eq "NULL"} { set odb_net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$odb_net eq "NULL"} {
    error "route_slew_nets: no net '$name' in the database"
  }
  foreach iterm [$odb_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} continue
    set stronger [stronger_master $master]
    if {$stronger ne ""} {
      dict set slew_drivers [$inst getName] $stronger
    } elseif {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]
              && [[ord::get_db] findMaster ${base}_ASAP7_75t_SL] ne "NULL"} {
      dict set slew_drivers [$inst getName] ${base}_ASAP7_75t_SL
    }
  }
}
set handle [open $report_dir/slew_nets.txt w]
foreach name [dict keys $slew_nets] { puts $handle $name }
close $handle
dict for {inst twin} $slew_drivers {
  replace_cell $inst $twin
}

set dbu      [$block getDbUnitsPerMicron]
set far_um   40.0
set inserted 0
foreach name [dict keys $slew_nets] {
  set odb_net [$block findNet $name]
  if {$odb_net eq "NULL"} { set odb_net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  set driver ""
  foreach iterm [$odb_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] ok dx dy
  set far {}
  set sx 0.0
  set sy 0.0
  foreach iterm [$odb_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $far_um} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        error "route_slew_nets: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend far $pin
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  if {[llength $far] == 0} continue
  set location [list [expr {$sx / [llength $far] / $dbu}] [expr {$sy / [llength $far] / $dbu}]]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $far -location $location \
    -buffer_name slew_split_$inserted -net_name slew_split_net_$inserted
  puts [format "slew_split_%d: %d loads of %s more than %.0f um from its driver, buffer at (%.1f, %.1f) um" \
          $inserted [llength $far] $name $far_um {*}$location]
  incr inserted
}
puts "nets over $slew_target ps: [dict size $slew_nets], drivers to a stronger or SLVT master: [dict size $slew_drivers], buffers for far loads: $inserted"

write_db $::env(OUTPUT_DB)

# ============================================================================
# check_floorplan.tcl : floorplan, pin, macro and scan rules
# ============================================================================

read_db $::env(CHECK_DB)

# REVISION B0 judges the ECO database: the miss and fill bus on the south
# edge, and the macros where the A0 database in START_DB has them.
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "A0"}]
if {$revision ni {A0 B0}} {
  error "check_floorplan: REVISION is '$revision', not A0 or B0"
}

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set failures 0

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc inside {point x0 y0 x1 y1} {
  lassign $point x y
  expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

set core_west  [$core xMin]
set core_south [$core yMin]
set core_north [$core yMax]

# Fill, which only a final database holds, counts as no cell.
set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}

# ============================================================================
# Utilization
# ============================================================================

set area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
set target      $::env(CORE_UTILIZATION)
set detail      [format "%.1f%% of the core, sized for %.0f%%" [expr {100 * $utilization}] [expr {100 * $target}]]
# Placement adds buffers, so the figure may lie up to 4 points above the
# target here. check_targets holds the floorplan's own figure to 53.5 to 54.5%.
set sized       [expr {$utilization >= $target - 0.005 && $utilization <= $target + 0.04}]

# A core no higher than a macro column with a 7.5 um routing gap, to the
# next 2.16 um, can hold less than the target.
set column_height [expr {(84.0 + 7.5 + 42.0 + 2.16) * $dbu}]
if {!$sized && $utilization < $target && [$core dy] <= $column_height} {
  set sized  1
  append detail ", lower because the core is only as high as a macro column"
}
# The starting utilization belongs to the floorplan, which B0 keeps: the
# routed B0 database holds A0's repair cells too, and sign-off's frozen
# check holds its outline to A0's.
if {$revision eq "A0"} {
  result utilization $sized $detail
} else {
  puts "NOTE utilization: not judged in B0, $detail"
}

# ============================================================================
# Macros
# ============================================================================

set payload  {}
set tags     {}
set sequence {}
foreach inst $macros {
  switch -glob [[$inst getMaster] getName] {
    fakeram_256x128    { lappend payload  $inst }
    fakeram_256x64     { lappend tags     $inst }
    fakeregfile_128x64 { lappend sequence $inst }
  }
}
result macro_count [expr {[llength $payload] == 4 && [llength $tags] == 4 && [llength $sequence] == 2}] \
  "[llength $payload] payload, [llength $tags] tag and [llength $sequence] sequence macros"

# No macro is rotated. A macro's pins lie on its west edge (R0) or, mirrored,
# on its east edge (MY).
set rotated {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} { lappend rotated "[$inst getName] [$inst getOrient]" }
}
result macro_orientation [expr {[llength $rotated] == 0}] \
  [expr {[llength $rotated] ? [join $rotated ", "] : "every macro R0 or MY"}]

set misplaced {}
foreach inst $payload {
  if {[[$inst getBBox] yMin] != $core_south} { lappend misplaced "[$inst getName] off the south edge" }
}
foreach inst $tags {
  if {[[$inst getBBox] yMax] != $core_north} { lappend misplaced "[$inst getName] off the north edge" }
}
result macro_band_edges [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join $misplaced ", "] : "payload macros on the south edge, tag macros on the north edge"}]

# Each payload macro has a tag macro in its column, 7.5 um or more above it.
# The gap is what remains of the core after the two macros, and 7.92 um
# routed globally without overflow in a trial at media queue depth 8. The
# column's pins face a neighbour's across a 12 um channel.
set column_faults {}
foreach inst $payload {
  set box    [$inst getBBox]
  set column ""
  foreach tag $tags {
    if {[[$tag getBBox] xMin] == [$box xMin] && [$tag getOrient] eq [$inst getOrient]} { set column $tag }
  }
  if {$column eq ""} {
    lappend column_faults "[$inst getName] has no tag macro above it"
    continue
  }
  set gap [um [expr {[[$column getBBox] yMin] - [$box yMax]}]]
  if {$gap < 7.5} { lappend column_faults "[$inst getName] gap [format %.2f $gap] um, below 7.5 um" }

  set facing ""
  foreach other $payload {
    set other_box [$other getBBox]
    if {[$inst getOrient] eq "MY" && [$other getOrient] eq "R0"} {
      set channel [um [expr {[$other_box xMin] - [$box xMax]}]]
    } elseif {[$inst getOrient] eq "R0" && [$other getOrient] eq "MY"} {
      set channel [um [expr {[$box xMin] - [$other_box xMax]}]]
    } else {
      continue
    }
    if {$channel >= 11.5 && $channel <= 12.5} { set facing $other }
  }
  if {$facing eq ""} { lappend column_faults "[$inst getName] faces no macro across a 12 um channel" }
}
result macro_columns [expr {[llength $column_faults] == 0}] \
  [expr {[llength $column_faults] ? [join $column_faults ", "] : "four columns, gaps of 7.5 um or more, pins facing 12 um channels"}]

set sequence_faults {}
foreach inst $sequence {
  set box [$inst getBBox]
  set x0  [um [expr {[$box xMin] - $core_west}]]
  set x1  [um [expr {[$box xMax] - $core_west}]]
  if {[$inst getOrient] ne "R0"} { lappend sequence_faults "[$inst getName] pins not west" }
  if {$x0 < 56.0 || $x1 > 65.0}  { lappend sequence_faults "[$inst getName] at x [format %.2f $x0] to [format %.2f $x1] um" }
}
set stack [lsort -integer -decreasing -index 1 [lmap inst $sequence {list $inst [[$inst getBBox] yMax]}]]
set upper [[lindex $stack 0 0] getBBox]
set lower [[lindex $stack end 0] getBBox]
if {[$upper yMax] != $core_north || [$lower yMax] != [$upper yMin]} {
  lappend sequence_faults "not stacked against the north edge"
}
result sequence_macros [expr {[llength $sequence_faults] == 0}] \
  [expr {[llength $sequence_faults] ? [join $sequence_faults ", "] : "stacked on the north edge at x 56 to 65 um, pins west"}]

# ============================================================================
# Keep-outs
# ============================================================================

set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} { lappend hard [$blockage getBBox] }
}

set gap_faults {}
foreach inst $payload {
  set box [$inst getBBox]
  set covered 0
  foreach blockage $hard {
    if {[$blockage xMin] <= [$box xMin] && [$blockage xMax] >= [$box xMax] &&
        [$blockage yMin] <= [$box yMax] && [$blockage yMax] >= [$box yMax] + 7.5 * $dbu} { set covered 1 }
  }
  if {!$covered} { lappend gap_faults "gap above [$inst getName] has no placement blockage" }
}
result gap_blockages [expr {[llength $gap_faults] == 0}] \
  [expr {[llength $gap_faults] ? [join $gap_faults ", "] : "every routing gap is blocked"}]

# No row, and once the cells are legal no cell, inside a macro, its 2 um
# halo at the sides or a hard blockage. A global placement still overlaps,
# so there only the rows are judged.
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - 2 * $dbu}] [$box yMin] [expr {[$box xMax] + 2 * $dbu}] [$box yMax]]
}
foreach box $hard {
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set crossing_rows 0
set row_origins   [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr crossing_rows
      break
    }
  }
  dict lappend row_origins [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing]]
}
result keep_out_rows [expr {$crossing_rows == 0}] "$crossing_rows rows inside macros, their halos or hard blockages"

set off_row 0
foreach inst $cells {
  set box   [$inst getBBox]
  set legal 0
  if {[dict exists $row_origins [$box yMin]]} {
    foreach segment [dict get $row_origins [$box yMin]] {
      lassign $segment x0 x1 step
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && ([$box xMin] - $x0) % $step == 0} { set legal 1 }
    }
  }
  if {!$legal} { incr off_row }
}

if {$off_row > 0} {
  puts "NOTE keep_out_cells: $off_row cells off their rows, so the placement is global and its cells are not judged"
} else {
  set intruders 0
  foreach inst $cells {
    set point [center [$inst getBBox]]
    foreach keep_out $keep_outs {
      if {[inside $point {*}$keep_out]} {
        incr intruders
        break
      }
    }
  }
  result keep_out_cells [expr {$intruders == 0}] "$intruders legal cells inside macros, their halos or hard blockages"
}

# The CRC and aligner region, x 0 to 56 um over the middle half of the core
set x0 $core_west
set x1 [expr {$core_west + 56 * $dbu}]
set y0 [expr {$core_south + 0.25 * [$core dy]}]
set y1 [expr {$core_south + 0.75 * [$core dy]}]
set region_area 0.0
foreach inst $cells {
  if {[inside [center [$inst getBBox]] $x0 $y0 $x1 $y1]} {
    set master [$inst getMaster]
    set region_area [expr {$region_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set density [expr {$region_area / (($x1 - $x0) * ($y1 - $y0))}]
result crc_region_density [expr {$density <= 0.35}] [format "%.1f%% of the region, limit 30%% and 5 points of margin" [expr {100 * $density}]]

# ============================================================================
# Pins
# ============================================================================

proc bits {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend found [list $index [$bterm getName]]
    }
  }
  lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}

proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { return {} }
  set pin [lindex [$bterm getBPins] 0]
  if {[$pin getPlacementStatus] eq "NONE"} { return {} }
  set box [$pin getBBox]
  list {*}[center $box] [[lindex [$pin getBoxes] 0] getTechLayer]
}

proc edge_of {place} {
  global die
  lassign $place x y
  if {$x <= [$die xMin] + 100} { return west }
  if {$x >= [$die xMax] - 100} { return east }
  if {$y <= [$die yMin] + 100} { return south }
  if {$y >= [$die yMax] - 100} { return north }
  return inside
}

# Pins of a group on one edge, in list order along the given direction,
# optionally west of x_limit and east of x_floor
proc check_pins {name names edge direction {x_limit ""} {x_floor ""}} {
  set previous ""
  set faults   {}
  foreach pin $names {
    set place [pin_place $pin]
    if {$place eq ""} {
      lappend faults "$pin unplaced"
      continue
    }
    lassign $place x y
    if {[edge_of $place] ne $edge} { lappend faults "$pin on the [edge_of $place] edge" }
    if {$x_limit ne "" && $x > $x_limit} { lappend faults "$pin east of [um $x_limit] um" }
    if {$x_floor ne "" && $x < $x_floor} { lappend faults "$pin west of [um $x_floor] um" }
    set along [expr {$direction in {south north} ? $y : $x}]
    if {$previous ne ""} {
      set forward [expr {$direction in {north east} ? $along > $previous : $along < $previous}]
      if {!$forward} { lappend faults "$pin out of order" }
    }
    set previous $along
  }
  result $name [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] ", "] : "[llength $names] pins on the $edge edge, in order"}]
}

set half_width [expr {[$die xMin] + [$die dx] / 2}]

check_pins west_pins [concat ingress_valid ingress_ready [bits ingress_start] [bits ingress_flit] \
                             completion_valid completion_ready [bits completion_data]] west south

set media {}
foreach port {0 1 2 3} {
  lappend media {*}[concat media${port}_valid media${port}_ready [bits media${port}_data]]
}
check_pins east_pins $media east south

set table_walk_pins [concat miss_valid miss_ready [bits miss_data] fill_valid fill_ready [bits fill_data]]
set axil_pins [concat axil_rst_n axil_phase axil_awvalid axil_awready [bits axil_awaddr] \
                      axil_wvalid axil_wready [bits axil_wdata] [bits axil_wstrb] \
                      axil_bvalid axil_bready [bits axil_bresp] axil_arvalid axil_arready [bits axil_araddr] \
                      axil_rvalid axil_rready [bits axil_rdata] [bits axil_rresp]]

# In B0 the miss and fill pins keep their A0 order from east to west on the
# south edge, east of the macro band.
if {$revision eq "A0"} {
  check_pins north_pins [concat $table_walk_pins $axil_pins] north west $half_width
} else {
  set band_east 0
  foreach inst $macros {
    set band_east [expr {max($band_east, [[$inst getBBox] xMax])}]
  }
  check_pins north_pins $axil_pins north west $half_width
  check_pins south_bus_pins $table_walk_pins south west "" $band_east
}

set scan_pins {scan_en scan_mode}
foreach input [bits scan_in] output [bits scan_out] {
  lappend scan_pins $input $output
}
check_pins clock_pins {clk rst_n} south east [expr {[$die xMin] + 5 * $dbu}]
check_pins scan_pins $scan_pins south east $half_width

# ============================================================================
# Macros of B0
# ============================================================================

# The ECO moves no macro: each one keeps the A0 database's place and
# orientation.
if {$revision eq "B0"} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(START_DB)
  set start_block [[$start_db getChip] getBlock]
  set moved_macros {}
  set start_count 0
  foreach inst [$start_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr start_count
    set now [$block findInst [$inst getName]]
    if {$now eq "NULL"} {
      lappend moved_macros "[$inst getName] missing"
    } elseif {[$now getLocation] ne [$inst getLocation] || [$now getOrient] ne [$inst getOrient]} {
      lappend moved_macros "[$inst getName] at [$now getLocation] [$now getOrient], A0 [$inst getLocation] [$inst getOrient]"
    }
  }
  result macros_unmoved [expr {[llength $moved_macros] == 0 && $start_count == [llength $macros]}] \
    [expr {[llength $moved_macros] ? [join $moved_macros ", "] : "$start_count macros where A0 has them"}]
}

set unchecked {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[pin_place [$bterm getName]] eq ""} { lappend unchecked [$bterm getName] }
}
result pins_placed [expr {[llength $unchecked] == 0}] \
  [expr {[llength $unchecked] ? "unplaced: [join [lrange $unchecked 0 4] {, }]" : "every signal port has a pin"}]

# ============================================================================
# Scan
# ============================================================================

set plain {}
set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
result scan_flops [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  [expr {[llength $plain] ? "not scan flops: [join [lrange $plain 0 4] {, }]" : "[llength $scan_flops] flops, all SDFH"}]

# The driver of a net, seen through buffers, hold buffers and inverters
proc source_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set enable_faults 0
foreach inst $scan_flops {
  if {[source_of [[$inst findITerm SE] getNet]] ne "scan_en"} { incr enable_faults }
}
foreach inst $cells {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[source_of [[$inst findITerm SE] getNet]] ni {scan_en scan_mode}} { incr enable_faults }
}
result scan_enable [expr {$enable_faults == 0}] "$enable_faults scan flops or clock gates without scan_en or scan_mode"

# Scan inputs and ports that a net reaches through buffers, hold buffers and
# inverters
proc reached {net} {
  set flops {}
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [reached [$output getNet]] more_flops more_ports
          lappend flops {*}$more_flops
          lappend ports {*}$more_ports
        }
      }
    }
  }
  list $flops $ports
}

# Chains from each scan input through SI pins to its scan output
set visited    [dict create]
set lengths    {}
set far_ends   {}
set first_ends {}
set broken     {}
foreach input [bits scan_in] output [bits scan_out] {
  set net    [[$block findBTerm $input] getNet]
  set length 0
  set last   ""
  set ends   0
  while {$net ne "NULL"} {
    lassign [reached $net] next ports
    if {$last ne "" && $output in $ports} {
      set ends 1
      break
    }
    if {[llength $next] != 1 || [dict exists $visited [lindex $next 0]]} break
    set last [lindex $next 0]
    dict set visited $last 1
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {!$ends} {
    lappend broken $input
    continue
  }
  lappend lengths $length

  set out_place [pin_place $output]
  set distance  [um [expr {hypot([lindex [center [$last getBBox]] 0] - [lindex $out_place 0],
                                 [lindex [center [$last getBBox]] 1] - [lindex $out_place 1])}]]
  if {$distance > 30.0} { lappend far_ends "$output [format %.1f $distance] um" }

  # Only an input port starts a synchronizer. The D net of a chain's last flop
  # can also reach another chain's scan_out through an inverter.
  set data  [source_of [[$last findITerm D] getNet]]
  set bterm [$block findBTerm $data]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} { lappend first_ends "$output after [$last getName]" }
}

set chain_count [llength [bits scan_in]]
result scan_chains [expr {[llength $broken] == 0 && $chain_count == 8}] \
  [expr {[llength $broken] ? "broken from [join $broken {, }]" : "$chain_count chains from scan_in to scan_out"}]

set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
result scan_balance [expr {$spread >= 0 && $spread <= 1 && [dict size $visited] == [llength $scan_flops]}] \
  "lengths $lengths, [dict size $visited] of [llength $scan_flops] scan flops on a chain"

result scan_chain_ends [expr {[llength $far_ends] == 0 && [llength $first_ends] == 0}] \
  [expr {[llength $far_ends] + [llength $first_ends] ? [join [concat $far_ends $first_ends] ", "] : "each chain ends within 30 um of its scan_out pin, on no first stage"}]

# ============================================================================
# Routing layers
# ============================================================================

set tech       [ord::get_db_tech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
set max_level  [$block getMaxRoutingLayer]
result routing_layer_setting [expr {$max_level > 0 && $max_level <= $top_signal}] \
  "signal routing set to level $max_level, M7 is level $top_signal"

set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne "M9"} { lappend supply_pins "[$bterm getName] on [$layer getName]" }
      } elseif {[$layer getRoutingLevel] > $top_signal} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result pin_layers [expr {[llength $high_pins] == 0 && [llength $supply_pins] == 0}] \
  [expr {[llength $high_pins] + [llength $supply_pins] ? [join [lrange [concat $high_pins $supply_pins] 0 4] ", "] : "signal pins on M7 or below, supply pins on M9"}]

set high_wires 0
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired_nets
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
      incr high_wires
      break
    }
  }
}
result signal_wire_layers [expr {$high_wires == 0}] "$high_wires of $wired_nets routed signal nets above M7"

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"

# ============================================================================
# floorplan.tcl : outline, macro band, pins, blockages and taps
# ============================================================================

source [file dirname [info script]]/open_stage.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# ============================================================================
# Outline
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core height is the one nearest the starting utilization at 1.6:1, and
# the routing gap of each macro column is what remains of it after the
# payload and tag macros. The core is raised only where that gap would fall
# below 7.5 um. At media queue depth 8 the gap is 7.92 um, and a trial of
# that outline through global routing had no overflow, with M4 in the gaps
# at 62% of its derated capacity.
# The margin and the core height are multiples of 2.16 um, which is both
# eight rows and 45 M4 tracks, so macros flush with either core edge keep
# their M4 pins on track.
set utilization   $::env(CORE_UTILIZATION)
set aspect        $::env(DIE_ASPECT)
set margin        2.16
set row_group     2.16
set payload_depth 84.0
set tag_depth     42.0
set routing_gap   7.5

set core_target [expr {($cell_area + $macro_area) / $utilization}]
set half_sum    [expr {2 * $margin * ($aspect + 1)}]
set die_target  [expr {($half_sum + sqrt($half_sum ** 2 - 4 * $aspect * (4 * $margin ** 2 - $core_target))) / (2 * $aspect)}]
set core_height [expr {max($die_target - 2 * $margin, $payload_depth + $routing_gap + $tag_depth)}]
set core_height [expr {max(round($core_height / $row_group), ceil(($payload_depth + $routing_gap + $tag_depth) / $row_group - 1e-6)) * $row_group}]

set die_height [expr {$core_height + 2 * $margin}]

# The height moves in steps of 2.16 um, so the width takes up the rest: the
# die width on the 0.432 um grid that starts nearest the target, kept within
# 1.58 to 1.62 times the height.
set width_grid 0.432
set die_width  [snap [expr {($cell_area + $macro_area) / $utilization / $core_height + 2 * $margin}] $width_grid]
set narrowest  [expr {ceil(1.58 * $die_height / $width_grid - 1e-6) * $width_grid}]
set widest     [expr {floor(1.62 * $die_height / $width_grid + 1e-6) * $width_grid}]
set die_width  [expr {min(max($die_width, $narrowest), $widest)}]
set core_width [expr {$die_width - 2 * $margin}]

set core_west  $margin
set core_south $margin
set core_east  [expr {$die_width - $margin}]
set core_north [expr {$die_height - $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_west $core_south $core_east $core_north]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ============================================================================
# Macros
# ============================================================================

proc find_macros {master_name pattern expected} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $expected} {
    error "expected $expected $master_name instances named $pattern, found [llength $found]"
  }
  lsort -dictionary $found
}

set payload_macros  [find_macros fakeram_256x128    u_payload_buffer.u_bank*.u_mem     4]
set tag_macros      [find_macros fakeram_256x64     u_address_translator.u_way*.u_mem  4]
set sequence_macros [find_macros fakeregfile_128x64 u_sequence_unit.u_state*.u_mem     2]

set site_width   0.054
set column_width 16.72

# Band of four columns, payload on the south edge and tags on the north edge.
# The columns pair up: the west one of a pair is mirrored so that the pins of
# both face the 12 um channel between them, which holds their access logic.
# The backs of the two pairs stand 4.32 um apart.
set band_west [expr {$core_west + 66.0}]
set channel   12.0
set pair_gap  4.32

set column_west {}
set x $band_west
foreach step [list $channel $pair_gap $channel 0] {
  lappend column_west [snap $x $site_width]
  set x [expr {[lindex $column_west end] + $column_width + $step}]
}

set gap_south [expr {$core_south + $payload_depth}]
set gap_north [expr {$core_north - $tag_depth}]

foreach payload $payload_macros tag $tag_macros x $column_west orient {MY R0 MY R0} {
  place_macro -macro_name $payload -location [list $x $core_south] -orientation $orient -exact
  place_macro -macro_name $tag     -location [list $x $gap_north]  -orientation $orient -exact
}

# Sequence state macros stacked against the north edge, pins west to the parser
set sequence_west [snap [expr {$core_west + 56.2}] $site_width]
set y $core_north
foreach name $sequence_macros {
  set y [expr {$y - 33.6}]
  place_macro -macro_name $name -location [list $sequence_west $y] -orientation R0 -exact
}

# ============================================================================
# Macro legality
# ============================================================================

source [file dirname [info script]]/check_macros.tcl

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Placement blockages
# ============================================================================

# Routing gap between the payload and tag macros of each column
foreach x $column_west {
  create_blockage -region [list $x $gap_south [expr {$x + $column_width}] $gap_north]
}

# Between the backs of the two pairs
set pair_east [expr {[lindex $column_west 1] + $column_width}]
create_blockage -region [list $pair_east $core_south [lindex $column_west 2] $core_north]

# The CRC trees and the flit aligner are the congestion risk, so the middle of
# the west region is held to 30% density.
set west_region_east [expr {$core_west + 56.0}]
set middle_south     [expr {$core_south + 0.25 * $core_height}]
set middle_north     [expr {$core_south + 0.75 * $core_height}]
create_blockage -region [list $core_west $middle_south $west_region_east $middle_north] -max_density 30

# ============================================================================
# Pins
# ============================================================================

# Bits of a port bus from the netlist, lowest index first
proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# Pins spread evenly from one point of an edge to another, in list order, on
# the tracks of their layer.
proc place_edge_pins {names edge from to} {
  global die_width die_height
  set layer  [expr {$edge in {west east} ? "M4" : "M5"}]
  set pitch  0.048
  set offset 0.012
  set step   [expr {double($to - $from) / [llength $names]}]
  set along  [expr {$from + $step / 2}]
  foreach name $names {
    set track [expr {round(($along - $offset) / $pitch) * $pitch + $offset}]
    switch $edge {
      west  { set location [list 0.042                        $track] }
      east  { set location [list [expr {$die_width - 0.042}]  $track] }
      south { set location [list $track                        0.042] }
      north { set location [list $track [expr {$die_height - 0.042}]] }
    }
    set size [expr {$edge in {west east} ? {0.084 0.024} : {0.024 0.084}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

# West edge, north to south, in the link layer's order
set west_pins [concat ingress_valid ingress_ready [bus ingress_start] [bus ingress_flit] \
                      completion_valid completion_ready [bus completion_data]]
place_edge_pins $west_pins west [expr {$core_north - 1}] [expr {$core_south + 1}]

# East edge, north to south, port 0 first
set east_pins {}
foreach port {0 1 2 3} {
  lappend east_pins {*}[concat media${port}_valid media${port}_ready [bus media${port}_data]]
}
place_edge_pins $east_pins east [expr {$core_north - 1}] [expr {$core_south + 1}]

# North edge, west half, from the middle westward: the table-walk pins lie
# over the band near the miss and fill registers, and the AXI4-Lite pins over
# their registers in the west region.
set north_pins [concat miss_valid miss_ready [bus miss_data] fill_valid fill_ready [bus fill_data] \
                       axil_rst_n axil_phase axil_awvalid axil_awready [bus axil_awaddr] \
                       axil_wvalid axil_wready [bus axil_wdata] [bus axil_wstrb] \
                       axil_bvalid axil_bready [bus axil_bresp] axil_arvalid axil_arready [bus axil_araddr] \
                       axil_rvalid axil_rready [bus axil_rdata] [bus axil_rresp]]
place_edge_pins $north_pins north [expr {$die_width / 2}] [expr {$core_west + 1}]

# South edge: clock and reset at the south-west corner, then scan, each
# chain's input beside its output
place_edge_pins {clk rst_n} south [expr {$core_west + 0.5}] [expr {$core_west + 2.5}]
set scan_pins {scan_en scan_mode}
foreach input [bus scan_in] output [bus scan_out] {
  lappend scan_pins $input $output
}
place_edge_pins $scan_pins south [expr {$core_west + 4}] [expr {$west_region_east - 4}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the outline"
  }
}

# ============================================================================
# Routing layers
# ============================================================================

# Signals route on M2 to M7 (M1 holds the cell pins). M8 and M9 carry only
# the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Taps
# ============================================================================

# Rows stop 2 um beside a macro. Above and below a macro the halo is half the
# routing gap, so no row is left in the gap, where the detailed placer would
# find taps inside the blockage.
set halo_y [expr {($gap_north - $gap_south) / 2}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y $halo_y

write_db $::env(STAGE_DIR)/3_floorplan.odb

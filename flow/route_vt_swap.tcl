# ============================================================================
# route_vt_swap.tcl : setup ECO on the routed database by threshold swap
# ============================================================================

# The route repair times its new and resized cells on the parasitics of the
# routes before its own reroute, where their nets have no wires yet; the
# rerouted block is timed by nobody until sign-off. In Run 21 the repair read
# +20.0 ps at SS, and the same flow constraints on the final routes read
# -17.2 ps (data_count[1]_reg/QN to u_payload_buffer.u_bank0_high.u_mem/
# addr_in[2], through the hold cells and buffers that the repair had added).
# The extraction is not the cause: the flow's and sign-off's SPEF of that
# database are the same file but for the date.
#
# This stage times the rerouted database on its own extraction and swaps
# cells on the paths below the margin from the LVT to the SLVT twin of the
# same cell. The twins share their layout, pins and footprint, so no wire
# changes and the SPEF stays valid. A swap that takes a pin of the cell below
# the hold margin at FF is undone. Clock network cells, registers and clock
# gates are never swapped, so the clock tree and its arrivals stay as built.
#
# Inputs: INPUT_DB, ROUTED_SPEF (extract_routes.tcl on INPUT_DB),
# SETUP_MARGIN_PS, HOLD_MARGIN_PS, SDC_FILE, OUTPUT_DB, STAGE_DIR, and for
# B0 PORT_MARGIN_TCL (eco/b0_port_margin.tcl, with B0_PORT_MARGIN_PS), which
# puts B0's port budgets in place of the A0 flow's. Run with
# CORNERS="slow fast". With both corners in one session, hold at FF reads
# lower than in a session of its own (open_corners.tcl), so that the check
# of each swap errs on the safe side.
source [file dirname [info script]]/open_corners.tcl

set block      [ord::get_db_block]
set report_dir $::env(STAGE_DIR)

foreach corner {slow fast} {
  if {$corner ni $open_corners} {
    error "route_vt_swap: CORNERS must hold slow and fast, not '$open_corners'"
  }
}

source [file dirname [info script]]/routed_timing.tcl

set setup_margin $::env(SETUP_MARGIN_PS)
set hold_margin  $::env(HOLD_MARGIN_PS)

proc vt_report {label} {
  puts [format "%s: setup %.1f ps at SS, %.1f ps at FF; hold %.1f ps at FF, %.1f ps at SS" \
    $label [sta::worst_slack -max -corner slow] [sta::worst_slack -max -corner fast] \
    [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
}

# The SLVT twin of an LVT master, or "" where the cell may not be swapped.
proc vt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return "" }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} $base]} { return "" }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} { return "" }
  return $twin
}

# The least hold slack over the pins of an instance, at FF
proc vt_hold_slack {inst} {
  set least 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $least} { set least $slack }
  }
  return $least
}

vt_report "before swap"

set swapped  {}
set undone   0
set tried    [dict create]
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
               -endpoint_path_count 1 -slack_max $setup_margin]
  if {[llength $paths] == 0} break
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      if {![regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> inst_name pin_name]} continue
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [dict exists $tried [$inst getName]]} continue
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      if {[vt_twin $inst] eq ""} continue
      dict set tried [$inst getName] 1
      lappend candidates $inst
    }
  }
  if {[llength $candidates] == 0} break
  set round_swaps 0
  foreach inst $candidates {
    set old [[$inst getMaster] getName]
    set twin [vt_twin $inst]
    replace_cell [$inst getName] [$twin getName]
    if {[vt_hold_slack $inst] < $hold_margin} {
      replace_cell [$inst getName] $old
      incr undone
      continue
    }
    lappend swapped [list [$inst getName] $old [$twin getName]]
    incr round_swaps
  }
  vt_report "round $round: $round_swaps swapped"
}

vt_report "after swap"
puts "swapped cells: [llength $swapped], swaps undone for hold: $undone"
set out [open $report_dir/vt_swap.txt w]
foreach swap $swapped { puts $out [join $swap "\t"] }
close $out
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -format end > $report_dir/vt_swap_endpoints.rpt
report_checks -path_delay max -corner slow -fields {cap slew} -digits 1 > $report_dir/vt_swap_path.rpt

write_db $::env(OUTPUT_DB)

# ============================================================================
# stage_report.tcl : slack of the loaded corners, cell mix and clock figures
# ============================================================================

# A session with the SS view writes timing.rpt and the clock and path
# reports; a session with the FF view alone adds its hold line and paths.
set slow_loaded [expr {"slow" in $open_corners}]

if {$slow_loaded} {
  set cells  0
  set slvt   0
  set clock_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { incr clock_cells }
  }
  set handle [open $report_dir/timing.rpt w]
  puts $handle "constraints     $sdc_file, clocks propagated: [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]"
} else {
  set handle [open $report_dir/timing.rpt a]
}
foreach {label corner min_max} {setup slow max hold_ss slow min hold_ff fast min} {
  if {$corner ni $open_corners} continue
  puts $handle [format "%-15s %.1f ps  tns %.1f ps  endpoints %d  (session: %s)" "${label}_wns" \
    [sta::worst_slack -$min_max -corner $corner] [sta::total_negative_slack -$min_max -corner $corner] \
    [sta::endpoint_violation_count $min_max] $open_corners]
}
if {$slow_loaded} {
  if {[info exists slack_before_repair]} {
    puts $handle [format "%-15s %.1f ps" setup_before $slack_before_repair]
  }
  puts $handle [format "%-15s %d" cells $cells]
  puts $handle [format "%-15s %d" clock_cells $clock_cells]
  puts $handle [format "%-15s %.1f" slvt_share_pct [expr {100.0 * $slvt / $cells}]]
}
close $handle

if {$slow_loaded} {
  tee -file $report_dir/clock.rpt         { report_clock_skew -setup -digits 1 }
  tee -file $report_dir/clock.rpt -append { report_clock_latency -digits 1 }
  tee -file $report_dir/paths.rpt         { report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 }
  tee -file $report_dir/paths.rpt -append { report_checks -path_delay min -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 }
  tee -file $report_dir/paths.rpt -append { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  tee -file $report_dir/paths.rpt -append { report_design_area }
}
if {"fast" in $open_corners} {
  tee -file $report_dir/paths.rpt -append { report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 }
}

set handle [open $report_dir/timing.rpt]
puts [read $handle]
close $handle

# ============================================================================
# timing_setup.tcl : constraints, wire parasitics and cell choice
# ============================================================================

source $platform_dir/setRC.tcl

# The platform estimates clock wires at 51 ohm/um; the tree runs on M5.
set_wire_rc -clock -layer M5

# Once the tree is built, at_mean_arrival in the constraints picks as the
# port budgets' reference the register at the mean clock arrival, from the
# arrivals present when the constraints are read. The parasitics therefore go
# in first. ::timing_parasitics says where they come from: "read" when the
# session has read a SPEF already, "placement" for the placement estimate.
# Read before any parasitics, the reference came from arrivals without wire
# parasitics: on the clock stage's database of Run 12 the setup at SS read
# -40.2 ps in the stage's report and +0.6 ps with the estimate first. A
# session that reads its constraints after the tree and names no source
# stops here.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  if {![info exists ::timing_parasitics]} {
    error "timing_setup.tcl: set ::timing_parasitics to read or placement before the constraints"
  }
  switch -- $::timing_parasitics {
    read      {}
    placement { estimate_parasitics -placement }
    default   { error "timing_setup.tcl: ::timing_parasitics is '$::timing_parasitics', not read or placement" }
  }
}

# Any warning while the constraints are read, such as a name that matches
# nothing, stops the stage.
set sdc_file $::env(SDC_FILE)
tee -quiet -variable sdc_messages "read_sdc $sdc_file"
if {[string trim $sdc_messages] ne ""} {
  puts $sdc_messages
  error "the constraints in $sdc_file raised warnings"
}

# Scan stays free in the flow, so that shift paths get hold repair and the
# registers behind the clock gates stay timed. The modes hold it by case
# analysis at sign-off.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Both sign-off modes hold scan_en and scan_mode constant. Left free here,
# their own paths get the time they would have in shift mode (10 ns less
# the 38% input budget) rather than a core cycle.
set_max_delay 6200 -from [get_ports {scan_en scan_mode}]

source [file dirname [info script]]/port_margin.tcl

set_dont_use $dont_use_cells

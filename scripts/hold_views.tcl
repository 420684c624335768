# ============================================================================
# hold_views.tcl : hold and setup of a placed database, with both corners
# loaded in one session or one corner alone
# ============================================================================

# Usage: MODE=slow|fast|both INPUT_DB=... SDC_FILE=constraints/func.sdc \
#   [SPEF=routed.spef] openroad -exit -no_init scripts/hold_views.tcl
# Without SPEF the parasitics are estimated from the placement.
# With both corners loaded, OpenSTA mixes the corners' latencies of the
# divided axil_clk; this report shows by how much on a given database.
set flow_dir [file dirname [info script]]/../flow
source $flow_dir/libraries.tcl
suppress_message STA 1212
set fast_libs [concat [stdcell_libs FF L] [stdcell_libs FF SL]]
set mode $::env(MODE)
switch -- $mode {
  both    { set corners {slow fast} }
  slow    { set corners {slow} }
  fast    { set corners {fast} }
  default { error "MODE must be slow, fast or both, not '$mode'" }
}
define_corners {*}$corners
read_db $::env(INPUT_DB)
if {"slow" in $corners} { foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib } }
if {"fast" in $corners} { foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib } }
# The parasitics go in before the constraints, so that at_mean_arrival picks
# the port budgets' reference register from real arrivals, and again after
# them, since a load that the constraints set is timed wrongly until then.
proc annotate {corners} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    foreach corner $corners {
      read_spef -corner $corner $::env(SPEF)
    }
  } else {
    estimate_parasitics -placement
  }
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
annotate $corners
set ::clock_tree_built 1
set ::timing_parasitics read
source $flow_dir/timing_setup.tcl
annotate $corners
foreach corner $corners {
  puts [format "MODE %s corner %s: hold wns %.1f ps, setup wns %.1f ps" $mode $corner \
    [sta::worst_slack -min -corner $corner] [sta::worst_slack -max -corner $corner]]
}
puts "MODE $mode hold violators: [sta::endpoint_violation_count min]  setup violators: [sta::endpoint_violation_count max]"
report_checks -path_delay min -group_path_count 3 -format end

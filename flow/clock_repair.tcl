# ============================================================================
# clock_repair.tcl : slew, setup and SS hold repair after the tree (SS view)
# ============================================================================

# A session with both corners loaded stops the tree builder on its dummy
# loads (CTS-0118), so the repair runs in sessions of its own: this one with
# the SS view (CORNERS=slow), hold_repair_fast.tcl with the FF view, and
# clock_finish.tcl with the SS view again.
source [file dirname [info script]]/open_corners.tcl

set block      [ord::get_db_block]
set report_dir $::env(STAGE_DIR)

# The port budgets count from the mean clock arrival, so the constraints are
# read with the tree's latency.
set ::clock_tree_built 1
set ::timing_parasitics placement
source [file dirname [info script]]/timing_setup.tcl

estimate_parasitics -placement
set slack_before_repair [sta::worst_slack -max -corner slow]
set handle [open $report_dir/setup_before.txt w]
puts $handle $slack_before_repair
close $handle

repair_design
repair_timing -setup -repair_tns 100
# Most hold repair falls on scan paths between neighbouring flops on
# different leaves. The default cap of 20% new buffers stopped it short.
repair_hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 40

write_db $::env(OUTPUT_DB)

# ============================================================================
# clock_finish.tcl : setup after the FF hold repair, legalization, reports
# ============================================================================

# Run with CORNERS=slow after hold_repair_fast.tcl.
source [file dirname [info script]]/open_corners.tcl

set block      [ord::get_db_block]
set report_dir $::env(STAGE_DIR)

set ::clock_tree_built 1
set ::timing_parasitics placement
source [file dirname [info script]]/timing_setup.tcl

estimate_parasitics -placement
set handle [open $report_dir/setup_before.txt]
set slack_before_repair [string trim [read $handle]]
close $handle

# Hold buffers placed with the FF view can fall on paths that bind at SS.
# Buffer removal would undo the FF repair, which this session cannot see.
repair_timing -setup -repair_tns 100 -skip_buffer_removal

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/placement_check.json

global_connect
set legal_placement 1
source [file dirname [info script]]/check_supply.tcl

estimate_parasitics -placement
source [file dirname [info script]]/stage_report.tcl

write_db $::env(OUTPUT_DB)

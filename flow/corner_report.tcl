# ============================================================================
# corner_report.tcl : the stage report's lines for the FF view
# ============================================================================

# Run with CORNERS=fast on a stage's database, after the SS session has
# written timing.rpt, to which this adds the FF hold line.
source [file dirname [info script]]/open_corners.tcl

set block      [ord::get_db_block]
set report_dir $::env(STAGE_DIR)

set ::clock_tree_built 1
set ::timing_parasitics placement
source [file dirname [info script]]/timing_setup.tcl
estimate_parasitics -placement
source [file dirname [info script]]/stage_report.tcl

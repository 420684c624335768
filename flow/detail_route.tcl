# ============================================================================
# detail_route.tcl : detailed routing on the global routes
# ============================================================================

source [file dirname [info script]]/open_stage.tcl

set report_dir $::env(STAGE_DIR)

# The router stops after a fixed number of passes, so that a run's time is
# known ahead. Run 07 took 35, 50 and 31 minutes for its first three passes
# at 14 threads and left 1,593 violations; what remains is judged by the
# sign-off drc check.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -verbose 1

check_antennas -report_file $report_dir/antenna.rpt

write_db $report_dir/9_detail_route.odb

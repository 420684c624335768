# ============================================================================
# routed_timing.tcl : constraints on the extraction of a routed database
# ============================================================================

# Sourced after open_corners.tcl, with the SPEF of extract_routes.tcl in
# ROUTED_SPEF, by the sessions that repair or swap cells on routed wires.
#
# The SPEF goes in before the constraints, so that at_mean_arrival picks as
# the port budgets' reference the register at the mean of the routed clock
# arrivals, and again after them, since a load that the constraints set is
# timed wrongly until the SPEF is read again. Read after the constraints
# alone, the reference came from arrivals without wire parasitics: on the
# routed database of Run 12 it arrived at 559.2 ps at SS, late-derated,
# against a mean of 477.6 ps, so the port paths were judged about 80 ps off.
# The SPEF comes from extract_routes.tcl, in a session that writes no
# database, since extraction drops the router's patches. PORT_MARGIN_TCL,
# where set, adds the margins of B0's port budgets to the constraints.
proc read_routed_spef {} {
  foreach corner $::open_corners {
    read_spef -corner $corner $::env(ROUTED_SPEF)
  }
}

read_routed_spef
set ::clock_tree_built 1
set ::timing_parasitics read
source [file dirname [info script]]/timing_setup.tcl
if {[info exists ::env(PORT_MARGIN_TCL)]} {
  source $::env(PORT_MARGIN_TCL)
}
read_routed_spef

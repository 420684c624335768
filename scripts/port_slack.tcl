# ============================================================================
# port_slack.tcl : port-path setup slack against the B0 margin
# ============================================================================

source [file dirname [info script]]/../flow/open_stage.tcl
source [file dirname [info script]]/../flow/timing_setup.tcl

estimate_parasitics -placement

# ============================================================================
# Interfaces
# ============================================================================

# The B0 ECO raises the ingress, completion and media budgets and moves the
# miss and fill pins, so those keep 140 ps in A0. The AXI4-Lite and reset
# budgets do not change, so their paths need only be met.
set interfaces {
  ingress     {ingress_*}       140.0
  completion  {completion_*}    140.0
  media       {media*}          140.0
  miss_fill   {miss_* fill_*}   140.0
  axil        {axil_*}          0.0
  reset       {rst_n}           0.0
}

set failures 0
puts [format "%-12s %-7s %10s %10s  %s" interface side slack_ps margin_ps verdict]
foreach {name patterns margin_ps} $interfaces {
  foreach side {input output} {
    set ports {}
    foreach pattern $patterns {
      foreach port [get_ports -quiet $pattern] {
        if {[get_property $port direction] eq $side} {
          lappend ports $port
        }
      }
    }
    if {[llength $ports] == 0} {
      continue
    }
    if {$side eq "input"} {
      set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      puts [format "%-12s %-7s %10s %10.1f  %s" $name $side none $margin_ps "FAIL no constrained path"]
      incr failures
      continue
    }
    # One path comes back for each path group (capturing clock), in the
    # groups' order, so the worst is the least slack over all of them.
    set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    set verdict [expr {$slack >= $margin_ps ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "%-12s %-7s %10.1f %10.1f  %s" $name $side $slack $margin_ps $verdict]
  }
}

puts "port_slack: $failures interface sides below their margin"
exit [expr {$failures > 0}]

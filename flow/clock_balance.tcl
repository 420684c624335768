# ============================================================================
# clock_balance.tcl : delay in front of clock gates whose branch is early
# ============================================================================

# The tree builder puts the clock gates on its macro tree and balances them
# coarsely: on the Run 09 placement the gates' branches arrived between 366
# and 480 ps at SS, against 419 to 472 ps for the ungated registers. There,
# this step took the register skew from 116 to 61 ps on placement parasitics,
# with 152 buffers. This step
# times the built tree on placement parasitics and puts buffers in front of
# the clock pin of each gate whose registers arrive more than a tolerance
# before the ungated registers' mean. It cannot make a late branch earlier.
#
# Sourced by clock_tree.tcl after the tree is built, with $block set. The
# new buffers are legalised by the detailed placement of clock_repair.tcl.

set balance_cell      BUFx2_ASAP7_75t_L
set balance_tolerance 10.0
set balance_rounds    3
set balance_limit     8

# ============================================================================
# Arrivals
# ============================================================================

# Midway between the early and late arrival of core_clk's rising edge at a
# register clock pin, in ps
proc balance_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times  {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {core_clk \^ \(clock prop\)} [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  set early [tcl::mathfunc::min {*}$times]
  set late  [tcl::mathfunc::max {*}$times]
  return [sta::time_sta_ui [expr {($early + $late) / 2.0}]]
}

# The clock gate above a register clock pin, through buffers, or "" for a
# register on the ungated tree
proc balance_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set next "NULL"
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} {
        set next [$other getNet]
      }
    }
    set net $next
  }
  return ""
}

# {gate_name {arrivals}} for every clock gate on core_clk, and the arrivals
# of the ungated registers under the key "", skipping the divider's gate
proc balance_branches {block} {
  set branches [dict create]
  foreach pin [all_registers -clock_pins] {
    set arrival [balance_arrival $pin]
    if {$arrival eq ""} continue
    set gate [balance_gate [sta::sta_to_db_pin $pin]]
    set key  [expr {$gate eq "" ? "" : [$gate getName]}]
    dict lappend branches $key $arrival
  }
  return $branches
}

proc balance_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ============================================================================
# Balance
# ============================================================================

# The divided clock's gate is left alone: its own registers form axil_clk.
set balance_skip {u_clock_reset.u_axil_gate.u_icg}
set balance_added 0

# A buffer with one clock pin as its load adds about 20 ps at SS. The first
# round takes that, and the next one tops up what is still short.
set balance_step  20.0

set_propagated_clock [all_clocks]

for {set round 1} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
  set branches [balance_branches $block]
  if {![dict exists $branches ""]} {
    error "clock_balance: no ungated register on core_clk"
  }
  set target [balance_mean [dict get $branches ""]]
  set all    {}
  dict for {name arrivals} $branches {
    if {$name ni $balance_skip} {
      lappend all {*}$arrivals
    }
  }
  puts [format "clock_balance round %d: ungated mean %.1f ps, arrivals %.1f to %.1f ps over %d registers" \
          $round $target [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $all]]
  if {$round == $balance_rounds} break

  set inserted 0
  dict for {name arrivals} $branches {
    if {$name eq "" || $name in $balance_skip} continue
    set short [expr {$target - [balance_mean $arrivals]}]
    if {$short <= $balance_tolerance} continue
    set count [expr {min($balance_limit, int(round($short / $balance_step)))}]
    if {$count < 1} continue
    set gate  [$block findInst $name]
    set clock [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      # Without explicit names insert_buffer crashes while it makes one.
      set index [expr {$balance_added + $inserted}]
      insert_buffer -buffer_cell $balance_cell -load_pins [list [get_pins $name/CLK]] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clock_balance_$index -net_name clock_balance_net_$index
      incr inserted
    }
  }
  puts "clock_balance round $round: $inserted buffers in front of clock gates"
  set balance_added [expr {$balance_added + $inserted}]
  if {$inserted == 0} break
}
puts "clock_balance: $balance_added buffers in all"

# ============================================================================
# Port registers towards the mean arrival
# ============================================================================

# Sign-off allows a port register 47.15 ps from the mean clock arrival of
# all of core_clk's sinks. The late clock gate branches, which the gate
# balance cannot make earlier, pull that mean above the ungated registers:
# on the routed database of Run 12 every port register arrived at or before
# the mean at SS, up to 59.1 ps before it, and 303 of 1,080 by more than
# 47.15 ps. On Run 12's placement parasitics, at this point of the stage,
# they read 35.5 to 4.7 ps before the mean; at global routing the earliest
# read about 15 ps earlier still against the mean (late arrivals). This step
# therefore aims the port registers at the mean on placement parasitics:
# each one more than a tolerance before it gets buffers in front of its
# clock pin, about 20 ps each, shared by the port registers of one leaf net
# that need the same count. The reset sample, which the next step places
# after the mean, is left out. On Run 12's placement (Run 14) the step
# added 144 buffers and left the port registers from 10.4 ps before to
# 28.2 ps after the mean; at global routing they read from 37.9 ps before
# to 14.4 ps after it, none more than 47.15 ps away, where Run 12 read 65.1
# to 10.0 ps before it and 313 of 1,067 over.
#
# Port registers are those whose data pins an input port reaches, or that
# reach an output port, through logic alone. Scan ports, which sign-off's
# modes hold by case analysis or which reach every register, and the clock
# are left out, and so are the registers behind the divider's gate: they
# form axil_clk, whose own mean sign-off judges them against. Counted with
# them, on Run 12's placement the AXI4-Lite registers took three buffers
# each, and the axil_clk reference of the port budgets moved 78 ps later.
set port_tolerance 10.0
set port_limit     3
set port_rounds    2

# The registers that a net reaches through logic alone, forward from an
# input or backward from an output, each net once. (OpenSTA's get_fanin
# crashes in this build, so the netlist is walked in the database.)
proc port_walk {net forward names_var seen_var} {
  upvar 1 $names_var names $seen_var seen
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net   [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        if {![string match ICG* [$master getName]]} {
          dict set names [$inst getName] 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {($forward ? [$other isOutputSignal] : [$other isInputSignal])
            && [$other getNet] ne "NULL"} {
          lappend stack [$other getNet]
        }
      }
    }
  }
}

proc port_register_names {block} {
  set names [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk scan_en scan_mode} || [string match scan_in* $name]
        || [string match scan_out* $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set seen [dict create]
    port_walk $net [expr {[$bterm getIoType] eq "INPUT"}] names seen
  }
  return [dict keys $names]
}

proc port_all_mean {block skip} {
  set all {}
  dict for {name arrivals} [balance_branches $block] {
    if {$name ni $skip} {
      lappend all {*}$arrivals
    }
  }
  return [balance_mean $all]
}

estimate_parasitics -placement
report_worst_slack -max > /dev/null
set port_names {}
foreach name [port_register_names $block] {
  if {$name eq "u_clock_reset.axil_reset_sampled_reg"} continue
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq "" || [balance_arrival $pin] eq ""} continue
  # The divider's gate gives axil_clk, whose port registers sign-off judges
  # against axil_clk's own mean.
  set gate [balance_gate [sta::sta_to_db_pin $pin]]
  if {$gate ne "" && [$gate getName] in $balance_skip} continue
  lappend port_names $name
}
puts "port_balance: [llength $port_names] port registers on core_clk"
if {[llength $port_names] == 0} {
  error "port_balance: no port register on core_clk"
}

set port_added 0
for {set round 1} {$round <= $port_rounds + 1} {incr round} {
  if {$round > 1} {
    estimate_parasitics -placement
    report_worst_slack -max > /dev/null
  }
  set mean   [port_all_mean $block $balance_skip]
  set offsets {}
  set groups [dict create]
  foreach name $port_names {
    set arrival [balance_arrival [get_pins $name/CLK]]
    set offset  [expr {$arrival - $mean}]
    lappend offsets $offset
    set short [expr {-$offset}]
    if {$short <= $port_tolerance} continue
    set count [expr {min($port_limit, max(1, int(round($short / $balance_step))))}]
    set net   [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend groups [list [$net getName] $count] $name
  }
  set over 0
  foreach offset $offsets {
    if {abs($offset) > 47.15} {
      incr over
    }
  }
  puts [format "port_balance round %d: mean of all sinks %.1f ps, port registers %.1f to %.1f ps from it, %d over 47.15 ps" \
          $round $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $over]
  if {$round > $port_rounds} break

  set inserted 0
  dict for {key names} $groups {
    lassign $key net_name count
    # Round 1 gives the full count; later rounds top up by one.
    if {$round > 1} {
      set count 1
    }
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach name $names {
      lappend pins [get_pins $name/CLK]
      lassign [[$block findInst $name] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set n [llength $names]
    set cell [expr {$n <= 4 ? $balance_cell : "BUFx4_ASAP7_75t_L"}]
    set location [list [expr {$sum_x / $n / 1000.0}] [expr {$sum_y / $n / 1000.0}]]
    for {set i 0} {$i < $count} {incr i} {
      set index [expr {$port_added + $inserted}]
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name port_balance_$index -net_name port_balance_net_$index
      incr inserted
    }
  }
  puts "port_balance round $round: $inserted buffers in front of port registers"
  set port_added [expr {$port_added + $inserted}]
  if {$inserted == 0} break
}
puts "port_balance: $port_added buffers in all"

# ============================================================================
# Useful skew on the divider's reset sample
# ============================================================================

# u_clock_reset.axil_reset_sampled_reg samples axil_rst_n on clk at the clk
# edge after an axil_clk edge. The input's budget is 45% of the axil_clk
# period after that edge (848.7 ps), which leaves 94.3 ps of the clk period
# for the clock uncertainty, the setup time, the input buffer and the load
# enable's AO21, and the 5% derates on both clocks' latencies. With the
# register at its branch's arrival, Run 10's sign-off read -29.9 ps at SS.
# Its clock is therefore delayed to about 35 ps after the ungated mean, by
# buffers of about 20 ps each. The hold check of that path is one clk cycle
# earlier (the multicycle hold in constraints/axil.sdc), and the offset stays
# inside the 47.15 ps that sign-off allows a port register from the mean
# arrival of core_clk's sinks.
set skew_register   u_clock_reset.axil_reset_sampled_reg
set skew_offset     35.0
set skew_limit      4

estimate_parasitics -placement
report_worst_slack -max > /dev/null
set skew_branches [balance_branches $block]
set skew_mean     [balance_mean [dict get $skew_branches ""]]
set skew_arrival  [balance_arrival [get_pins $skew_register/CLK]]
if {$skew_arrival eq ""} {
  error "clock_balance: no core_clk arrival at $skew_register/CLK"
}
set skew_short [expr {$skew_mean + $skew_offset - $skew_arrival}]
set skew_count [expr {max(0, min($skew_limit, int(round($skew_short / $balance_step))))}]
set skew_inst  [$block findInst $skew_register]
lassign [$skew_inst getLocation] x y
for {set i 0} {$i < $skew_count} {incr i} {
  insert_buffer -buffer_cell $balance_cell -load_pins [list [get_pins $skew_register/CLK]] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name clock_skew_$i -net_name clock_skew_net_$i
}
estimate_parasitics -placement
report_worst_slack -max > /dev/null
puts [format "clock_balance: %s from %.1f to %.1f ps against an ungated mean of %.1f ps, %d buffers" \
        $skew_register $skew_arrival [balance_arrival [get_pins $skew_register/CLK]] $skew_mean $skew_count]

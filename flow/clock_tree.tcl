# ============================================================================
# clock_tree.tcl : clock tree and SRAM clock leaves
# ============================================================================

source [file dirname [info script]]/open_stage.tcl
source [file dirname [info script]]/timing_setup.tcl

set block      [ord::get_db_block]
set report_dir $::env(STAGE_DIR)
set clock_net  [$block findNet clk]

# ============================================================================
# SRAM clock pins off the root
# ============================================================================

# The builder would put the ten SRAMs on a macro tree of their own and clock
# them well ahead of their registers, which costs hold buffers at every SRAM
# input. Their clock pins leave the root net here and join the register tree
# once it is built.
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "SRAM clock pins taken off the root: [llength $macro_clock_pins]"

# ============================================================================
# Clock gates split by register group
# ============================================================================

# A gate whose registers spread across the core needs a deep subtree, and the
# builder pads every other branch to match it. Each gate is cloned for groups
# of its registers no more than 40 um across.
source [file dirname [info script]]/clock_gate_split.tcl

# ============================================================================
# Tree
# ============================================================================

# The builder finds no path through the divider's gate to the AXI4-Lite
# registers while they have a clock of their own (CTS-0179), takes the
# gate for a leaf and delays it by 15 buffers. Without the divided clock the
# core clock reaches them through the gate like any other gated branch, and
# the gate is balanced with its registers.
delete_generated_clock [get_clocks axil_clk]

# The builder treats the clock gates as macros with the latency of their
# subtrees, and pads the register tree with delay buffers to match it: on
# Run 14's placement the ungated registers took five BUFx12 at the root of
# their tree and the gates' feeds up to five more, and core_clk's sinks
# arrived between 427 and 523 ps on placement parasitics (526.2 ps at most
# and 140.0 ps of skew on Run 12's routed database). Without the padding
# (-no_insertion_delay, Run 15) they arrived between 289 and 457 ps, and
# clock_balance.tcl delays the early branches towards the mean.
#
# The tree's buffers are SLVT. With LVT BUFx12 the routed database of Run 16
# read core_clk's mean arrival at 364.5 ps on the flow's extraction, over
# the 350 ps target; on its placement, with the tree step alone and
# placement parasitics, the mean went from 393.0 ps with LVT to 347.2 ps
# with SLVT buffers (Run 17), and the SLVT share there from 7.0% to 10.1%.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable \
  -no_insertion_delay \
  -repair_clock_nets

# ============================================================================
# SRAM clock pins on the nearest register leaf
# ============================================================================

# A leaf is a tree buffer whose output drives flip-flops and whose path up
# the tree reaches the clk port through buffers alone, with no clock gate.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc ungated {net} {
  while {[$net getName] ne "clk"} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set flops 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      incr flops
    }
  }
  if {$flops > 0 && [ungated $net]} {
    lappend leaves [list $net {*}[$driver getLocation]]
  }
}
puts "ungated register leaves: [llength $leaves]"
if {[llength $leaves] == 0} {
  error "no register leaf of the clock tree was found"
}

foreach iterm $macro_clock_pins {
  lassign [pin_center $iterm] pin_x pin_y
  set best_net  ""
  set best_dist 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set dist [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$dist < $best_dist} {
      set best_dist $dist
      set best_net  $net
    }
  }
  $iterm connect $best_net
  puts [format "%-40s %-5s on %-28s %6.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best_net getName] [expr {$best_dist / 1000.0}]]
}

# ============================================================================
# Clock nets and checkpoint
# ============================================================================

# Gated branches that arrive early get delay in front of their gate.
source [file dirname [info script]]/clock_balance.tcl

estimate_parasitics -placement
report_clock_skew -setup -digits 1

write_db $report_dir/7_1_clock_tree.odb

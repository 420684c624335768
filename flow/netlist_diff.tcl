# ============================================================================
# netlist_diff.tcl : a repair's changes, written in one session and applied
# to the routed database in another
# ============================================================================

# The repairs after routing run in sessions of one corner each, and the
# incremental global router reroutes only nets that are created or whose
# pins move while it watches. The last repair session writes what changed
# against the state of the routed database, and route_reroute.tcl applies
# that to the routed database with the router watching.

proc netlist_state_write {block file_name} {
  set handle [open $file_name w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    puts $handle [list I $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      puts $handle [list C $name [[$iterm getMTerm] getName] [$net getName]]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $handle [list B [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]]
  }
  close $handle
}

proc netlist_state_read {file_name} {
  set state [dict create I {} C {} B {}]
  set handle [open $file_name]
  while {[gets $handle line] >= 0} {
    set kind [lindex $line 0]
    switch -- $kind {
      I { dict set state I [lindex $line 1] [lrange $line 2 end] }
      C { dict set state C "[lindex $line 1] [lindex $line 2]" [lindex $line 3] }
      B { dict set state B [lindex $line 1] [lindex $line 2] }
      default { error "$file_name: line not understood: $line" }
    }
  }
  close $handle
  if {[dict size [dict get $state I]] == 0} {
    error "$file_name holds no cells"
  }
  return $state
}

# Lines: N net, A inst master x y orient, R inst master, M inst x y orient,
# W inst mterm net (net empty: left open), X inst, D net
proc netlist_diff_write {block before_file diff_file} {
  set before [netlist_state_read $before_file]
  set handle [open $diff_file w]
  set nets_before [dict create]
  foreach net [dict values [dict get $before C]] {
    dict set nets_before $net 1
  }
  set nets_now [dict create]
  set counts [dict create A 0 R 0 M 0 W 0 X 0 N 0 D 0]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_now [$net getName] 1
    if {![dict exists $nets_before [$net getName]] && [llength [$net getITerms]] > 0} {
      puts $handle [list N [$net getName]]
      dict incr counts N
    }
  }
  set seen [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    set master [[$inst getMaster] getName]
    set place [list {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before I $name]} {
      puts $handle [list A $name $master {*}$place]
      dict incr counts A
      set new 1
    } else {
      set new 0
      lassign [dict get $before I $name] old_master old_x old_y old_orient
      if {$old_master ne $master} {
        puts $handle [list R $name $master]
        dict incr counts R
      }
      if {[list $old_x $old_y $old_orient] ne $place} {
        puts $handle [list M $name {*}$place]
        dict incr counts M
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net isSpecial]} continue
      set mterm [[$iterm getMTerm] getName]
      set now [expr {$net eq "NULL" ? "" : [$net getName]}]
      set key "$name $mterm"
      set was [expr {[dict exists $before C $key] ? [dict get $before C $key] : ""}]
      if {$new ? $now ne "" : $now ne $was} {
        puts $handle [list W $name $mterm $now]
        dict incr counts W
      }
    }
  }
  foreach name [dict keys [dict get $before I]] {
    if {![dict exists $seen $name]} {
      puts $handle [list X $name]
      dict incr counts X
    }
  }
  foreach net [dict keys $nets_before] {
    if {![dict exists $nets_now $net]} {
      puts $handle [list D $net]
      dict incr counts D
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set now [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[dict get $before B [$bterm getName]] ne $now} {
      error "port [$bterm getName] moved from net [dict get $before B [$bterm getName]] to $now; the diff cannot carry that"
    }
  }
  close $handle
  puts "netlist diff: $counts"
  return $counts
}

# Applies the diff and returns the nets whose wires must be rerouted.
proc netlist_diff_apply {block diff_file} {
  set db [ord::get_db]
  set lines {}
  set handle [open $diff_file]
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] ni {N A R M W X D}} {
      error "$diff_file: line not understood: $line"
    }
    lappend lines $line
  }
  close $handle

  set touched [dict create]
  foreach kind {N A R M W X D} {
    foreach line $lines {
      if {[lindex $line 0] ne $kind} continue
      switch -- $kind {
        N {
          set net [odb::dbNet_create $block [lindex $line 1]]
          if {$net eq "NULL"} { error "net [lindex $line 1] could not be made" }
          dict set touched [lindex $line 1] 1
        }
        A {
          lassign $line - name master_name x y orient
          set master [$db findMaster $master_name]
          if {$master eq "NULL"} { error "no master $master_name" }
          set inst [odb::dbInst_create $block $master $name]
          if {$inst eq "NULL"} { error "cell $name could not be made" }
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
        }
        R {
          lassign $line - name master_name
          set inst [$block findInst $name]
          set master [$db findMaster $master_name]
          if {$inst eq "NULL" || $master eq "NULL"} { error "cannot resize $name to $master_name" }
          if {![$inst swapMaster $master]} { error "swapMaster failed on $name" }
          foreach net [touch_inst_nets $inst] { dict set touched $net 1 }
        }
        M {
          lassign $line - name x y orient
          set inst [$block findInst $name]
          if {$inst eq "NULL"} { error "cannot move $name: no such cell" }
          $inst setOrient $orient
          $inst setLocation $x $y
          foreach net [touch_inst_nets $inst] { dict set touched $net 1 }
        }
        W {
          lassign $line - name mterm net_name
          set inst [$block findInst $name]
          if {$inst eq "NULL"} { error "cannot connect $name/$mterm: no such cell" }
          set iterm [$inst findITerm $mterm]
          if {$iterm eq "NULL"} { error "no pin $name/$mterm" }
          set old [$iterm getNet]
          if {$old ne "NULL"} {
            dict set touched [$old getName] 1
            $iterm disconnect
          }
          if {$net_name ne ""} {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { error "no net $net_name for $name/$mterm" }
            $iterm connect $net
            dict set touched $net_name 1
          }
        }
        X {
          set inst [$block findInst [lindex $line 1]]
          if {$inst eq "NULL"} { error "cannot remove [lindex $line 1]: no such cell" }
          foreach net [touch_inst_nets $inst] { dict set touched $net 1 }
          odb::dbInst_destroy $inst
        }
        D {
          set net [$block findNet [lindex $line 1]]
          if {$net eq "NULL"} { error "cannot remove net [lindex $line 1]: no such net" }
          if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
            error "net [lindex $line 1] still has pins"
          }
          dict unset touched [lindex $line 1]
          odb::dbNet_destroy $net
        }
      }
    }
  }
  set nets {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}


proc touch_inst_nets {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
  return $names
}

# After the diff is applied, the routed database must hold the same cells,
# masters and connections as the repair session that wrote it.
proc netlist_state_check {block file_name} {
  set expected [netlist_state_read $file_name]
  set report_file $file_name.now
  netlist_state_write $block $report_file
  set now [netlist_state_read $report_file]
  set mismatches 0
  foreach kind {I C B} {
    set want [dict get $expected $kind]
    set have [dict get $now $kind]
    foreach key [dict keys $want] {
      if {![dict exists $have $key]} {
        if {[incr mismatches] <= 10} { puts "netlist check: $kind $key missing" }
        continue
      }
      # Locations differ after legalization; masters and nets must not.
      set a [dict get $want $key]
      set b [dict get $have $key]
      if {$kind eq "I"} {
        set a [lindex $a 0]
        set b [lindex $b 0]
      }
      if {$a ne $b} {
        if {[incr mismatches] <= 10} { puts "netlist check: $kind $key is $b, not $a" }
      }
    }
    foreach key [dict keys $have] {
      if {![dict exists $want $key]} {
        if {[incr mismatches] <= 10} { puts "netlist check: $kind $key is extra" }
      }
    }
  }
  if {$mismatches > 0} {
    error "the routed database differs from the repaired netlist in $mismatches places"
  }
  puts "netlist check: [dict size [dict get $now I]] cells and [dict size [dict get $now C]] connections as repaired"
}

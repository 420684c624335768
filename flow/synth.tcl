# ============================================================================
# synth.tcl : synthesis to ASAP7 at SS, flat or by unit
# ============================================================================

yosys -import
source [file dirname [info script]]/libraries.tcl

set design     $::env(DESIGN)
set output_dir $::env(STAGE_DIR)
file mkdir $output_dir

# ============================================================================
# Read
# ============================================================================

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

read_slang -D SYNTHESIS --top $design --ignore-assertions --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $design

# The unit report keeps each unit as a module of its own. The elaborated
# modules carry their instance path after a dollar sign, and the SRAM and
# clock gate wrappers fold into the unit around them.
if {$::env(SYNTH_HIERARCHY) eq "units"} {
  foreach module [tee -q -s result.string select -list-mod *] {
    if {[string match {*$*} $module] && ![regexp {^(sram_|clock_gate)} $module]} {
      setattr -mod -set keep_hierarchy 1 $module
    }
  }
}

# ============================================================================
# Generic synthesis
# ============================================================================

# Register arrays are mapped to flops first, one per RTL word. The memory
# passes in synth would widen words and fold read registers into the array,
# so the flops would lose the RTL names that the equivalence check pairs
# them by. Shared write ports would add a data select to every word.
memory -nordff -nowiden -nosat

# ABC maps the logic later against the Liberty delays, so the generic pass
# stops short of its own ABC run and of the stock full-adder map.
synth -flatten -top $design -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# ============================================================================
# Clock gates
# ============================================================================

# The media queues' head registers load on a select by media_ready. Behind
# a clock gate that input would be timed against the gate's clock pin, which
# the tree places well ahead of the registers' own, and it would lose the port
# margin for B0. Their enables become multiplexers instead.
dffunmap -ce-only w:*.head_load %co1 {t:$_DFFE_*} %i

# The test enable is tied low here and moved to scan_en by the scan stage.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_WIDTH)
yosys rename -enumerate -pattern clock_gate_% t:ICGx1_ASAP7_75t_L

# ============================================================================
# Register names
# ============================================================================

splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ============================================================================
# Registers
# ============================================================================

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# ============================================================================
# Logic
# ============================================================================

set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}

set constraint_file $output_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx4_ASAP7_75t_L"
puts $handle "set_load 4.0"
close $handle

setundef -zero
abc -script [file dirname [info script]]/abc.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $::env(CLOCK_PERIOD_PS)

# ============================================================================
# Clean up
# ============================================================================

splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# ============================================================================
# Reports and netlist
# ============================================================================

set stat_args {}
foreach lib [concat $slow_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $output_dir/cells.rpt stat -top $design {*}$stat_args

# Cells and area of each unit and of the whole, macros included
set handle [open $output_dir/cells.rpt]
set report [read $handle]
close $handle

set summary [open $output_dir/cell_count.rpt w]
puts $summary [format "%-24s %8s %12s" unit cells area_um2]
set totals 0
foreach line [split $report \n] {
  regexp {^=== (.+) ===$} $line -> module
  regexp {^\s+(\d+)\s+\S+ cells$} $line -> cells
  if {[regexp {^\s+Chip area for (top )?module '\\?(.+)': (\S+)$} $line -> top name area]} {
    set unit [lindex [split $name .] end]
    if {$module eq $design} { set unit top_level }
    if {$top ne "" || $::env(SYNTH_HIERARCHY) eq "flat"} {
      set unit total
      incr totals
    }
    puts $summary [format "%-24s %8d %12.1f" $unit $cells $area]
  }
}
if {$totals != 1} {
  error "the statistics in $output_dir/cells.rpt gave $totals totals"
}

# SLVT share of the flat netlist
set slvt 0
set all  0
foreach {-> count cell} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_S?L)$} $report] {
  incr all $count
  if {[string match *_SL $cell]} { incr slvt $count }
}
if {$::env(SYNTH_HIERARCHY) eq "flat"} {
  puts $summary [format "%-24s %8.1f" slvt_share_pct [expr {100.0 * $slvt / $all}]]
}
close $summary

write_verilog -noattr -noexpr -nohex -nodec $output_dir/$design.v

# ----------------------------------------------------------------------------
# ir_estimate.tcl : static drop estimate of both rails
# ----------------------------------------------------------------------------

source flow/common.tcl

# Drop is judged at the typical corner. The timer's default activity stands
# in for a workload, at the clock of the constraints.
read_checkpoint $::env(IR_DEF) {typical TT}

# Wire loads come from placement on a routed design too, since only the
# switching power depends on them.
estimate_parasitics -placement
report_power -corner typical

# The kit gives M8 and M9 no resistance, which stops the analysis. These are
# the values that sign-off takes (0.4 ohm a square at their 40 nm width).
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

proc file_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

# Each macro draws its Liberty power plus the figure of the limits file.
set limits [file_text $::env(IR_LIMITS)]
set macro_watts 0.0
foreach macro $macros {
  if {![regexp -line "^\\s*macro_mw\\.$macro\\s*=\\s*(\[0-9.\]+)" $limits -> added_mw]} {
    error "ir_estimate: no macro_mw.$macro in $::env(IR_LIMITS)"
  }
  foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
    set watts [expr {[lindex [sta::instance_power $cell typical] 3] + $added_mw * 1e-3}]
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $cell] getName] -power $watts -corner typical
    set macro_watts [expr {$macro_watts + $watts}]
  }
}

# Totals of the timer come as internal, switching, leakage and total for the
# design, then for each group (sequential, combinational, clock, macro, pad).
set groups [sta::design_power typical]
set logic_watts [expr {[lindex $groups 3] - [lindex $groups 19]}]
set power_line [format "macros %.1f mW, logic %.1f mW, total %.1f mW" [expr {$macro_watts * 1e3}] \
  [expr {$logic_watts * 1e3}] [expr {($macro_watts + $logic_watts) * 1e3}]]
puts "ir_estimate: $power_line"

# ----------------------------------------------------------------------------
# Feed points and analysis
# ----------------------------------------------------------------------------

# Typical corner supply
set supply_volts 0.7

# Sources are the M9 points of the sign-off's sources file, each taken as a
# spot of 0.2 um so that it lands on the strap under it alone.
set sources [file_text $::env(IR_SOURCES)]
set out_dir $::env(IR_OUT)
file mkdir $out_dir
set report [open $out_dir/ir_estimate.txt w]
puts $report "# $power_line"
puts $report [format "# %-4s %8s %7s %9s %9s  %s" net drop_mv drop_pct x_um y_um instance]
foreach net {VDD VSS} volts [list $supply_volts 0.0] {
  if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $sources -> points]} {
    error "ir_estimate: no sources.$net in $::env(IR_SOURCES)"
  }
  set vsrc [open $out_dir/$net.vsrc w]
  set count 0
  foreach {match layer x y} [regexp -all -inline {\["(M\d)", ([-0-9.]+), ([-0-9.]+)\]} $points] {
    if {$layer ne "M9"} {
      error "ir_estimate: source of $net on $layer, not on M9"
    }
    puts $vsrc "$x, $y, 0.2, $volts"
    incr count
  }
  close $vsrc
  if {!$count} {
    error "ir_estimate: no points of $net in $::env(IR_SOURCES)"
  }

  analyze_power_grid -net $net -corner typical -vsrc $out_dir/$net.vsrc -voltage_file $out_dir/${net}_voltage.csv

  # Worst pin of the rail on a cell that draws current; a tap beside it
  # reads the same.
  set worst -1.0
  foreach line [lrange [split [file_text $out_dir/${net}_voltage.csv] "\n"] 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 6} continue
    set drop [expr {abs([lindex $fields 5] - $volts)}]
    if {$drop > $worst} {
      set master [[[ord::get_db_block] findInst [lindex $fields 0]] getMaster]
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
      set worst $drop
      set place $fields
    }
  }
  if {$worst < 0} {
    error "ir_estimate: no pins in $out_dir/${net}_voltage.csv"
  }
  puts $report [format "  %-4s %8.2f %7.3f %9.2f %9.2f  %s" $net [expr {$worst * 1e3}] \
    [expr {100.0 * $worst / $supply_volts}] [lindex $place 3] [lindex $place 4] [lindex $place 0]]
}
close $report
puts [file_text $out_dir/ir_estimate.txt]

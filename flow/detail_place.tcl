# ----------------------------------------------------------------------------
# detail_place.tcl : repair, legal placement and placed timing
# ----------------------------------------------------------------------------

source flow/common.tcl

read_checkpoint $run_dir/5_scan_stitch.def

set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# An input that meets logic gets a buffer at its pin, as sign-off asks of
# every switching port. Inputs that go straight into flops or clock gates
# need none, and scan_en gets a tree of its own at the clock tree stage.
set block [ord::get_db_block]
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] eq "scan_en"} continue
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL"} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(SDFH|DFF|ICG|BUF)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    puts "detail_place: buffer behind [get_full_name $port]"
  }
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Global placement also puts cells where no row lies, in the heap and link
# channels, and legalization then moves them 20 um or more. A level that
# legalizes first sizes and buffers for the wires that it will keep.
if {$legalize_before_repair} {
  detailed_placement
  estimate_parasitics -placement
}

# A level whose scan_en trees are planned at the clock tree stage keeps
# scan_en out of placement repair, since its paths here run through the
# synthesized buffers that the tree stage takes down. Sign-off times it.
if {$scan_clk_leaf_flops > 0} {
  set_false_path -from [get_ports scan_en]
}
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports $::env(REPORTS)

report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -digits 1 > $reports/placed_worst.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/placed_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt

# Worst path into the registers and macros of each top-level unit
set units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    dict set units $unit 1
  }
}
# scan_en is left out, since it only loads the scan enables in this mode.
set starts [concat [all_registers -clock_pins] \
  [get_ports {sq_* crd_* ring_* rst_n ring_rst_n scan_in*}]]
set unit_report $reports/placed_units.txt
close [open $unit_report w]
foreach unit [lsort [dict keys $units]] {
  set ends [get_cells -quiet $unit.*]
  if {[llength $ends]} {
    report_checks -path_delay max -from $starts -to $ends -format full -digits 1 >> $unit_report
  }
}

# Area, utilization and threshold mix
set cell_area  0.0
set macro_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "placed: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f %%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_checkpoint $run_dir/6_placed.def

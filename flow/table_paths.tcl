# ----------------------------------------------------------------------------
# table_paths.tcl : worst paths of the open-batch table by loop step
# ----------------------------------------------------------------------------

source flow/common.tcl

read_checkpoint $::env(TABLE_DEF) [expr {$::env(TABLE_TREE) ? $timing_corners : {}}] $::env(TABLE_TREE)
# The routed layout is extracted from its wires.
if {$::env(TABLE_TREE)} {
  source $platform/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set table u_open_batch_table
set slots [get_cells $table.g_slot*]
set arrival [get_cells "$table.in_key* $table.in_valid* $table.in_desc* $table.in_deadline*"]
set config [get_cells "$table.close_limit* $table.max_batch_q*"]
set arbiter [get_cells -quiet $table.u_close_arbiter.*]
set counts [get_cells "$table.free_count* $table.arr_ready* $table.evict_above*"]
set append [get_cells "$table.app_*"]

# Steps of the one-cycle loop and of the broadcasts
set steps [list \
  arrival_to_slots   $arrival $slots \
  arrival_to_counts  $arrival $counts \
  arrival_to_append  $arrival $append \
  slots_to_slots     $slots   $slots \
  slots_to_counts    $slots   $counts \
  counts_to_slots    $counts  $slots \
  config_to_slots    $config  $slots \
  slots_to_arbiter   $slots   $arbiter \
  arbiter_to_slots   $arbiter $slots]

set handle [open $::env(TABLE_REPORT) w]
foreach {step from to} $steps {
  if {![llength $from] || ![llength $to]} {
    error "table_paths: no cells for $step"
  }
  set path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {![llength $path]} {
    error "table_paths: no path for $step"
  }
  puts $handle [format "%-18s slack %7.1f ps" $step [get_property [lindex $path 0] slack]]
}
close $handle
foreach {step from to} $steps {
  puts "table_paths: $step"
  report_checks -from $from -to $to -path_delay max -format full -digits 1 -fields {fanout}
}

# ----------------------------------------------------------------------------
# class_paths.tcl : worst setup path of each path class
# ----------------------------------------------------------------------------

source flow/common.tcl

read_checkpoint $::env(CLASS_DEF) [expr {$::env(CLASS_TREE) ? $timing_corners : {}}] $::env(CLASS_TREE)
# The routed layout is extracted from its wires.
if {$::env(CLASS_TREE)} {
  source $platform/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Cell groups; a group that a design does not have is empty
proc cells_of {patterns} {
  set found {}
  foreach pattern $patterns {
    set found [concat $found [get_cells -quiet $pattern]]
  }
  return $found
}

set table        u_open_batch_table
set slots        [cells_of $table.g_slot*]
set slot_limits  [cells_of $table.g_slot*.u_slot.limit*]
set arrival      [cells_of "$table.in_key* $table.in_valid* $table.in_desc* $table.in_deadline*"]
set config       [cells_of "$table.close_limit* $table.max_batch_q*"]
set counts       [cells_of "$table.free_count* $table.arr_ready* $table.evict_above*"]
set append       [cells_of "$table.app_*"]
set arbiter      [cells_of "$table.u_close_arbiter.* $table.grant*"]
set heap_macros  [cells_of u_batch_order.g_class*.u_heap.g_level*.g_sram.u_level.*u_macro*]
set heap_flops   [cells_of u_batch_order.g_class*.u_heap.g_level*.g_flop.u_level.*]
set heap_stages  [cells_of u_batch_order.g_class*.u_heap.g_stage*]
set batch_order  [cells_of u_batch_order.*]
set heads        [cells_of u_batch_order.g_class*.u_buffer.*]
set store        [cells_of u_descriptor_store.*]
set issue        [cells_of u_issue_unit.*]
set time_base    [cells_of u_time_base.*]
set ring_flops   [all_registers -clock ring_clk -cells]
set clk_flops    [all_registers -clock clk -cells]

# Classes: name, from, to. The table's loop starts at the arrival registers
# in 2.0 and at each slot's key compare flag in the 1.2 GHz grade, whose
# slots also hold their own close limit.
set classes [list \
  table_arrival_to_append  $arrival     $append \
  table_arrival_to_counts  $arrival     $counts \
  table_slots_to_append    $slots       $append \
  table_slots_to_counts    $slots       $counts \
  slot_due_compare         $slots       $slots \
  close_limit_broadcast    $config      $slots \
  close_limit_to_slots     any          $slot_limits \
  close_grant              $batch_order $arbiter \
  heap_compare_sram        $heap_macros $heap_stages \
  heap_compare_flop        $heap_flops  $heap_stages \
  store_to_issue           $store       $issue \
  heads_to_issue           $heads       $issue \
  heads_to_time_base       $heads       $time_base \
  scan_en_to_ring          [get_ports scan_en] $ring_flops \
  scan_en_to_clk           [get_ports scan_en] $clk_flops \
  ingress_inputs           [get_ports {sq_valid sq_data* sq_last}] any \
  ingress_outputs          any [get_ports sq_ready] \
  credit_inputs            [get_ports crd_return*] any \
  issue_outputs            any [get_ports {iss_*}] \
  scan_reset_inputs        [get_ports {rst_n scan_in*}] any]

# Placed, a level with planned scan_en trees times scan_en as its placement
# stage does: not at all, since the tree stage builds its trees anew.
set scan_en_untimed [expr {!$::env(CLASS_TREE) && $scan_clk_leaf_flops > 0}]
if {$scan_en_untimed} {
  set_false_path -from [get_ports scan_en]
}

set handle [open $::env(CLASS_REPORT) w]
foreach {class from to} $classes {
  if {![llength $from] || ![llength $to]} {
    puts $handle [format "%-24s n/a, no such cells in this design" $class]
    continue
  }
  if {$scan_en_untimed && [string match scan_en_* $class]} {
    puts $handle [format "%-24s n/a, scan_en untimed before its trees are built" $class]
    continue
  }
  set arguments {}
  if {$from ne "any"} {
    lappend arguments -from $from
  }
  if {$to ne "any"} {
    lappend arguments -to $to
  }
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "class_paths: no path for $class"
  }
  set path [lindex $paths 0]
  puts $handle [format "%-24s slack %7.1f ps  %s -> %s" $class [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts "class_paths: $class"
  report_checks {*}$arguments -path_delay max -format full -digits 1 -fields {fanout}
}

# The worst path over every group
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts $handle [format "%-24s slack %7.1f ps  %s -> %s" worst_overall [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
close $handle

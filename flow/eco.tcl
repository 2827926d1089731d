# ----------------------------------------------------------------------------
# eco.tcl : last timing repairs on the routed design
# ----------------------------------------------------------------------------

source flow/common.tcl

read_checkpoint $run_dir/9_routed.def $timing_corners 1

set reports $::env(REPORTS)
set rules   $platform/rcx_patterns.rules

route_setup
global_route -congestion_report_file $reports/10_congestion.rpt
extract_parasitics -for_timing -ext_model_file $rules
report_stage 10_before $timing_corners

# ----------------------------------------------------------------------------
# Flops to LVT
# ----------------------------------------------------------------------------

# A level may move each RVT flop whose data, scan data or scan enable pin
# is short of a margin at SS to its LVT twin, whose setup is 10 to 16 ps
# shorter and whose layout is the same, so no wire changes.
if {$eco_flop_lvt_margin ne ""} {
  set swapped 0
  foreach cell [all_registers -edge_triggered -cells] {
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {![regsub {_R$} $master {_L} faster]} continue
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[regexp {/CLK$} [get_full_name $pin]]} continue
      set slack [get_property $pin slack_max]
      if {$slack eq "INF"} continue
      # A level may judge the scan enable by a margin of its own.
      if {[regexp {/SE$} [get_full_name $pin]] && $eco_enable_lvt_margin ne ""} {
        set slack [expr {$slack - $eco_enable_lvt_margin + $eco_flop_lvt_margin}]
      }
      if {$slack < $worst} {
        set worst $slack
      }
    }
    if {$worst < $eco_flop_lvt_margin} {
      replace_cell $cell [get_lib_cells */$faster]
      incr swapped
    }
  }
  puts "eco: $swapped flops short of $eco_flop_lvt_margin ps moved to LVT"
  report_stage 10_lvt $timing_corners
}

# ----------------------------------------------------------------------------
# Repair, route and extract in rounds
# ----------------------------------------------------------------------------

# Each round repairs on extracted wires, routes the touched nets again and
# is taken back if it loses.
repair_routed_timing \
  -rounds       $eco_rounds \
  -setup_margin $eco_setup_margin \
  -hold_margin  $eco_hold_margin \
  -extract_args [list -ext_model_file $rules] \
  -route_args   [list -droute_time_limit $eco_route_seconds]

extract_parasitics -for_timing -ext_model_file $rules
report_stage 10_eco $timing_corners
report_layout_checks 10_eco
detailed_route -check_only -output_drc $reports/10_eco_drc.rpt

save_checkpoint $run_dir/10_eco.def

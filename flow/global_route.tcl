# ----------------------------------------------------------------------------
# global_route.tcl : global route, repair on its wires, antennas
# ----------------------------------------------------------------------------

source flow/common.tcl

read_checkpoint $run_dir/7_cts.def $timing_corners 1

set reports $::env(REPORTS)

route_setup

# ----------------------------------------------------------------------------
# Route and judge
# ----------------------------------------------------------------------------

global_route -allow_congestion -congestion_report_file $reports/8_congestion.rpt -verbose
set overflow [route_overflow $reports/8_congestion.rpt]
puts "global_route: overflow $overflow"

estimate_parasitics -global_routing
report_stage 8_route $timing_corners

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/8_congestion.rpt
set overflow [route_overflow $reports/8_congestion.rpt]
puts "global_route: overflow after repair $overflow"

estimate_parasitics -global_routing
report_stage 8_repair $timing_corners

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF states no antenna rules and its library has no
# diode. The detailed router cures what a kit with rules shows by metal
# bridges, so a violation here only stops the stage if bridges cannot.
set antennas [check_antennas -report_file $reports/8_antennas.txt]
puts "global_route: antenna violations $antennas"
if {$antennas} {
  error "global_route: $antennas antenna violations that bridges cannot cure"
}

# The route checks print the overflow beside their own figures.
set handle [open $reports/8_overflow.txt w]
puts $handle "overflow $overflow"
close $handle

save_checkpoint $run_dir/8_global_route.def

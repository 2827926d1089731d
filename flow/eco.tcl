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

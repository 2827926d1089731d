# ----------------------------------------------------------------------------
# detail_route.tcl : detailed route and routed timing
# ----------------------------------------------------------------------------

source flow/common.tcl

read_checkpoint $run_dir/8_global_route.def $timing_corners 1

set reports $::env(REPORTS)

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# DEF keeps no guides, so the global route is made again with the same
# settings. Its overflow was judged at the global route stage.
route_setup
global_route -allow_congestion -congestion_report_file $reports/9_congestion.rpt

detailed_route \
  -output_drc $reports/9_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1

# ----------------------------------------------------------------------------
# Routed timing and checks
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 9_route $timing_corners
report_layout_checks 9_route

save_checkpoint $run_dir/9_routed.def

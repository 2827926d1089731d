# ----------------------------------------------------------------------------
# views.tcl : hand-off views of the block, one corner a session
# ----------------------------------------------------------------------------

source flow/common.tcl

set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set rules     $platform/rcx_patterns.rules

# One corner a session, since with several loaded the fast view takes the
# slow corner's clock-to-output.
set view_corners [dict create $corner [dict get $timing_corners $corner]]

# The views carry no driving cell: the timing model would count the clock
# port's driver into every arc, and the parent block sets its own.
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}

read_checkpoint $::env(FINAL_DIR)/$top.def $view_corners 1
# The kit has one set of extraction rules, so both sessions write the same
# SPEF, which the timer then reads.
extract_parasitics -ext_model_file $rules
write_spef $views_dir/$top.spef
read_spef $views_dir/$top.spef

write_timing_model -corner $corner -library_name ${top}_$corner $views_dir/${top}_$corner.lib

if {$corner eq "slow"} {
  write_sdc $views_dir/$top.sdc
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
}

# ----------------------------------------------------------------------------
# finish.tcl : fill, supplies, final DEF and netlist
# ----------------------------------------------------------------------------

source flow/common.tcl

read_checkpoint $run_dir/10_eco.def

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break the
# spacing to wires. Taps stay where the floorplan put them.
filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_def $final_dir/$top.def
write_verilog -remove_cells [get_lib_cells -quiet {FILLER*}] $final_dir/$top.v

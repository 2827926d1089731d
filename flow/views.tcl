# ----------------------------------------------------------------------------
# views.tcl : hand-off views of the block, one session each
# ----------------------------------------------------------------------------

source flow/common.tcl

# A session beside other runs takes the thread count that make passes.
if {[info exists ::env(VIEW_THREADS)]} {
  set_thread_count $::env(VIEW_THREADS)
}

set view      $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set def       $::env(FINAL_DIR)/$top.def
set rules     $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# Written from a session of their own, since constraints read later add to
# the earlier ones. The written file holds every constraint resolved, so it
# sources nothing. The port budgets count from the mean clock arrival, so
# the slow corner's parasitics are read first. A level's own constraints,
# such as the derivative's fanout limit, hold in every mode.
if {$view in {func shift}} {
  read_libraries [dict create slow [dict get $timing_corners slow]]
  read_def $def
  source $platform/setRC.tcl
  read_spef $views_dir/$top.spef
  set ::clock_tree_built 1
  read_sdc $sdc_dir/$view.sdc
  foreach sdc $level_sdc {
    read_sdc $sdc
  }
  write_sdc $views_dir/${top}_$view.sdc
  exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# One corner a session, since with several loaded the fast view takes the
# slow corner's clock-to-output.
set corner       $view
set view_corners [dict create $corner [dict get $timing_corners $corner]]

# The timing views carry no driving cell: the model would count the clock
# port's driver into every arc, and the parent sets its own.
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}

read_checkpoint $def $view_corners 1

# The kit has one set of extraction rules, so both sessions write the same
# SPEF, which the timer then reads. A level that names VIEW_PARASITICS
# takes sign-off's extraction instead. The router's own extraction, which
# the released levels were issued with, splits capacitance between ground
# and coupling differently, and on a few long nets of weak drivers it
# reads up to a sixth less load than sign-off.
if {[info exists ::env(VIEW_PARASITICS)]} {
  file copy -force $::env(VIEW_PARASITICS) $views_dir/$top.spef
} else {
  extract_parasitics -ext_model_file $rules
  write_spef $views_dir/$top.spef
}
read_spef $views_dir/$top.spef

write_timing_model -corner $corner -library_name ${top}_$corner $views_dir/${top}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract and netlists, once
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

  # Logic alone, and every cell with the supply pins for layout checks.
  # Tap, fill and decap cells have no Liberty, so get_lib_cells finds none
  # of them and the logic netlist of 1.0 and 1.1 holds them all. A level
  # that sets PHYSICAL_BY_MASTER leaves them out by their masters' names;
  # the released levels keep the netlist that they were issued with.
  set physical_cells [get_lib_cells -quiet {TAPCELL* FILLER* DECAP*}]
  if {[info exists ::env(PHYSICAL_BY_MASTER)]} {
    set physical_cells {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
          lappend physical_cells [$master getName]
        }
      }
    }
  }
  write_verilog -remove_cells $physical_cells $views_dir/$top.v
  write_verilog -include_pwr_gnd $views_dir/${top}_physical.v
}

# ----------------------------------------------------------------------------
# common.tcl : libraries and checkpoints shared by the stages
# ----------------------------------------------------------------------------

source flow/settings.tcl

set platform   $::env(FLOW_HOME)/platforms/asap7
set run_dir    $::env(FLOW_RUN)
set macros     {fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}

set_thread_count $threads

proc lines_of {path} {
  set handle [open $path]
  set words {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend words $line
    }
  }
  close $handle
  return $words
}

# Technology, cells and macros; Liberty of the approved list at SS
proc read_libraries {} {
  global platform macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  foreach lib [lines_of $::env(LIB_LIST)] {
    read_liberty $lib
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# Design of an earlier stage, with its constraints and wire values
proc read_checkpoint {def} {
  global platform
  read_libraries
  read_def $def
  read_sdc constraints/func.sdc
  source $platform/setRC.tcl
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  apply_dont_use
}

# Removed cells have no Liberty here; the rest of the list is barred.
proc apply_dont_use {} {
  foreach pattern [lines_of $::env(DONT_USE)] {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# New cells join the supplies before the design is written.
proc save_checkpoint {def} {
  global_connect
  write_def $def
}

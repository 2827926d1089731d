# ----------------------------------------------------------------------------
# extract.tcl : parasitics of a routed layout for the port timing
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, which serves every corner. The
# timing sessions read the SPEF, since timing right after an extraction in
# the same session stopped the timer with a crash.

source flow/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set macros   {fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}

set_thread_count $threads

proc lines_of {path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return $lines
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# Via resistances of the platform's wire values, in the libraries' units
foreach lib [lines_of $::env(LIB_LIST)] {
  read_liberty $lib
}
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the dispatcher
# ----------------------------------------------------------------------------

# Inputs come from tools.mk through the environment.
set top        $::env(SYNTH_TOP)
set file_list  $::env(SYNTH_FILES)
set lib_list   $::env(SYNTH_LIBS)
set macro_libs $::env(SYNTH_MACRO_LIBS)
set dont_use   $::env(SYNTH_DONT_USE)
set sdc        $::env(SYNTH_SDC)
set out_dir    $::env(SYNTH_OUT)

proc lines_of {path} {
  set handle [open $path]
  set words {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend words $line
  }
  close $handle
  return $words
}

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The approved SS files come first, since the first library sets the units.
foreach lib [lines_of $lib_list] {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use -quiet [lines_of $dont_use]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so that the layout's scan swap,
# the constraints' queries and the equivalence check all find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Read, constrain, build
# ----------------------------------------------------------------------------

# Files of the list count from the list's folder.
set sources {}
foreach word [lines_of $file_list] {
  lappend sources [file join [file dirname $file_list] $word]
}
read_rtl -top $top {*}$sources

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out_dir/$top.v

report_results
report_results > $out_dir/synth_report.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 50 -format end > $out_dir/checks_end.txt
report_checks -path_count 10 > $out_dir/checks.txt

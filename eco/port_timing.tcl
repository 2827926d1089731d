# ----------------------------------------------------------------------------
# port_timing.tcl : port slack, one mode and corner a session
# ----------------------------------------------------------------------------

# Sign-off times each mode and corner in a session of its own, so the port
# budgets count from the register nearest that corner's mean arrival. With
# both corners loaded the reference register differs, and hold at the fast
# corner read up to 6 ps better than sign-off's.

source flow/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set macros   {fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
set def      $::env(PORT_DEF)
set mode     $::env(PORT_MODE)
set corner   $::env(PORT_CORNER)
set table    $::env(PORT_TABLE)

set_thread_count [expr {[info exists ::env(PORT_THREADS)] ? $::env(PORT_THREADS) : $threads}]

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
set handle [open [file dirname $::env(LIB_LIST)]/$corner.libs]
foreach lib [split [string trim [read $handle]] "\n"] {
  read_liberty $lib
}
close $handle
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $def
read_spef $::env(PORT_SPEF)

set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
foreach extra [split [string trim [expr {[info exists ::env(PORT_SDC)] ? $::env(PORT_SDC) : ""}]]] {
  read_sdc $extra
}

# ----------------------------------------------------------------------------
# Worst setup and hold through every port
# ----------------------------------------------------------------------------

# A port that reaches no timed end gets no real slack from the timer, and
# the checks list such ports by name.
set handle [open $table w]
puts $handle "# port direction mode corner setup_ps hold_ps"
foreach {direction ports} [list in [all_inputs -no_clocks] out [all_outputs]] {
  foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
    set setup [get_property [get_ports $port] slack_max]
    set hold  [get_property [get_ports $port] slack_min]
    puts $handle [format "%s %s %s %s %.1f %.1f" $port $direction $mode $corner $setup $hold]
  }
}
close $handle

# ----------------------------------------------------------------------------
# Ends reached from input ports under the hold target
# ----------------------------------------------------------------------------

# Each input port under the target is searched for its ends under it. The
# repair buffers each such end by its own D pin, so that no other path of
# the port slows down.
if {[info exists ::env(PORT_PLAN)]} {
  set target [expr {double($::env(PORT_HOLD_TARGET))}]
  set handle [open $::env(PORT_PLAN) w]
  puts $handle "# end start hold_ps short_ps"
  foreach port [all_inputs -no_clocks] {
    if {[get_property $port slack_min] >= $target} continue
    foreach path [find_timing_paths -from $port -path_delay min -group_path_count 100 \
                    -endpoint_path_count 1 -slack_max $target] {
      set slack [get_property $path slack]
      puts $handle [format "%s %s %.1f %.1f" [get_full_name [get_property $path endpoint]] \
        [get_full_name $port] $slack [expr {$target - $slack}]]
    }
  }
  close $handle
}

# The register that the budgets count from, for the record
foreach clock {clk ring_clk} {
  puts "port_timing: $mode $corner $clock mean arrival [format %.1f [mean_clock_arrival $clock]] ps"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "port_timing: $mode $corner reference $key"
}

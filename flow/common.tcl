# ----------------------------------------------------------------------------
# common.tcl : libraries and checkpoints shared by the stages
# ----------------------------------------------------------------------------

source flow/settings.tcl

# A derivative level changes only the settings that differ from these.
if {[info exists ::env(LEVEL_SETTINGS)]} {
  source $::env(LEVEL_SETTINGS)
}

set platform   $::env(FLOW_HOME)/platforms/asap7
set run_dir    $::env(FLOW_RUN)
set macros     {fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
# Constraint files of the modes; a speed grade keeps its own
set sdc_dir    [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]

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

# Technology, cells and macros; Liberty of the approved list at SS, or at
# every corner of timing_corners once the clock tree is planned
proc read_libraries {{corners {}}} {
  global platform macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  if {![llength $corners]} {
    foreach lib [lines_of $::env(LIB_LIST)] {
      read_liberty $lib
    }
    foreach macro $macros {
      read_liberty $platform/lib/NLDM/$macro.lib
    }
    return
  }

  # The macros have one typical view, which serves every corner.
  define_corners {*}[dict keys $corners]
  set lib_dir [file dirname $::env(LIB_LIST)]
  dict for {corner kit_corner} $corners {
    foreach lib [lines_of $lib_dir/$kit_corner.libs] {
      read_liberty -corner $corner $lib
    }
    foreach macro $macros {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

# Design of an earlier stage, with its constraints and wire values. Behind
# the clock tree the constraints count port budgets from its mean arrival.
proc read_checkpoint {def {corners {}} {tree_built 0}} {
  global platform level_sdc sdc_dir
  set ::clock_tree_built $tree_built
  read_libraries $corners
  read_def $def
  read_sdc $sdc_dir/func.sdc
  foreach sdc $level_sdc {
    read_sdc $sdc
  }
  source $platform/setRC.tcl
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  apply_dont_use

  # DEF keeps no dont-touch, and repair would take out the port buffers.
  set port_buffers [get_cells -quiet port_buffer*]
  if {[llength $port_buffers]} {
    set_dont_touch $port_buffers
  }

  # Planned trees of scan_en stay as the clock tree stage built them.
  set tree_cells [get_cells -quiet scan_en_*_L0_*]
  if {[llength $tree_cells]} {
    set_dont_touch $tree_cells
    set_dont_touch [get_nets scan_en_*_L0_*]
  }
  # The ring branch also keeps its root on the pin's own net, ahead of the
  # clk branch and of any buffer that repair would put at the pin.
  if {[llength [get_cells -quiet scan_en_ring_L*]]} {
    set_dont_touch [get_cells scan_en_ring_root*]
    set_dont_touch [get_nets {scan_en scan_en_ring*}]
  }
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

# Setup and hold of each corner, clocks and limits, into the stage's reports
proc report_stage {stage corners} {
  set reports $::env(REPORTS)
  puts "$stage: worst over the corners"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach corner [dict keys $corners] {
    report_check_types -scenes $corner -max_delay -digits 1 > $reports/${stage}_setup_groups_$corner.txt
    report_check_types -scenes $corner -min_delay -digits 1 > $reports/${stage}_hold_groups_$corner.txt
    report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1 > $reports/${stage}_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1 > $reports/${stage}_hold_$corner.txt
  }
  report_stage_area $stage
  report_clock_skew -digits 1 > $reports/${stage}_skew.txt
  report_clock_skew -hold -digits 1 >> $reports/${stage}_skew.txt
  report_clock_latency -digits 1 > $reports/${stage}_latency.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/${stage}_electrical.txt
  report_checks -path_delay max -group_path_count 100 -format end -digits 1 > $reports/${stage}_setup_ends.txt
  report_checks -path_delay min -group_path_count 100 -format end -digits 1 > $reports/${stage}_hold_ends.txt
}

# Layers, clock wire values and capacity of the routing stages
proc route_setup {} {
  global signal_layers clock_layers clock_wire_layer route_adjustment
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_wire_rc -clock -layer $clock_wire_layer
  foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Tracks of overflow in a congestion report of the global router
proc route_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set overflow 0
  foreach {match count} [regexp -all -inline {congestion:(\d+)} $text] {
    incr overflow $count
  }
  return $overflow
}

# Constraint gaps, supplies, wiring and router markers of a routed stage
proc report_layout_checks {stage} {
  set reports $::env(REPORTS)
  check_setup -verbose -unconstrained_endpoints -no_clock > $reports/${stage}_unconstrained.txt
  set handle [open $reports/${stage}_layout.txt w]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/${stage}_grid_$net.txt} message]} {
      puts $handle "grid_$net fail $message"
    } else {
      puts $handle "grid_$net pass"
    }
  }
  puts $handle "wiring_faults [check_wiring]"
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts $handle "unrouted_nets $unrouted"

  # Supply pins left off their nets
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
      }
    }
  }
  puts $handle "loose_supply_pins $loose"

  # Macros inside the core, on the placement grid and apart
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set boxes {}
  set illegal 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
        [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      incr illegal
    }
    foreach other $boxes {
      if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] &&
          [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
        incr illegal
      }
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts $handle "illegal_macros $illegal"
  close $handle
}

# Standard-cell area without taps and fill, and utilization with the macros
proc report_stage_area {stage} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "%s: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f %%" \
    $stage $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

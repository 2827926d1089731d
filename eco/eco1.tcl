# ----------------------------------------------------------------------------
# eco1.tcl : input hold buffers and fanout repair on a routed layout
# ----------------------------------------------------------------------------

# A level's settings, read by common.tcl, may change those of the ECO.
source eco/settings.tcl
source flow/common.tcl

set eco_dir  $::env(ECO_DIR)
set round    $::env(ECO_ROUND)
set reports  $eco_dir/reports
file mkdir $reports

read_checkpoint $::env(ECO_START) $timing_corners 1
read_sdc eco/fanout.sdc

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Start cells stay where they are
# ----------------------------------------------------------------------------

# Only the cells added below may move when the rows are legalized.
set start_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend start_cells $inst
  }
}

route_setup
global_route -allow_congestion
global_route -start_incremental

# ----------------------------------------------------------------------------
# Hold buffers in front of the input ends
# ----------------------------------------------------------------------------

# The plans come from sign-off's timing at the fast corner, one mode each.
# An end short by more than one stage gets a chain.
set short_of [dict create]
foreach plan [split [string trim $::env(ECO_PLANS)]] {
  foreach line [lines_of $plan] {
    if {[string match "#*" $line]} continue
    lassign $line end start hold short
    if {![dict exists $short_of $end] || $short > [dict get $short_of $end]} {
      dict set short_of $end $short
    }
  }
}

# Slower cell for a hold buffer that drives only a short end, whose extra
# hold covers the shortfall, or none
proc trim_cell {iterm short} {
  global hold_trim_cells hold_buffer_cell
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return {}
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $hold_buffer_cell} {
      foreach {cell extra} $hold_trim_cells {
        if {$extra >= $short} {
          return [list [$other getInst] $cell]
        }
      }
    }
  }
  return {}
}

set hold_buffers 0
set light_buffers 0
set trimmed 0
set touched_nets {}
dict for {end short} $short_of {
  set pin  [get_pins $end]
  set inst [[sta::sta_to_db_pin $pin] getInst]

  # A hold buffer of an earlier stage that drives the end alone is resized
  # where that covers the shortfall, since a new stage would add a whole
  # buffer's delay to the port's setup path.
  set trim [trim_cell [sta::sta_to_db_pin $pin] $short]
  if {[llength $trim]} {
    lassign $trim buffer cell
    replace_cell [get_cells [$buffer getName]] $cell
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched_nets [$net getName]
      }
    }
    incr trimmed
    continue
  }

  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set stages [expr {max(1, int(ceil($short / $hold_stage_ps)))}]
  set cell   $hold_buffer_cell

  # A small shortfall gets one faster cell, which covers it at less cost to
  # the port's setup than a whole hold buffer.
  foreach {light gain} $hold_light_cells {
    if {$short <= $gain} {
      set cell   $light
      set stages 1
      incr light_buffers
      break
    }
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
                  -buffer_name eco${round}_hold -net_name eco${round}_hold_net]
    incr hold_buffers
  }
  lappend touched_nets [[[sta::sta_to_db_pin $pin] getNet] getName]
}
puts "eco1: round $round, [dict size $short_of] input ends, $hold_buffers hold buffers ($light_buffers faster),\
  $trimmed hold buffers resized"

# ----------------------------------------------------------------------------
# Fanout above the limit
# ----------------------------------------------------------------------------

# A buffer or inverter is cloned and takes the loads of one side, so the
# paths through it gain no stage. Any other driver gets a buffer for the
# far loads instead.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_x {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return $x
}

set clones 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads [net_loads $net]
  if {[llength $loads] + [llength [$net getBTerms]] <= $max_fanout} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue

  # Loads sorted west to east; the east half moves to the new driver
  set sorted [lsort -command {apply {{a b} {expr {[load_x $a] - [load_x $b]}}}} $loads]
  set half   [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set cx 0
  set cy 0
  foreach iterm $half {
    lassign [[$iterm getInst] getLocation] x y
    incr cx $x
    incr cy $y
  }
  set cx [expr {$cx / [llength $half]}]
  set cy [expr {$cy / [llength $half]}]

  set source [$driver getInst]
  set master [$source getMaster]
  set name   eco${round}_fanout_[incr clones]
  set load_pins [lmap iterm $half {get_pins [$iterm getName]}]
  set inputs {}
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [regexp {^(BUF|INV)} [$master getName]]} {
    set clone [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    [$clone findITerm [[[lindex $inputs 0] getMTerm] getName]] connect [[lindex $inputs 0] getNet]
    [$clone findITerm [[$driver getMTerm] getName]] connect $new_net
    foreach iterm $half {
      $iterm disconnect
      $iterm connect $new_net
    }
    $clone setLocation $cx $cy
    $clone setPlacementStatus PLACED
    lappend touched_nets [[[lindex $inputs 0] getNet] getName] [$new_net getName]
  } else {
    insert_buffer -buffer_cell $fanout_buffer_cell -load_pins $load_pins \
      -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
  }
  lappend touched_nets [$net getName]
  puts "eco1: [$net getName] of [llength $loads] loads split, [llength $half] to $name"
}
global_connect

# ----------------------------------------------------------------------------
# Legalize the new cells and route what changed
# ----------------------------------------------------------------------------

detailed_placement
foreach inst $start_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of nets whose pins changed are routed again from scratch.
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route \
  -output_drc $reports/eco${round}_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1

# ----------------------------------------------------------------------------
# Routed checks
# ----------------------------------------------------------------------------

set ::env(REPORTS) $reports
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage eco${round} $timing_corners
report_layout_checks eco${round}
detailed_route -check_only -output_drc $reports/eco${round}_drc.rpt

save_checkpoint $::env(ECO_OUT)

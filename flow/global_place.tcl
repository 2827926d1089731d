# ----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# ----------------------------------------------------------------------------

source flow/common.tcl

read_checkpoint $run_dir/3_scan_swap.def

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port flops at their edges
# ----------------------------------------------------------------------------

# Flops that a port reaches directly or through one buffer or inverter
proc port_flops {pattern} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      set net [lindex $nets $index]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV)} $master] && [llength $nets] < 8} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne $net} {
              lappend nets [$other getNet]
            } elseif {[$other isInputSignal] && [$other getNet] ne $net} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
  }
  lsort -unique $found
}

# Ingress flops keep to a west strip and the issue and credit flops to an
# east strip, so that the port budgets are not spent on wire.
set core [$block getCoreArea]
set strip [expr {round($port_strip * $dbu)}]
foreach {side patterns x0 x1} [list \
    west {sq_*}          [$core xMin] [expr {[$core xMin] + $strip}] \
    east {iss_* crd_*}   [expr {[$core xMax] - $strip}] [$core xMax]] {
  set region [odb::dbRegion_create $block ${side}_ports]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
  set group [odb::dbGroup_create $region ${side}_ports]
  set flops {}
  foreach pattern $patterns {
    set flops [concat $flops [port_flops $pattern]]
  }
  foreach flop [lsort -unique $flops] {
    $group addInst $flop
  }
  puts "global_place: [llength [lsort -unique $flops]] port flops held to the $side strip"
}

# Flops of the units that a level holds to a box of the core, given in um
# from the core's lower left corner
foreach {name patterns box} $unit_regions {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$core xMin] + round($x0 * $dbu)}] [expr {[$core yMin] + round($y0 * $dbu)}] \
    [expr {[$core xMin] + round($x1 * $dbu)}] [expr {[$core yMin] + round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach pattern $patterns {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        $group addInst $inst
        incr count
      }
    }
  }
  if {!$count} {
    error "global_place: no flops for the region $name"
  }
  puts "global_place: $count flops held to the region $name"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density

save_checkpoint $run_dir/4_global_place.def

# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location
# ----------------------------------------------------------------------------

source flow/common.tcl

read_checkpoint $run_dir/4_global_place.def

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------

# Follows the clock pin back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk ring_clk}} {
    error "scan_stitch: [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $x $y $inst]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# A chain runs north along the west half of its strip and back south along
# the east half, so that both its ends lie near the south edge.
proc order_strip {members} {
  set by_x   [lsort -integer -index 0 $members]
  set half   [expr {[llength $by_x] / 2}]
  set west   [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set east   [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  lmap member [concat $west $east] { lindex $member 2 }
}

# ----------------------------------------------------------------------------
# Flops known after reset
# ----------------------------------------------------------------------------

# Each chain ends on a flop whose value is known from reset on, so that
# scan_out is known in functional mode. Such a flop is cleared by the reset,
# and every register that feeds it is known too; ports count as known and
# macros as unknown. A flop cleared by reset but loaded from unreset data,
# such as a port register of the issue data, goes unknown once reset ends.

# With each domain's reset register held asserted, the timer's constant
# propagation gives a known D to exactly the flops that the reset clears.
# The register holds the active-high reset, so its QN is 0 in reset.
set reset_registers [lmap inst [$block getInsts] {
  expr {[string match *reset_sync.rst_reg* [$inst getName]] ? $inst : [continue]}
}]
if {[llength $reset_registers] != 2} {
  error "scan_stitch: expected two reset registers, found [llength $reset_registers]"
}
foreach inst $reset_registers {
  set_case_analysis 0 [sta::db_to_sta_pin [$inst findITerm QN]]
}

# The reset synchronizers are fed by the reset pins alone.
set known [dict create]
foreach port [dict keys $flops] {
  foreach member [dict get $flops $port] {
    set inst [lindex $member 2]
    set name [$inst getName]
    if {[string match *reset_sync.* $name]} {
      dict set known $name $port
      continue
    }
    set value [sta::pin_sim_logic_value [sta::db_to_sta_pin [$inst findITerm D]]]
    if {$value in {0 1}} {
      dict set known $name $port
    }
  }
}
puts "scan_stitch: [dict size $known] flops are cleared by reset"

# Registers and macros that reach a flop's D through logic
proc register_sources {inst} {
  set found {}
  set seen  [dict create]
  set nets  [list [[$inst findITerm D] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock] || [regexp {^(SDFH|DFF|DHL|DLL|ICG)} [$master getName]]} {
        lappend found [$driver getName]
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  lsort -unique $found
}

set sources [dict create]
foreach name [dict keys $known] {
  dict set sources $name [register_sources [$block findInst $name]]
}

# A flop fed by an unknown one is unknown, until nothing changes.
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $known] {
    foreach source [dict get $sources $name] {
      if {![dict exists $known $source]} {
        dict unset known $name
        set changed 1
        break
      }
    }
  }
}

# No chain ends on a synchronizer stage.
foreach name [dict keys $known] {
  if {[string match *reset_sync.* $name] || [string match *meta_reg* $name]} {
    dict unset known $name
  }
}
puts "scan_stitch: [dict size $known] flops are known from reset on"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The known flop nearest to a point, of one clock and not yet taken
proc nearest_known {port x y taken} {
  global known block
  set best ""
  set best_distance 0
  dict for {name clock} $known {
    if {$clock ne $port || $name in $taken} continue
    lassign [[$block findInst $name] getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "scan_stitch: no flop on $port is known from reset on"
  }
  return $best
}

# Strips of equal flop count from west to east, one a chain. The end of
# each chain, the south end of its strip's east half, takes the nearest
# known flop, and the strips are cut again without those flops, so that
# the chains stay balanced.
proc strips {members count} {
  set members [lsort -integer -index 0 $members]
  set total   [llength $members]
  set result  {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last  [expr {($strip + 1) * $total / $count - 1}]
    lappend result [lrange $members $first $last]
  }
  return $result
}

proc strip_end {members} {
  set ordered [order_strip $members]
  lassign [[lindex $ordered end] getLocation] x y
  list $x $y
}

set ends {}
foreach members [strips [dict get $flops clk] $scan_chains_clk] {
  lappend ends [nearest_known clk {*}[strip_end $members] $ends]
}
set ring_end [nearest_known ring_clk {*}[strip_end [dict get $flops ring_clk]] {}]

proc without_ends {members ends} {
  lmap member $members {
    expr {[[lindex $member 2] getName] in $ends ? [continue] : $member}
  }
}

set chains {}
foreach members [strips [without_ends [dict get $flops clk] $ends] $scan_chains_clk] end $ends {
  lappend chains [concat [order_strip $members] [list [$block findInst $end]]]
}
lappend chains [concat [order_strip [without_ends [dict get $flops ring_clk] [list $ring_end]]] \
                  [list [$block findInst $ring_end]]]

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS)/scan_chains.txt w]
set index 0
foreach chain $chains {
  # Serial input from the port, then from each flop to the next
  set source [port_net "scan_in\[$index\]"]
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $source
    set source [output_net $flop]
  }

  # The port's stand-in buffer now takes the last flop instead of a tie
  set out_net [port_net "scan_out\[$index\]"]
  set buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer ne "" && [regexp {^BUF} [[$buffer getMaster] getName]]} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $source
  } elseif {$buffer ne ""} {
    error "scan_stitch: scan_out\[$index\] is driven by [[$buffer getMaster] getName]"
  } else {
    [$block findBTerm "scan_out\[$index\]"] disconnect
    [$block findBTerm "scan_out\[$index\]"] connect $source
  }

  set end [[lindex $chain end] getName]
  puts $report "chain $index [llength $chain]"
  foreach flop $chain {
    puts $report "  [$flop getName]"
  }
  puts "scan_stitch: chain $index holds [llength $chain] flops, ends on $end"
  incr index
}
close $report

# Ties that fed the stand-ins and now drive nothing go.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set iterm [lindex [lmap term [$inst getITerms] {
    expr {[$term getSigType] eq "SIGNAL" ? $term : [continue]}
  }] 0]
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    puts "scan_stitch: removed idle [$inst getName]"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

save_checkpoint $run_dir/5_scan_stitch.def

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

# A chain never ends on a synchronizer's first stage: such a flop moves
# ahead of the last flop that is not one.
proc fix_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *meta_reg* [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} {
    error "scan_stitch: chain of synchronizer stages only"
  }
  if {$index != $last} {
    set flop  [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $flop
  }
  return $chain
}

# Strips of equal flop count from west to east, one a chain
set chains {}
set members [lsort -integer -index 0 [dict get $flops clk]]
set count   [llength $members]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  set first [expr {$chain * $count / $scan_chains_clk}]
  set last  [expr {($chain + 1) * $count / $scan_chains_clk - 1}]
  lappend chains [fix_end [order_strip [lrange $members $first $last]]]
}
lappend chains [fix_end [order_strip [dict get $flops ring_clk]]]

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

  puts $report "chain $index [llength $chain]"
  foreach flop $chain {
    puts $report "  [$flop getName]"
  }
  puts "scan_stitch: chain $index holds [llength $chain] flops"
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

# ----------------------------------------------------------------------------
# clock_tree.tcl : clock trees, timing repair at both corners
# ----------------------------------------------------------------------------

source flow/common.tcl

read_checkpoint $run_dir/6_placed.def $timing_corners

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked well
# ahead of their capture flops. Their pins leave the net now and join the
# register tree once it stands.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "clock_tree: [llength $macro_clock_pins] macro clock pins held off the tree"

# ----------------------------------------------------------------------------
# Trees of clk and ring_clk
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  -no_inverters

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------

# Leaf buffers of clk: buffers of the tree that drive flop clock pins
set leaves {}
set nets [list $clock_net]
for {set index 0} {$index < [llength $nets]} {incr index} {
  set net [lindex $nets $index]
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr flops
    } elseif {[string match BUF* $master]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  if {!$flops} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] ok x y
      lappend leaves [list [$iterm getInst] $x $y]
    }
  }
}
puts "clock_tree: [llength $leaves] leaf buffers of clk"

# Each macro gets a leaf buffer of its own beside its clock pins, driven
# from the net above the nearest leaf buffer, so that it is clocked with
# the flops around it. Hung on a flop leaf directly, the macro pins (25 fF
# each) broke that leaf's slew limit.
set macro_pins {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
dict for {macro pins} $macro_pins {
  lassign [[lindex $pins 0] getAvgXY] ok pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf buffer x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set name   [string map {\\ "" [ _ ] _ . _} [$macro getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_macro_$name]
  set net    [odb::dbNet_create $block clknet_macro_$name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  puts [format "clock_tree: %-56s beside %-24s %6.1f um" [$macro getName] [$best getName] [expr {$best_distance / $dbu}]]
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en gets a tree of its own in two branches, one for the ring_clk
# flops and one for the rest, each rooted at the pin. The ring_clk flops
# take scan_en under a bound of one clk period from a pin that the budget
# puts half a period late, so they must not hang behind the long chains
# that reach the clk flops across the die.
set scan_net [[$block findBTerm scan_en] getNet]

# Old buffers and the enables that they reach, in even polarity
set buffers {}
set sinks   {}
set nets    [list [list $scan_net 0]]
for {set index 0} {$index < [llength $nets]} {incr index} {
  lassign [lindex $nets $index] net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      lappend buffers $inst
      lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
    } elseif {$inverted} {
      error "clock_tree: scan_en reaches [$inst getName] inverted"
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set ring_flops {}
foreach cell [all_registers -clock ring_clk -cells] {
  dict set ring_flops [sta::sta_to_db_inst $cell] 1
}
set ring_net [odb::dbNet_create $block scan_en_ring]
set clk_net  [odb::dbNet_create $block scan_en_clk]
set ring_count 0
set sum_x 0
set sum_y 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[dict exists $ring_flops $inst]} {
    $iterm connect $ring_net
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr ring_count
  } else {
    $iterm connect $clk_net
  }
}

# Roots: the clk side's at the pin, the ring side's amid its flops
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set roots [list \
  scan_en_clk_root  $clk_net  [$pin_box xMin] [[$block getCoreArea] yMin] \
  scan_en_ring_root $ring_net [expr {$sum_x / $ring_count}] [expr {$sum_y / $ring_count}]]
foreach {name net x y} $roots {
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $scan_root_buffer] $name]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $scan_net
  [$root findITerm Y] connect $net
}
set_dont_touch [get_nets scan_en]
puts "clock_tree: scan_en tree of [llength $buffers] buffers taken down; $ring_count ring_clk and\
  [expr {[llength $sinks] - $ring_count}] other enables on two roots"

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
estimate_parasitics -placement
report_stage 7_tree $timing_corners

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

# Hold buffers at the macros' inputs can cost setup on their long paths,
# so setup is repaired once more behind them.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 7_cts $timing_corners

save_checkpoint $run_dir/7_cts.def

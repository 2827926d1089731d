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

# A level may cap the sinks of a leaf buffer below what the fanout limit allows.
set tree_options {}
if {$clock_cluster_size > 0} {
  lappend tree_options -sink_clustering_size $clock_cluster_size
}
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  -no_inverters {*}$tree_options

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
# A level may give the clock gates' test enables a branch of their own,
# since a gate is clocked ahead of its flops and so has the least time.
if {$scan_gate_branch} {
  set gate_net [odb::dbNet_create $block scan_en_gate]
}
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
  } elseif {$scan_gate_branch && [string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect $gate_net
  } else {
    $iterm connect $clk_net
  }
}

# Roots: the clk side's at the pin, the ring side's amid its flops
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set roots [list \
  scan_en_clk_root  $clk_net  [$pin_box xMin] [[$block getCoreArea] yMin] \
  scan_en_ring_root $ring_net [expr {$sum_x / $ring_count}] [expr {$sum_y / $ring_count}]]
if {$scan_gate_branch} {
  lappend roots scan_en_gate_root $gate_net [$pin_box xMax] [[$block getCoreArea] yMin]
}
foreach {name net x y} $roots {
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $scan_root_buffer] $name]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $scan_net
  [$root findITerm Y] connect $net
}
set_dont_touch [get_nets scan_en]

# A level may give each branch of scan_en a planned tree: leaf buffers for
# groups of nearby flops, and above them buffers for groups of those, split
# in halves across the longer side until a group is small enough. Left to
# repair, the ring branch became a chain of four cells and the clk branch
# chains of up to 16 cells, which the half-period budget of scan_en at
# 1.2 GHz cannot carry. The tree's cells and nets are held from repair, but
# for the root's own net, which repair may buffer.
proc split_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half   [expr {[llength $points] / 2}]
  concat [split_groups [lrange $points 0 [expr {$half - 1}]] $limit] \
         [split_groups [lrange $points $half end] $limit]
}

# Points are {iterm x y}; each group gets a cell at its centre that drives
# the group's pins and becomes a point of the level above.
proc enable_tree {branch net points leaf_size branching leaf_cell node_cell} {
  global block
  set level 0
  set limit $leaf_size
  set cell  $leaf_cell
  set held  {}
  while {[llength $points] > ($level ? $branching : 0)} {
    set next  {}
    set index 0
    foreach group [split_groups $points $limit] {
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 1]
        incr sum_y [lindex $point 2]
      }
      set x    [expr {$sum_x / [llength $group]}]
      set y    [expr {$sum_y / [llength $group]}]
      set name scan_en_${branch}_L${level}_$index
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      # A net may not share its cell's name, which Verilog readers refuse.
      set out  [odb::dbNet_create $block ${name}_net]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm Y] connect $out
      foreach point $group {
        set iterm [lindex $point 0]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $out
      }
      lappend next [list [$inst findITerm A] $x $y]
      lappend held $name
      incr index
    }
    puts "clock_tree: scan_en $branch level $level, [llength $next] cells for [llength $points] pins"
    set points $next
    set limit  $branching
    set cell   $node_cell
    incr level
  }
  foreach point $points {
    [lindex $point 0] connect $net
  }
  return $held
}

# A level may build the clk and gate branches from the pin down instead.
# Each cell above the leaves stands at the point of its group's box nearest
# to its driver, so that no path turns back on its way from the pin. Built
# from the leaves up, with each cell at its group's centre, the tree of S09
# turned back by up to 60 um at each level.
proc new_tree_cell {name master x y} {
  global block spread_cells
  lappend spread_cells $name
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out  [odb::dbNet_create $block ${name}_net]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $out
  return $inst
}

proc spread_node {branch points from_x from_y branching} {
  global spread_count scan_node_buffer
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x [expr {min(max($from_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set y [expr {min(max($from_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  set children $points
  if {[llength $points] > 2 * $branching} {
    set limit    [expr {([llength $points] + $branching - 1) / $branching}]
    set children [lmap group [split_groups $points $limit] {spread_node $branch $group $x $y $branching}]
  }
  set inst [new_tree_cell scan_en_${branch}_node_[incr spread_count] $scan_node_buffer $x $y]
  set out  [[$inst findITerm Y] getNet]
  foreach child $children {
    [lindex $child 0] connect $out
  }
  return [list [$inst findITerm A] $x $y]
}

proc spread_tree {branch root points leaf_size branching leaf_cell} {
  global spread_count
  set spread_count 0
  set leaves {}
  set index 0
  foreach group [split_groups $points $leaf_size] {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    set x    [expr {$sum_x / [llength $group]}]
    set y    [expr {$sum_y / [llength $group]}]
    set inst [new_tree_cell scan_en_${branch}_L0_$index $leaf_cell $x $y]
    set out  [[$inst findITerm Y] getNet]
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $out
    }
    lappend leaves [list [$inst findITerm A] $x $y]
    incr index
  }

  # The root is the top cell: its children hang on its net.
  lassign [$root getLocation] x y
  set net [[$root findITerm Y] getNet]
  set children $leaves
  if {[llength $leaves] > $branching} {
    set limit    [expr {([llength $leaves] + $branching - 1) / $branching}]
    set children [lmap group [split_groups $leaves $limit] {spread_node $branch $group $x $y $branching}]
  }
  foreach child $children {
    [lindex $child 0] connect $net
  }
  puts "clock_tree: scan_en $branch spread, $index leaves, $spread_count cells above them"
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  return $points
}

if {$scan_ring_leaf_flops > 0} {
  set ring_points [net_points $ring_net]

  # A level may split the ring flops between roots on the pin's net, each
  # at the centre of its own flops.
  set held {}
  set held_roots {}
  set held_nets {}
  set limit [expr {([llength $ring_points] + $scan_ring_roots - 1) / $scan_ring_roots}]
  set index 0
  foreach group [split_groups $ring_points $limit] {
    set suffix [expr {$index ? "_$index" : ""}]
    if {$index} {
      set root [odb::dbInst_create $block [[ord::get_db] findMaster $scan_ring_root_buffer] scan_en_ring_root$suffix]
      set net  [odb::dbNet_create $block scan_en_ring$suffix]
      $root setPlacementStatus PLACED
      $scan_net setDoNotTouch 0
      [$root findITerm A] connect $scan_net
      $scan_net setDoNotTouch 1
      [$root findITerm Y] connect $net
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
      }
    } else {
      set root [$block findInst scan_en_ring_root]
      set net  $ring_net
      $root swapMaster [[ord::get_db] findMaster $scan_ring_root_buffer]
    }
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    $root setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    lappend held {*}[enable_tree ring$suffix $net $group $scan_ring_leaf_flops 32 $scan_leaf_buffer $scan_leaf_buffer]
    lappend held_roots scan_en_ring_root$suffix
    lappend held_nets scan_en_ring$suffix
    incr index
  }

  # The enable's setup of a scan flop on a falling edge at SS is 61 ps at
  # SDFHx1 RVT, 45 ps at LVT and 33 ps at SDFHx4 LVT, so the ring flops take
  # the level's scan flop cell.
  set swapped 0
  foreach point $ring_points {
    set inst [[lindex $point 0] getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $scan_ring_flop]
      incr swapped
    }
  }
  puts "clock_tree: $swapped ring flops to $scan_ring_flop"
  set_dont_touch [get_cells [concat $held_roots $held]]
  set_dont_touch [get_nets [concat $held_nets [lmap name $held {string cat $name _net}]]]
}

if {$scan_tree_spread} {
  # Repair may buffer and size the cells above the leaves.
  set spread_cells {}
  spread_tree clk [$block findInst scan_en_clk_root] [net_points $clk_net] $scan_clk_leaf_flops \
    $scan_clk_branching $scan_leaf_buffer
  if {$scan_gate_branch} {
    spread_tree gate [$block findInst scan_en_gate_root] [net_points $gate_net] 4 $scan_clk_branching \
      $scan_leaf_buffer
  }
  set held [lsearch -all -inline -glob $spread_cells scan_en_*_L0_*]
  set_dont_touch [get_cells $held]
  set_dont_touch [get_nets [lmap name $held {string cat $name _net}]]
} elseif {$scan_clk_leaf_flops > 0} {
  set built [enable_tree clk $clk_net [net_points $clk_net] $scan_clk_leaf_flops $scan_clk_branching \
    $scan_leaf_buffer $scan_node_buffer]
  set held [lsearch -all -inline -glob $built scan_en_clk_L0_*]
  set_dont_touch [get_cells $held]
  set_dont_touch [get_nets [lmap name $held {string cat $name _net}]]
}

if {$scan_gate_branch && !$scan_tree_spread} {
  set built [enable_tree gate $gate_net [net_points $gate_net] 4 4 $scan_leaf_buffer $scan_node_buffer]
  set held [lsearch -all -inline -glob $built scan_en_gate_L0_*]
  set_dont_touch [get_cells $held]
  set_dont_touch [get_nets [lmap name $held {string cat $name _net}]]
}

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

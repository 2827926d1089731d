# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins and taps
# ----------------------------------------------------------------------------

source flow/common.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_sdc $sdc_dir/func.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc master_size {name} {
  global db
  set master [$db findMaster $name]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# ----------------------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------------------

# The die and core are fixed figures since the RTL freeze. A netlist change
# shows as utilization here, not as a moved outline. Flops count at the
# size of their scan twins, since the swap comes before placement.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L)$} $name -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Sites of 0.054 um
set site        0.054
set m           $core_margin
set core_width  [expr {$die_width - 2.0 * $m}]
set core_height [expr {$die_height - 2.0 * $m}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f %%" \
  $core_width $core_height $die_width $die_height $utilization_pct]

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

lassign [master_size fakeram_256x128]   store_width store_height
lassign [master_size fakeregfile_64x64] heap_width heap_height
lassign [master_size fakeram7_256x34]   link_width link_height
lassign [master_size fakeram_256x64]    record_width record_height
lassign [master_size fakeram7_256x32]   budget_width budget_height

set core_x      $m
set core_y      $m
set core_top    [expr {$m + $core_height}]
set south_y     $core_y
# place_macro puts the M4 pins on their tracks, which can lift a macro by
# up to one track pitch, so the north row hangs that much below the top.
set m4_pitch    [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set north_top   [expr {$core_top - $m4_pitch}]
set north_y     [expr {$north_top - $store_height}]
set heap_step   [expr {ceil($heap_height / 0.27) * 0.27}]

proc snap_up {x} {
  global core_x site
  expr {$core_x + ceil(($x - $core_x) / $site - 1e-6) * $site}
}

# Left edges along a macro row, west to east: four store pairs facing
# their channels, then the heap column pair. Each edge is put on the site
# grid after the one before, and macros back to back keep a gap, so that
# the supply pins of neighbours keep their M4 spacing.
proc row_edges {start} {
  global store_width store_channel heap_width heap_channel macro_gap
  set edges {}
  set cursor $start
  for {set pair 0} {$pair < 4} {incr pair} {
    set low  [snap_up $cursor]
    set high [snap_up [expr {$low + $store_width + $store_channel}]]
    lappend edges $low $high
    set cursor [expr {$high + $store_width + $macro_gap}]
  }
  set west [snap_up $cursor]
  set east [snap_up [expr {$west + $heap_width + $heap_channel}]]
  lappend edges $west $east
  list $edges [expr {$east + $heap_width - $start}]
}

lassign [row_edges $core_x] edges row_length
set row_start   [snap_up [expr {$core_x + $core_width - $east_strip - $row_length}]]
lassign [row_edges $row_start] edges row_length
set heap_start  [lindex $edges 8]
set west_zone   [expr {$row_start - $core_x}]

if {$west_zone < $budget_width + $least_strip} {
  error "floorplan: west zone of $west_zone um leaves no room beside the budget table"
}

# Every macro pin is on the left edge. South row macros face their channel
# with MY (left) and R0 (right); the north row is flipped in y (R180, MX) so
# that its pins sit near the middle band too.
proc place_facing {inst x y side row} {
  global block
  set orient [dict get {south,west MY south,east R0 north,west R180 north,east MX} $row,$side]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  if {[[$inst getBBox] yMax] > [[$block getCoreArea] yMax]} {
    error "floorplan: [$inst getName] stands past the core's top edge"
  }
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  puts [format "macro %-48s %-5s %8.3f %8.3f" [$inst getName] $orient [microns $placed_x] [microns $placed_y]]
}

# Class and level of a heap macro from its name, as in
# u_order.g_class[2].u_heap.g_level[6].g_sram.u_level.u_ram.u_macro
proc heap_place {name} {
  if {![regexp {g_level\\?\[(\d+)\\?\]} $name -> level]} {
    error "floorplan: no heap level in $name"
  }
  regsub {g_level\\?\[\d+\\?\]} $name {} rest
  if {![regexp {\[(\d+)\\?\]} $rest -> class]} {
    error "floorplan: no heap class in $name"
  }
  list $class $level
}

set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  switch $master {
    fakeram_256x128 {
      # Store bank b is a pair of macros; banks 0 to 3 south, 4 to 7 north
      regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank
      set row    [expr {$bank < 4 ? "south" : "north"}]
      set y      [expr {$row eq "south" ? $south_y : $north_y}]
      if {[string match *u_low* $name]} {
        place_facing $inst [lindex $edges [expr {2 * ($bank % 4)}]] $y west $row
      } else {
        place_facing $inst [lindex $edges [expr {2 * ($bank % 4) + 1}]] $y east $row
      }
    }
    fakeregfile_64x64 {
      # Heap columns: classes 0 and 1 north, 2 and 3 south, level 5 nearest
      # the middle band
      lassign [heap_place $name] class level
      set row    [expr {$class < 2 ? "north" : "south"}]
      set side   [expr {$class % 2 == 0 ? "west" : "east"}]
      set x      [lindex $edges [expr {$side eq "west" ? 8 : 9}]]
      set step   [expr {$level - 5}]
      if {$row eq "south"} {
        set y [expr {$south_y + (2 - $step) * $heap_step}]
      } else {
        set y [expr {$north_top - $heap_height - (2 - $step) * $heap_step}]
      }
      place_facing $inst $x $y $side $row
    }
    fakeram7_256x34 {
      # Link banks 0, 1 and 2, 3 as facing pairs on the backs of store pairs
      # 0|1 and 2|3, so that no store channel is capped
      regexp {\[(\d+)\\?\]} $name -> bank
      set centre [lindex $edges [expr {4 * ($bank / 2) + 2}]]
      set x      [snap_up [expr {$centre - $link_width - $link_channel / 2.0}]]
      set y      [expr {$south_y + $store_height + $macro_gap_y}]
      if {$bank % 2 == 0} {
        place_facing $inst $x $y west south
      } else {
        place_facing $inst [snap_up [expr {$x + $link_width + $link_channel}]] $y east south
      }
    }
    fakeram_256x64 {
      # Record store on the backs of store bank 3 and heap column west,
      # pins east towards the issue logic
      set x [expr {[lindex $edges 7] + $store_width - $record_width}]
      set y [expr {$south_y + max($store_height, 2.0 * $heap_step + $heap_height) + $macro_gap_y}]
      place_facing $inst $x $y west south
    }
    fakeram7_256x32 {
      # Budget table in the middle of the west zone, pins west to ingress.
      # A narrow zone puts its back to the middle band instead.
      set x [snap_up [expr {$core_x + ($west_zone - $budget_width) / 2.0}]]
      if {$x - $core_x < $least_strip} {
        set x [snap_up [expr {$row_start - $budget_width - $site}]]
      }
      set y [expr {$core_y + ($core_height - $budget_height) / 2.0}]
      place_facing $inst $x $y east south
    }
    default {
      continue
    }
  }
  incr placed
}
puts "floorplan: $placed macros placed"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins spread evenly over one stretch of an edge, in list order
proc spread {pins layer edge from to} {
  global die_width die_height
  set count [llength $pins]
  set step  [expr {($to - $from) / double($count)}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Ingress west, control bits between the two halves of the data
set data     [bus sq_data 256]
set ingress  [concat [lrange $data 0 127] {sq_valid sq_ready sq_last} [lrange $data 128 255]]
spread $ingress $west_layer west $pin_corner_gap [expr {$die_height - $pin_corner_gap}]

# Issue and credit east
set data     [bus iss_data 256]
set control  [concat {iss_valid iss_beat iss_batch_end} [bus iss_engine 3] [bus iss_class 2] \
                [bus iss_deadline 24] [bus crd_return 8]]
set issue    [concat [lrange $data 0 127] $control [lrange $data 128 255]]
spread $issue $east_layer east $pin_corner_gap [expr {$die_height - $pin_corner_gap}]

# Ring port, ring_clk and its scan chain south under the west zone
set ring     [concat {ring_clk ring_rst_n ring_in_valid ring_in_ready} [bus ring_in_data 64] \
                {ring_out_valid ring_out_ready} [bus ring_out_data 64] {scan_in[16] scan_out[16]}]
spread $ring $south_layer south $ring_pin_from [expr {$core_x + $west_zone - $least_strip}]

# scan_en east of the ring pins. Its bound to the ring_clk flops is one clk
# period from a pin that the budget puts half a period late, which leaves
# no time for a trunk across the die. The clk flops have half a period.
spread {scan_en} $south_layer south [expr {$core_x + $west_zone - $least_strip}] [expr {$core_x + $west_zone}]

# clk and rst_n at the mouth of the channel of store pair 2, the middle of
# the row
spread {rst_n clk} $south_layer south [expr {[lindex $edges 4] + $store_width}] [lindex $edges 5]

# Scan chains of clk over the other channel mouths and the east strip, in
# chain order from west to east
set stretches {}
foreach pair {0 1 3} {
  lappend stretches [list [expr {[lindex $edges [expr {2 * $pair}]] + $store_width}] [lindex $edges [expr {2 * $pair + 1}]]]
}
lappend stretches [list [expr {[lindex $edges 8] + $heap_width}] [lindex $edges 9]]
lappend stretches [list [expr {$row_start + $row_length}] [expr {$die_width - $pin_corner_gap}]]
set scan {}
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set per_stretch [expr {int(ceil([llength $scan] / double([llength $stretches])))}]
set first 0
foreach stretch $stretches {
  set pins [lrange $scan $first [expr {$first + $per_stretch - 1}]]
  if {[llength $pins]} {
    spread $pins $south_layer south {*}$stretch
  }
  incr first $per_stretch
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Row pieces under 15 um would get no taps, so they are dropped.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $macro_halo_x \
  -halo_width_y   $macro_halo_y \
  -row_min_width  $least_strip

save_checkpoint $run_dir/1_floorplan.def

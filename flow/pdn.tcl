# ----------------------------------------------------------------------------
# pdn.tcl : power grid, rails to an M8 and M9 mesh
# ----------------------------------------------------------------------------

source flow/common.tcl

read_checkpoint $run_dir/1_floorplan.def

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M8 and M9 carry no signals, so their straps are wide and stand little
# more than the wide-metal spacing apart.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset

# Added M5 pairs of a level: centre of the first VSS strap (um), width,
# pitch and count. pdngen counts the offset from the core's west edge.
if {![info exists extra_m5_straps]} {
  set extra_m5_straps {}
}
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
foreach {x width pitch count} $extra_m5_straps {
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $m5_spacing -pitch $pitch \
    -offset [expr {$x - $core_x}] -number_of_straps $count
}

add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset

# The M5 to M8 stacks are held to a few rows of cuts, because their M6 pads
# otherwise span the M8 strap and break the deck's 640 nm limit on M6. V6
# and V7 cuts want 45 nm apart, and V8 cuts wider steps than the default
# arrays give.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m9_cut_pitch

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Each macro cell gets M5 straps of its own, in VSS and VDD pairs centred on
# the macro, so that one pair crosses the middle of the M4 supply pins and
# none hangs past their ends. Core straps stop at these grids. Their stacks
# keep four rows, since where a strap ends under M8 the V6 array loses a row
# that the V7 array keeps, and its end cuts then lack their M7 enclosure.
proc macro_grid {cell width pitch} {
  global macro_grid_halo stack_cut_pitch macro_stack_rows
  define_pdn_grid -name $cell -macro -cells $cell -voltage_domains CORE -halo $macro_grid_halo
  macro_m5_straps $cell [[ord::get_db] findMaster $cell] $width $pitch
  add_pdn_connect -grid $cell -layers {M4 M5}
  add_pdn_connect -grid $cell -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $macro_stack_rows
}

proc macro_m5_straps {grid master width pitch} {
  global dbu m5_spacing
  set middle [expr {[$master getWidth] / 2.0 / $dbu}]
  set reach  [expr {$middle - [pin_inset $master] - $width - $m5_spacing / 2.0}]
  set side   [expr {int(floor($reach / $pitch))}]
  set offset [expr {$middle - $side * $pitch - ($width + $m5_spacing) / 2.0}]
  add_pdn_stripe -grid $grid -layer M5 -width $width -spacing $m5_spacing -pitch $pitch -offset $offset \
    -number_of_straps [expr {2 * $side + 1}]
}

# Distance from the macro's left edge to the start of its M4 supply pins
proc pin_inset {master} {
  global dbu
  set inset [$master getWidth]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          set inset [expr {min($inset, [$box xMin])}]
        }
      }
    }
  }
  expr {double($inset) / $dbu}
}

# Single macros of a level that also get an M6 strap under each VDD M8
# strap, tied to it over the macro's width: instance name and strap width
# (um). Their grids go ahead of the grids by cell, which then warn that
# these instances are taken. The V6 and V7 cuts stand alone on every
# second M7 track, each with an M7 pad of its own, because one array leaves
# an M7 pad as wide as the macro, and the deck allows 640 nm at most. M7
# signals keep the tracks between the cuts.
if {![info exists macro_m6_straps]} {
  set macro_m6_straps {}
}
foreach {cell width pitch} $macro_straps {
  dict set cell_m5_straps $cell [list $width $pitch]
}
set first_vdd_m8 [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($dbu) + $m8_offset + $m8_pitch / 2.0}]
set m6_grids 0
foreach {name m6_width} $macro_m6_straps {
  set instance {}
  foreach candidate [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$candidate getName]] eq $name} {
      set instance $candidate
    }
  }
  if {$instance eq ""} {
    error "pdn: no instance $name for macro_m6_straps"
  }
  set master [$instance getMaster]
  set bottom [expr {[lindex [$instance getLocation] 1] / double($dbu)}]
  set first_row [expr {$first_vdd_m8 + ceil(($bottom - $first_vdd_m8) / $m8_pitch) * $m8_pitch}]
  set grid m6_grid_[incr m6_grids]
  regsub -all {[][\\.*+?(){}|^$]} [$instance getName] {\\&} pattern
  set pattern "^$pattern\$"

  define_pdn_grid -name $grid -macro -instances [list $pattern] -voltage_domains CORE -halo $macro_grid_halo
  macro_m5_straps $grid $master {*}[dict get $cell_m5_straps [$master getName]]
  add_pdn_stripe -grid $grid -layer M6 -width $m6_width -pitch $m8_pitch -offset [expr {$first_row - $bottom}] -nets {VDD} \
    -extend_to_boundary
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M8} -split_cuts {M7 0.128} -ongrid {M7}
  add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $macro_stack_rows
}

foreach {cell width pitch} $macro_straps {
  macro_grid $cell $width $pitch
}

pdngen

save_checkpoint $run_dir/2_pdn.def

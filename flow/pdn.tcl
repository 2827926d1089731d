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
  global dbu m5_spacing macro_grid_halo stack_cut_pitch macro_stack_rows
  set master [[ord::get_db] findMaster $cell]
  set middle [expr {[$master getWidth] / 2.0 / $dbu}]
  set reach  [expr {$middle - [pin_inset $master] - $width - $m5_spacing / 2.0}]
  set side   [expr {int(floor($reach / $pitch))}]
  set offset [expr {$middle - $side * $pitch - ($width + $m5_spacing) / 2.0}]
  define_pdn_grid -name $cell -macro -cells $cell -voltage_domains CORE -halo $macro_grid_halo
  add_pdn_stripe -grid $cell -layer M5 -width $width -spacing $m5_spacing -pitch $pitch -offset $offset \
    -number_of_straps [expr {2 * $side + 1}]
  add_pdn_connect -grid $cell -layers {M4 M5}
  add_pdn_connect -grid $cell -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $macro_stack_rows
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

foreach {cell width pitch} $macro_straps {
  macro_grid $cell $width $pitch
}

pdngen

save_checkpoint $run_dir/2_pdn.def

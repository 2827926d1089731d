# ----------------------------------------------------------------------------
# pdn.tcl : power grid, rails to an M8 and M9 mesh
# ----------------------------------------------------------------------------

source flow/common.tcl

read_checkpoint $run_dir/1_floorplan.def

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M5 straps run over the macros too, where they meet the M4 supply pins.
# M8 and M9 carry no signals, so their straps are wide.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4.0}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4.0}]

# The deck wants 45 nm between V6 cuts and wider steps between V8 cuts than
# pdngen's default arrays give.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_grid_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_checkpoint $run_dir/2_pdn.def

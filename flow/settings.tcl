# ----------------------------------------------------------------------------
# settings.tcl : layout settings of the dispatcher by stage
# ----------------------------------------------------------------------------

# Lengths in um. Sizes of the macros come from their LEFs.

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set threads            8
set top                dispatcher

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization        0.62
set aspect             [expr {4.0 / 3.0}]
set core_margin        2.16

# Macro rows, from the data flow of the plan
set store_channel      16.0
set heap_channel       15.12
set link_channel       15.12
set east_strip         18.0
set least_strip        15.0

# Channels hold at least 15 um of rows, because ASAP7 rows under 14 um get
# no taps. Rows run up to the macro edges, so no halo takes from them.
set macro_halo_x       0.0
set macro_halo_y       0.54
set tap_distance       25.0

# Pins
set west_layer         M4
set east_layer         M4
set south_layer        M5
set pin_corner_gap     10.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.018
set m5_width           0.12
set m5_spacing         0.072
set m5_pitch           5.4
set m5_offset          0.3
set m8_width           1.6
set m8_pitch           10.8
set m9_width           1.6
set m9_pitch           10.8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
set place_density      0.70
set port_strip         10.0
set setup_margin       0
set scan_chains_clk    16

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

set picture_width      1600

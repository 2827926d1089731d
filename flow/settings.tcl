# ----------------------------------------------------------------------------
# settings.tcl : layout settings of the dispatcher by stage
# ----------------------------------------------------------------------------

# Lengths in um. Sizes of the macros come from their LEFs.

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set threads            8
set top                dispatcher

# Constraints that a level adds to those of the modes
set level_sdc          {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline frozen at the RTL freeze: 4:3, 62 % starting utilization then
set die_width          303.21
set die_height         227.34
set core_margin        2.16

# Macro rows, from the data flow of the plan
set store_channel      16.0
set heap_channel       15.12
set link_channel       15.12
set east_strip         18.0
set least_strip        15.0

# Channels hold at least 15 um of rows, because ASAP7 rows under 14 um get
# no taps. Rows stop one site short of the macro edges, so that the rails
# keep their spacing to the macros' obstructions.
set macro_halo_x       0.054
set macro_halo_y       0.54
set macro_gap          0.1
set macro_gap_y        0.27
set tap_distance       25.0

# Pins
set west_layer         M4
set east_layer         M4
set south_layer        M5
set pin_corner_gap     10.0
# West end of the ring pins on the south edge, from the die's corner
set ring_pin_from      10.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.018
set m5_width           0.12
set m5_spacing         0.072
set m5_pitch           5.4
set m5_offset          0.3
set m8_width           1.6
set m8_pitch           5.4
set m8_offset          1.35
set m9_width           1.6
set m9_pitch           5.4
set m9_offset          1.35
set stack_cut_pitch    0.078
set stack_rows         6
set macro_stack_rows   4
set m9_cut_pitch       0.114

# M5 straps over each macro cell: width and pitch of a VSS and VDD pair.
# The heap macros draw about six times the current per area of the others,
# so they get wide straps at a close pitch.
set macro_straps       {fakeregfile_64x64 0.216 1.62
                        fakeram_256x128   0.12  2.7
                        fakeram_256x64    0.12  2.7
                        fakeram7_256x34   0.12  2.7
                        fakeram7_256x32   0.12  2.7}

# Rails stop short of the macros, whose obstructions cover M1 to M4.
set macro_grid_halo    {0.054 0.108 0.054 0.108}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
set place_density      0.70
set port_strip         10.0
set port_buffer        BUFx4_ASAP7_75t_L
set setup_margin       0
# Legal places before placement repair (0 in releases 1.0 and 1.1, which
# were built without it)
set legalize_before_repair 0
set scan_chains_clk    16
# Units held to a box of the core: name, instance patterns, box in um
set unit_regions       {}

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

# Corners by the kit's Liberty corner; times in ps
set timing_corners     {slow SS fast FF}
set clock_wire_layer   M5
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew     30
# Sinks of a leaf buffer at most (0: as the fanout limit allows)
set clock_cluster_size 0
set macro_clock_buffer BUFx6f_ASAP7_75t_L
# Setup is repaired to 30 ps here, 25 ps at global route and 15 ps in the
# ECO, because detailed routing and the sign-off extraction each moved the
# worst paths by 10 to 20 ps either way.
set cts_setup_margin   30
set scan_root_buffer   BUFx16f_ASAP7_75t_L
# Planned trees of scan_en: flops under each leaf buffer of the ring_clk
# and clk branches, buffers under each cell above the leaves, the cells and
# the roots of the ring branch (0: the branch is left to repair, as in
# releases 1.0 to 2.0)
set scan_ring_leaf_flops  0
set scan_clk_leaf_flops   0
set scan_clk_branching    8
set scan_gate_branch      0
set scan_leaf_buffer      BUFx12f_ASAP7_75t_L
set scan_node_buffer      BUFx16f_ASAP7_75t_L
set scan_ring_root_buffer BUFx16f_ASAP7_75t_L
set scan_ring_flop        SDFHx1_ASAP7_75t_L
set scan_ring_roots       1
# The clk and gate branches built from the pin down (0: from the leaves up)
set scan_tree_spread      0
set hold_margin        10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity held back for pin access on the lower layers. Over the macro
# rows M6 is the only horizontal signal layer, and the upper layers have
# no pins, so they keep more of their tracks.
set route_adjustment   {M2 0.25 M3 0.25 M4 0.25 M5 0.05 M6 0.05 M7 0.05}
set route_setup_margin 25

# ----------------------------------------------------------------------------
# ECO and finishing
# ----------------------------------------------------------------------------

set eco_rounds         3
set eco_setup_margin   15
set eco_hold_margin    5
# Flops short of this setup margin (ps) go to LVT (empty: none, as in 1.x and 2.0)
set eco_flop_lvt_margin {}
# The margin for a scan enable pin (empty: the flops' margin)
set eco_enable_lvt_margin {}
set eco_route_seconds  900
set filler_cells       {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

set picture_width      800

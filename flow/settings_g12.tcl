# ----------------------------------------------------------------------------
# settings_g12.tcl : layout settings of the 1.2 GHz grade
# ----------------------------------------------------------------------------

# The grade is the 64-slot derivative at 833 ps: its settings are read
# first, and only what differs follows.
source flow/settings_s64.tcl

set level_sdc          {eco/fanout.sdc}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# At 1.2 GHz the drop peaks in the strip east of the heap macros, whose
# rows start 1.2 um short of the first core M5 pair and hold the macro clock
# buffers. Pairs of 0.312 um are added there, full height: one beside the
# macros and one halfway between each two core pairs. Centre of the first
# VSS strap (um), width, pitch, count.
set extra_m5_straps    {298.51 0.312 5.4 1
                        302.16 0.312 5.4 3}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# scan_en reaches the ring_clk flops under a bound of one period from half a
# period after the mean clk arrival, so at 833 ps its branch to the ring box
# keeps about 120 ps for its wires, cells and the enable's setup. It gets a
# root and leaves of its own, each leaf for at most 26 flops, in SLVT and
# held from repair, and its flops become SDFHx4 LVT, whose enable setup on
# a falling edge at SS is 33 ps against 45 ps at SDFHx1 LVT and 61 ps at
# SDFHx1 RVT. Six leaves of up to 105 flops and RVT flops took 110 ps to
# the pins and 84 ps of setup; inverters at root and leaves loaded the
# root with 113 fF.
set scan_ring_leaf_flops  26
set scan_leaf_buffer      BUFx12f_ASAP7_75t_SL
set scan_ring_root_buffer BUFx16f_ASAP7_75t_SL
set scan_ring_flop        SDFHx4_ASAP7_75t_L

# One root for the 17 leaves took 44 ps and its leaves 45 ps, and the ring
# branch met by 1.8 ps at sign-off (S09). Two roots, each amid its half of
# the ring flops, halve the load of each.
set scan_ring_roots       2

# The clk branch of scan_en loses 38 ps of its budget at 833 ps too, and
# repair's chains of up to 16 cells left 6,676 enables short by up to 29 ps
# once the tree was SLVT. It gets a planned tree of SLVT buffers: leaves for
# 24 flops, eight cells under each above them.
set scan_clk_leaf_flops   24
set scan_clk_branching    4
set scan_node_buffer      BUFx16f_ASAP7_75t_SL

# Built from the leaves up, with each cell at its group's centre, that
# tree turned back by up to 60 um at each level. It reached flops beside the
# pin after 250 ps and store banks 300 um away after 294 ps, and missed by
# 7.1 ps at sign-off (S09). Built from the pin down, each cell at the corner
# of its group's box that faces its driver, the router's ECO stage read
# +6.8 ps on this branch against -1.6 ps.
set scan_tree_spread      1
set scan_root_buffer      BUFx16f_ASAP7_75t_SL

# The clock gates take the test enable with their clock 80 ps ahead of the
# mean, and through the clk branch a gate beside the pin still met every
# level of the tree (242 ps, 22.9 ps short). They get a branch of their own
# from the pin, in groups of four.
set scan_gate_branch      1

# ----------------------------------------------------------------------------
# Input hold rounds
# ----------------------------------------------------------------------------

# An RVT BUFx2 gave scan_in[16] 14.5 ps of hold at FF for a shortfall of
# 7.9 ps and took 35.3 ps of its shift setup at SS, twice the port check's
# bound (S09). The SLVT BUFx2 is 12.5 ps at FF and 20.8 ps at SS into
# 2.9 fF, against 16.7 and 31.6 ps for RVT, so a shortfall of up to 9 ps
# gets it alone.
set hold_light_cells      {BUFx2_ASAP7_75t_SL 9}

# ----------------------------------------------------------------------------
# Router's ECO stage
# ----------------------------------------------------------------------------

# Flops within 20 ps of their setup at SS go to LVT before the repair
# rounds. Sign-off read the scan_en paths of S09 5.5 ps below this stage,
# and an LVT scan flop takes the enable with 41 ps of setup against 55 to
# 61 ps at RVT. At 10 ps the stage read +11.2 ps with 299 flops moved, at
# 20 ps +15.4 ps with 2,709.
set eco_flop_lvt_margin   20

# A scan enable is judged 12 ps harder. On the same final layout the port
# timing of sign-off's kind read scan_en into class 0 heap stage 7 at
# +4.9 ps where this stage read +17.0 ps, since the input's driving cell
# delay and the reference register's arrival differ between the two timers.
set eco_enable_lvt_margin 32

# With leaves of up to 63 flops (the fanout limit) the tree reached the
# registers after 290 to 314 ps at SS, against 256 to 277 ps in 2.0, which
# built 1,074 leaves where the grade's first trial built 674. Each ps of
# insertion delay is lost on scan_en into the ring flops, and 5% of it on
# every register path by the derates.
set clock_cluster_size 24

# The tree is built of SLVT buffers, which the cell list allows for logic
# cells. They take about 15% off the insertion delay that scan_en waits for
# and that the derates charge on every register path.
set clock_root_buffer  BUFx16f_ASAP7_75t_SL
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set macro_clock_buffer BUFx6f_ASAP7_75t_SL

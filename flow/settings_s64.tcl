# ----------------------------------------------------------------------------
# settings_s64.tcl : layout settings of the 64-slot derivative
# ----------------------------------------------------------------------------

# Only what differs from flow/settings.tcl, which is read first. Lengths in um.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 4:3 die around a core of 62 % starting utilization, from the trial
# netlist at 64 slots (scan-flop sizes, the 34 macros): 17,812 um2 of cells
# and 27,834 um2 of macros in a core of 314.01 x 234.36 um
set die_width          318.33
set die_height         238.68

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

# Global placement left 315 cells in the heap and link channels, which have
# no rows, and legalization moved the heap's write data drivers up to 25 um
# behind x1 inverters that repair had chosen for the shorter wires.
set legalize_before_repair 1

# The fanout limit of release 1.1 holds from the first placement on.
set level_sdc          {eco/fanout.sdc}

# The ring_clk side of the ring unit stays beside its pins in the south of
# the west zone. Left free, placement pulled it 150 um north towards the
# larger table, out of reach of scan_en, whose bound to these flops is one
# clk period from a pin that the budget puts half a period late.
set unit_regions       {ring {u_ring_unit.g_node* u_ring_unit.u_request_fifo.* u_ring_unit.u_response_fifo.*
                              u_ring_unit.ring_* u_ring_unit.in_* u_ring_unit.u_ring_*}
                             {26.0 0.0 64.0 40.0}}

# ----------------------------------------------------------------------------
# Input hold rounds
# ----------------------------------------------------------------------------

# ring_rst_n came 2.8 ps short behind three hold buffers of the flow, and a
# fourth cost 25.0 ps of its setup at SS. Its last buffer resized instead
# gave, by sign-off's timing of the S07 layout, 2.1 ps (BUFx5) and 4.5 ps
# (BUFx4) more hold at FF for 2.7 and 8.7 ps of setup at SS.
set hold_trim_cells    {BUFx5_ASAP7_75t_R 2.1 BUFx4_ASAP7_75t_R 4.5}

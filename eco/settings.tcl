# ----------------------------------------------------------------------------
# settings.tcl : settings of the hold and fanout ECO
# ----------------------------------------------------------------------------

# Times in ps

# Hold target at the fast corner on every input port, as sign-off times it.
# The 6 ps over the specification's 15 ps cover the largest difference seen
# between the reference registers that different timing sessions chose on
# the 1.0 layout (5.9 ps).
set hold_target        21
set hold_buffer_cell   BUFx2_ASAP7_75t_R

# One such buffer and its wire added 16.6 ps at FF in front of an ingress
# flop; plans count 12 ps a stage, and the next round adds what is missing.
set hold_stage_ps      12

# Slower cells for a hold buffer in front of a short end, each with its
# extra hold at FF over hold_buffer_cell (none in release 1.1)
set hold_trim_cells    {}

# Faster cells for one hold buffer in front of an end with a small
# shortfall, each with the shortfall at FF that it covers (none in 1.1)
set hold_light_cells   {}

# Fanout limit of eco/fanout.sdc, and the buffer for loads of a driver that
# cannot be cloned
set max_fanout         63
set fanout_buffer_cell BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# fanout.sdc : fanout limit of every net
# ----------------------------------------------------------------------------

# The x1 delay tables of the approved cells end at 46.08 fF at SS. On the
# signal nets of more than 24 loads in the 1.0 layout, a load costs 0.728 fF
# of pin and wire (median), so 63 loads reach the end of that table. A net
# with more loads would be timed by extrapolation if its driver were sized
# down to x1, the smallest drive that the cell list keeps. Clock tree leaves
# drive at most 50 flops.
set_max_fanout 63 [current_design]

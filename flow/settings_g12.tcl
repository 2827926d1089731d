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

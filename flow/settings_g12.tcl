# ----------------------------------------------------------------------------
# settings_g12.tcl : layout settings of the 1.2 GHz grade
# ----------------------------------------------------------------------------

# The grade is the 64-slot derivative at 833 ps: its settings are read
# first, and only what differs follows.
source flow/settings_s64.tcl

set level_sdc          {eco/fanout.sdc}

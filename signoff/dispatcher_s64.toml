# ----------------------------------------------------------------------------
# dispatcher_s64.toml : sign-off of the 64-slot derivative
# ----------------------------------------------------------------------------

include = ["signoff/dispatcher_s64.limits.toml", "signoff/power_sources_s64.toml", "signoff/dispatcher.common.toml"]

# The description names the RTL of rtl/s64/files.f, whose first file sets
# 64 slots, and the bench of 1.1 with the cases of tb/s64/, made by
# flow/s64.mk.
design  = "build/dispatcher_s64/src/design.json"

# Run at four threads, half those of 1.0, so every tool gets twice its time.
patience = 2

# ----------------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------------
[files]
synth = "build/dispatcher_s64/synth/dispatcher.v"
def   = "build/dispatcher_s64/port_hold/final/dispatcher.def"
gds   = "build/dispatcher_s64/port_hold/final/dispatcher.gds"

# ----------------------------------------------------------------------------
# Modes, main mode first
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "eco/fanout.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "eco/fanout.sdc"]

# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------

# Derived in eco/fanout.sdc from the x1 delay tables and the 1.0 layout's
# load per fanout
[timing]
max_fanout = 63

# ----------------------------------------------------------------------------
# dispatcher_s64_g12.toml : sign-off of the 1.2 GHz grade
# ----------------------------------------------------------------------------

include = ["signoff/dispatcher_s64_g12.limits.toml", "signoff/power_sources_g12.toml", "signoff/dispatcher.common.toml"]

# The description names the RTL of rtl/g12/files.f, at 64 slots, the bench
# of the 64-slot derivative and the clock at 833 ps, made by flow/g12.mk.
design  = "build/dispatcher_s64_g12/src/design.json"

# Run at four threads, so every tool gets twice its time.
patience = 2

# ----------------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------------
[files]
synth = "build/dispatcher_s64_g12/synth/dispatcher.v"
def   = "build/dispatcher_s64_g12/port_hold/final/dispatcher.def"
gds   = "build/dispatcher_s64_g12/port_hold/final/dispatcher.gds"

# ----------------------------------------------------------------------------
# Modes, main mode first
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/g12/func.sdc", "eco/fanout.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/g12/shift.sdc", "eco/fanout.sdc"]

# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------

# Derived in eco/fanout.sdc from the x1 delay tables and the 1.0 layout's
# load per fanout
[timing]
max_fanout = 63

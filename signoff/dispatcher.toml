# ----------------------------------------------------------------------------
# dispatcher.toml : sign-off configuration of the dispatcher block
# ----------------------------------------------------------------------------

include = ["signoff/dispatcher.limits.toml", "signoff/power_sources.toml", "signoff/dispatcher.common.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------------
[files]
synth = "build/dispatcher/synth/dispatcher.v"
def   = "build/dispatcher/final/dispatcher.def"
gds   = "build/dispatcher/final/dispatcher.gds"

# ----------------------------------------------------------------------------
# Modes, main mode first
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

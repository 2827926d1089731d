# ----------------------------------------------------------------------------
# dispatcher_eco1.toml : sign-off of the hold and fanout ECO on 1.0
# ----------------------------------------------------------------------------

include = ["signoff/dispatcher.limits.toml", "signoff/power_sources.toml", "signoff/dispatcher.common.toml"]

# The bench of 1.1 has one more phase in its credits run, added by a patch
# in eco/ to a copy, so that the bench of 1.0 stays as it was.
design  = "build/dispatcher_eco1/src/design.json"

# ----------------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------------

# The ECO changes no logic, so its layout is compared with the synthesized
# netlist of 1.0.
[files]
synth = "build/dispatcher/synth/dispatcher.v"
def   = "build/dispatcher_eco1/final/dispatcher.def"
gds   = "build/dispatcher_eco1/final/dispatcher.gds"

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

# ----------------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------------

# The routed 1.0 layout before fill. Fill is placed again around the added
# buffers, so fill cells count as added.
[frozen]
start  = "build/dispatcher/flow/10_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
reason = "hold buffers at input ends and fanout clones only; release 1.0 stays buildable from its own scripts"

# ----------------------------------------------------------------------------
# dispatcher.toml : sign-off configuration of the dispatcher block
# ----------------------------------------------------------------------------

include = "signoff/dispatcher.limits.toml"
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

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

# The kit's model of this register file has the wrong ports.
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan, added by the layout flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL only carries the ports"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

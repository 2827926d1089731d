# Batch coalescing dispatcher at 64 open-batch slots, 1.2 GHz grade:
# targets of the specification

kind = "block"
kit  = "asap7"

# Planned size at 64 open-batch slots 110,000 cells; this ceiling is twice that.
cells = 220000

# The block's share of the 2% drop on each rail: on the bump plan of the
# 64-slot derivative the parent keeps at least what that design left it
[limits]
ir_drop_pct = 1.9

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Crossings and asynchronous inputs, one clk period at most for Gray pointers
# (0.833 ns at 1.2 GHz)
[timing]
max_delay_ns = 0.833

# Macro power at 1.2 GHz: the figures at 1.1 GHz scaled by 1.2/1.1
[power]
macro_mw.fakeram_256x128   = 3.28
macro_mw.fakeram_256x64    = 2.19
macro_mw.fakeram7_256x32   = 1.31
macro_mw.fakeram7_256x34   = 1.31
macro_mw.fakeregfile_64x64 = 1.64

# Clocks, functional mode: clk is the 1:2 clock of DDR5-4800 local memory
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

# Clocks, scan shift mode
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.150]

# Ingress from the submission-queue fetch unit: 65% of the period, as at 1.1 GHz
[[timing.port]]
name      = ["sq_*"]
modes     = ["func"]
input_ns  = [0.0, 0.542]
output_ns = [0.0, 0.542]

# Issue and credit ports to the engines: 45.1% of the period, as 410 ps at 1.1 GHz
[[timing.port]]
name      = ["iss_*", "crd_*"]
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]

# Register ring
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan and reset ports in functional mode, half their clock
[[timing.port]]
name       = ["scan_*", "rst_n", "ring_rst_n"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port in scan shift mode, half the tester period
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drive and load at every port
[[timing.port]]
name    = ["clk", "ring_clk"]
driver  = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained rate: one descriptor in and one out every two cycles
[[goal]]
figure = "bench_ingress_cycles_per_descriptor"
max    = 2.0

[[goal]]
figure = "bench_issue_cycles_per_descriptor"
max    = 2.0

# Outline of the 64-slot derivative, unchanged for the grade: 318.33 x 238.68 um
[[goal]]
figure = "die_area_um2"
max    = 75980

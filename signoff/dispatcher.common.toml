# ----------------------------------------------------------------------------
# dispatcher.common.toml : sign-off settings shared by 1.0 and its ECO
# ----------------------------------------------------------------------------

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
# Netlist structure
# ----------------------------------------------------------------------------

# A sender leaves bit 62 at 0, and the first ring node clears it anyway.
[[allow]]
what   = "unread_input"
names  = ["ring_in_data[62]"]
reason = "the served flag of an incoming frame is set only by the node that serves it"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Each side's up flag is a level that holds for many cycles of either clock.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_ring_unit.clk_up", "u_ring_unit.ring_up"]
gated_by = ["u_reset_sync.rst_reg", "u_ring_unit.u_ring_reset_sync.rst_reg"]
reason   = "up flag of the other domain, held for many cycles, through a two-flop synchronizer"

# The pointers are cleared by the reading side's own clear.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_ring_unit.u_request_fifo.wr_gray", "u_ring_unit.u_request_fifo.rd_gray",
            "u_ring_unit.u_response_fifo.wr_gray", "u_ring_unit.u_response_fifo.rd_gray"]
gated_by = ["u_ring_unit.clk_clear", "u_ring_unit.u_clk_up_sync.sync_reg"]
reason   = "Gray-coded FIFO pointer, one bit changes for each move"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_unit.u_request_fifo.word", "u_ring_unit.u_response_fifo.word"]
reason = "FIFO word, written before the write pointer that exposes it moves and read only behind the synchronized pointer"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

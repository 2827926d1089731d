rtl/dispatcher_pkg.sv
rtl/sync_wrap.sv
rtl/reset_sync.sv
rtl/cg_wrap.sv
rtl/async_fifo.sv
rtl/ring_node.sv
rtl/config_regs.sv
rtl/status_counters.sv
rtl/ring_unit.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tests/unit/ring/ring_unit_tb.sv

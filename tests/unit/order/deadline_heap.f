rtl/dispatcher_pkg.sv
tb/macros/fakeregfile_64x64.sv
rtl/sram_heap_level.sv
rtl/heap_flop_level.sv
rtl/heap_sram_level.sv
rtl/heap_stage.sv
rtl/deadline_heap.sv
tests/unit/order/tb_deadline_heap.sv

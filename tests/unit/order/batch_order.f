rtl/dispatcher_pkg.sv
tb/macros/fakeregfile_64x64.sv
tb/macros/fakeram_256x64.sv
rtl/sram_heap_level.sv
rtl/sram_record.sv
rtl/heap_flop_level.sv
rtl/heap_sram_level.sv
rtl/heap_stage.sv
rtl/deadline_heap.sv
rtl/head_buffer.sv
rtl/batch_order.sv
tests/unit/order/tb_batch_order.sv

rtl/dispatcher_pkg.sv
rtl/reset_sync.sv
rtl/sync_wrap.sv
rtl/cg_wrap.sv
rtl/sram_link.sv
rtl/sram_budget.sv
rtl/sram_record.sv
rtl/sram_store_bank.sv
rtl/sram_heap_level.sv
rtl/init_sweep.sv
rtl/ingress.sv
rtl/classifier.sv
rtl/time_base.sv
rtl/obt_slot.sv
rtl/close_arbiter.sv
rtl/open_batch_table.sv
rtl/heap_flop_level.sv
rtl/heap_sram_level.sv
rtl/heap_stage.sv
rtl/deadline_heap.sv
rtl/head_buffer.sv
rtl/batch_order.sv
rtl/link_manager.sv
rtl/store_bank.sv
rtl/descriptor_store.sv
rtl/issue_unit.sv
rtl/async_fifo.sv
rtl/ring_node.sv
rtl/config_regs.sv
rtl/status_counters.sv
rtl/ring_unit.sv
rtl/dispatcher.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/macros/fakeram7_256x32.sv
tb/macros/fakeram7_256x34.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeram_256x64.sv
tb/macros/fakeregfile_64x64.sv
tb/dispatcher_tb_pkg.sv
tb/dispatcher_env.sv
tb/dispatcher_tb.sv

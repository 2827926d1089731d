../s64/open_slots.sv
../dispatcher_pkg.sv
../reset_sync.sv
../sync_wrap.sv
../cg_wrap.sv
../sram_link.sv
../sram_budget.sv
../sram_record.sv
../sram_store_bank.sv
../sram_heap_level.sv
../init_sweep.sv
../ingress.sv
../classifier.sv
time_base.sv
obt_slot.sv
../close_arbiter.sv
open_batch_table.sv
heap_flop_level.sv
heap_sram_level.sv
heap_stage.sv
deadline_heap.sv
head_buffer.sv
batch_order.sv
../link_manager.sv
../store_bank.sv
../descriptor_store.sv
issue_unit.sv
../async_fifo.sv
../ring_node.sv
config_regs.sv
../status_counters.sv
ring_unit.sv
dispatcher.sv

../../../rtl/dispatcher_pkg.sv
../../../rtl/sram_link.sv
../../../rtl/sram_store_bank.sv
../../../rtl/store_bank.sv
../../../rtl/descriptor_store.sv
../../../rtl/init_sweep.sv
../../../rtl/link_manager.sv
../../../rtl/issue_unit.sv
../../../tb/macros/fakeram7_256x34.sv
../../../tb/macros/fakeram_256x128.sv
issue_unit_tb.sv

../../../rtl/dispatcher_pkg.sv
../../../rtl/sram_link.sv
../../../rtl/init_sweep.sv
../../../rtl/link_manager.sv
../../../tb/macros/fakeram7_256x34.sv
link_manager_tb.sv

../../../rtl/dispatcher_pkg.sv
../../../tb/macros/fakeram_256x128.sv
../../../tb/macros/fakeram7_256x32.sv
../../../rtl/sram_store_bank.sv
../../../rtl/sram_budget.sv
../../../rtl/store_bank.sv
../../../rtl/descriptor_store.sv
../../../rtl/ingress.sv
../../../rtl/classifier.sv
tb_front.sv

-F ../../../rtl/files.f
../../../tb/cells/ICGx1_ASAP7_75t_R.sv
../../../tb/macros/fakeram7_256x32.sv
../../../tb/macros/fakeram7_256x34.sv
../../../tb/macros/fakeram_256x128.sv
../../../tb/macros/fakeram_256x64.sv
../../../tb/macros/fakeregfile_64x64.sv
dispatcher_smoke_tb.sv

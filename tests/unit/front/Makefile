# ----------------------------------------------------------------------------
# Makefile : front unit testbench in Verilator
# ----------------------------------------------------------------------------

HERE  := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(HERE)../../../build/front/verilator
SEED  ?= 1

.PHONY: verilator clean

verilator:
	verilator --binary --timing --assert -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module tb_front -F $(HERE)front.f --Mdir $(BUILD) -o tb_front
	$(BUILD)/tb_front +verilator+seed+$(SEED) +verilator+rand+reset+2

clean:
	rm -rf $(BUILD)

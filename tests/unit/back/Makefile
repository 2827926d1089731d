# ----------------------------------------------------------------------------
# Makefile : link manager, issue unit and top smoke tests
# ----------------------------------------------------------------------------

HERE  := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(HERE)../../../build)/back/verilator
SEED  ?= 1

VERILATOR_FLAGS := --binary --timing --assert -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
                   --timescale 1ns/1ps

# Each run must print the closing line with no failure
CHECK := grep -q '^1 passed, 0 failed$$'

.PHONY: all link issue issue_x smoke clean

all: link issue smoke

$(BUILD)/link/lm_tb: $(HERE)link_manager.f $(HERE)link_manager_tb.sv $(wildcard $(HERE)../../../rtl/*.sv)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module link_manager_tb -F $(HERE)link_manager.f \
	  --Mdir $(BUILD)/link -o lm_tb

$(BUILD)/issue/iu_tb: $(HERE)issue_unit.f $(HERE)issue_unit_tb.sv $(wildcard $(HERE)../../../rtl/*.sv)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module issue_unit_tb -F $(HERE)issue_unit.f \
	  --Mdir $(BUILD)/issue -o iu_tb

$(BUILD)/smoke/smoke_tb: $(HERE)dispatcher_smoke.f $(HERE)dispatcher_smoke_tb.sv $(wildcard $(HERE)../../../rtl/*.sv)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module dispatcher_smoke_tb -F $(HERE)dispatcher_smoke.f \
	  --Mdir $(BUILD)/smoke -o smoke_tb

link: $(BUILD)/link/lm_tb
	$< +seed=$(SEED) | tee $(BUILD)/link.log | $(CHECK)
	$< +seed=$(SEED) +close=100 | tee -a $(BUILD)/link.log | $(CHECK)
	$< +seed=$(SEED) +close=2 | tee -a $(BUILD)/link.log | $(CHECK)
	$< +seed=$(SEED) +arrive=30 +close=50 | tee -a $(BUILD)/link.log | $(CHECK)

issue: $(BUILD)/issue/iu_tb
	$< +seed=$(SEED) | tee $(BUILD)/issue.log | $(CHECK)
	$< +seed=$(SEED) +size=1 +batches=400 +hold=2500 +credit=0 +max_rate=2.0 | tee -a $(BUILD)/issue.log | $(CHECK)
	$< +seed=$(SEED) +size=8 +batches=100 +hold=4000 +credit=0 +max_rate=2.0 | tee -a $(BUILD)/issue.log | $(CHECK)
	$< +seed=$(SEED) +size=0 +batches=150 +hold=4000 +credit=0 +max_rate=2.0 | tee -a $(BUILD)/issue.log | $(CHECK)
	$< +seed=$(SEED) +busy=30 | tee -a $(BUILD)/issue.log | $(CHECK)
	$< +seed=$(SEED) +busy=20 +size=1 +batches=400 +hold=2500 +credit=0 | tee -a $(BUILD)/issue.log | $(CHECK)

# Unknowns after reset show only in four-state simulation. SIM_RUN names
# the simulator's wrapper in tools/, called as SIM_RUN FILELIST TOP SEED.
issue_x:
	@test -n "$(SIM_RUN)" || { echo "issue_x: SIM_RUN is not set"; exit 1; }
	mkdir -p $(BUILD)/issue_x
	sed 's|^\.\./\.\./\.\./|$(abspath $(HERE)../../..)/|; s|^issue_unit_tb|$(HERE)issue_unit_tb|' \
	  $(HERE)issue_unit.f > $(BUILD)/issue_x/files.f
	cd $(BUILD)/issue_x && $(SIM_RUN) files.f issue_unit_tb $(SEED) +seed=$(SEED) +batches=60 \
	  | tee $(BUILD)/issue_x.log | $(CHECK)

smoke: $(BUILD)/smoke/smoke_tb
	$< +verilator+seed+$(SEED) +verilator+rand+reset+2 | tee $(BUILD)/smoke.log | $(CHECK)
	$< +verilator+seed+$(SEED) +verilator+rand+reset+2 +midreset | tee -a $(BUILD)/smoke.log | $(CHECK)
	$< +verilator+seed+$(SEED) +verilator+rand+reset+2 +stream=3000 +keys=300 | tee -a $(BUILD)/smoke.log | $(CHECK)

clean:
	rm -rf $(BUILD)

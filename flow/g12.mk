# ----------------------------------------------------------------------------
# g12.mk : the 1.2 GHz speed grade dispatcher_s64_g12
# ----------------------------------------------------------------------------

# The grade runs the stages and port hold rounds of the 64-slot derivative
# with its own constraint files, file list, settings and build folder:
# make g12-TARGET makes TARGET of the main Makefile for the grade.
G12_NAME       := $(DESIGN)_s64_g12
G12_RUN        := $(BUILD)/$(G12_NAME)
G12_HOLD       := $(G12_RUN)/port_hold
G12_FINAL_DEF  := $(G12_HOLD)/final/$(DESIGN).def
G12_CONFIG     := signoff/$(G12_NAME).toml
G12_SOURCES    := signoff/power_sources_g12.toml
G12_SETTINGS   := flow/settings_g12.tcl
G12_VARS       := RUN=$(G12_RUN) RTL_FILES=rtl/g12/files.f LEVEL_SETTINGS=$(G12_SETTINGS) SDC_DIR=constraints/g12 \
                  SIGNOFF_CONFIG=$(G12_CONFIG) FROZEN_DIE="318.33 238.68" EQUIV_DIR=$(BUILD)/verify_g12 \
                  ECO_RUN=$(G12_HOLD) ECO_VERIFY=$(BUILD)/verify_g12 PORT_TOLERANCE=16.7 \
                  ECO_PICTURE=$(BUILD)/$(G12_NAME)_layout.png ECO_PLAN_PIC=$(BUILD)/$(G12_NAME)_floorplan.svg \
                  PHYSICAL_BY_MASTER=1 VIEW_PARASITICS=$(G12_HOLD)/reports/final.spef

# The sign-off of 110,000 cells runs alone, at four threads at most.
G12_SIGNOFF_THREADS := 4
G12_SIGNOFF_FLAGS   ?=

.PHONY: g12-bench g12-layout g12-views g12-checks g12-checks-layout g12-checks-pins g12-table-paths g12-class-paths \
        g12-ir-estimate g12-overflow g12-test signoff-g12 g12-signoff-run g12-pins-table g12-check-pins \
        g12-check-pins-cases g12-dropin g12-dropin-faults g12-dropin-long g12-proof-slot

g12-%:
	$(MAKE) $(G12_VARS) $*

# ----------------------------------------------------------------------------
# Design description and bench
# ----------------------------------------------------------------------------

# The function is that of release 2.0, so the bench is the derivative's:
# the bench of 1.1 with the cases that only 64 slots reach, patched into a
# copy. The grade's own patches (tb/g12) add the stimulus and checks that
# its mutant survivors called for (tb/README.rst, section 7), inside the
# existing runs. The clock is the grade's.
G12_SRC        := $(G12_RUN)/src
G12_BENCH      := $(G12_SRC)/tb/dispatcher_env.sv
G12_BENCH_PKG  := $(G12_SRC)/tb/dispatcher_tb_pkg.sv
G12_DESIGN     := $(G12_SRC)/design.json

$(G12_BENCH): tb/dispatcher_env.sv eco/bench_append_depth.patch tb/s64/bench_slots.patch tb/g12/bench_survivors.patch
	@mkdir -p $(@D)
	patch --quiet -o - tb/dispatcher_env.sv eco/bench_append_depth.patch > $@.eco
	patch --quiet -o - $@.eco tb/s64/bench_slots.patch > $@.s64
	patch --quiet -o - $@.s64 tb/g12/bench_survivors.patch > $@

$(G12_BENCH_PKG): tb/dispatcher_tb_pkg.sv tb/g12/bench_survivors_pkg.patch
	@mkdir -p $(@D)
	patch --quiet -o - tb/dispatcher_tb_pkg.sv tb/g12/bench_survivors_pkg.patch > $@

$(G12_DESIGN): design.json rtl/g12/files.f flow/level_design.py $(G12_BENCH) $(G12_BENCH_PKG) tb/s64/slot_runs.sv
	python3 flow/level_design.py --design design.json --files rtl/g12/files.f \
	  --bench tb/dispatcher_env.sv=$(G12_BENCH) --bench tb/dispatcher_tb_pkg.sv=$(G12_BENCH_PKG) \
	  --bench-define BENCH_OPEN_SLOTS=64 --bench-inc tb/s64 \
	  --clock clk=0.833 --sdc constraints/g12/func.sdc --out $@

g12-bench: $(G12_DESIGN)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Routed layout, input hold repaired against sign-off's timing of the ports,
# fill, GDS and pictures
g12-layout:
	$(MAKE) -j 2 $(G12_VARS) eco1-final $(BUILD)/$(G12_NAME)_layout.png $(BUILD)/$(G12_NAME)_floorplan.svg
	$(MAKE) $(G12_SOURCES)

$(G12_SOURCES): $(G12_FINAL_DEF) flow/power_sources.py
	python3 flow/power_sources.py --def $(G12_FINAL_DEF) --lef $(PLATFORM)/lef/fakeregfile_64x64.lef --out $@

# Worst paths of the open-batch table by loop step, placed and routed
G12_TABLE_ENV   = FLOW_RUN=$(G12_RUN)/flow LIB_LIST=$(CELLS)/SS.libs DONT_USE=$(CELLS)/dont_use.txt \
                  REPORTS=$(G12_RUN)/reports LEVEL_SETTINGS=$(G12_SETTINGS) SDC_DIR=constraints/g12

g12-table-paths:
	$(G12_TABLE_ENV) TABLE_DEF=$(G12_RUN)/flow/6_placed.def TABLE_TREE=0 TABLE_REPORT=$(G12_RUN)/reports/table_placed.txt \
	  $(LAYOUT) flow/table_paths.tcl > $(G12_RUN)/logs/table_placed.log 2>&1
	$(G12_TABLE_ENV) TABLE_DEF=$(G12_RUN)/flow/10_eco.def TABLE_TREE=1 TABLE_REPORT=$(G12_RUN)/reports/table_routed.txt \
	  $(LAYOUT) flow/table_paths.tcl > $(G12_RUN)/logs/table_routed.log 2>&1
	cat $(G12_RUN)/reports/table_placed.txt $(G12_RUN)/reports/table_routed.txt

# Worst path of each class that the grade is judged by, placed and routed
g12-class-paths:
	$(G12_TABLE_ENV) CLASS_DEF=$(G12_RUN)/flow/6_placed.def CLASS_TREE=0 CLASS_REPORT=$(G12_RUN)/reports/class_placed.txt \
	  $(LAYOUT) flow/class_paths.tcl > $(G12_RUN)/logs/class_placed.log 2>&1
	$(G12_TABLE_ENV) CLASS_DEF=$(G12_RUN)/flow/10_eco.def CLASS_TREE=1 CLASS_REPORT=$(G12_RUN)/reports/class_routed.txt \
	  $(LAYOUT) flow/class_paths.tcl > $(G12_RUN)/logs/class_routed.log 2>&1
	cat $(G12_RUN)/reports/class_placed.txt $(G12_RUN)/reports/class_routed.txt

# Own drop estimate for planning the grid, not the sign-off's: the timer's
# power at the grade's clock with the specification's macro power, fed at
# 2.0's feed points, and a map of VDD
G12_IR_DIR     := $(G12_RUN)/ir_estimate

g12-ir-estimate: $(G12_RUN)/flow/10_eco.def
	$(G12_TABLE_ENV) IR_DEF=$< IR_OUT=$(G12_IR_DIR) IR_LIMITS=signoff/$(G12_NAME).limits.toml \
	  IR_SOURCES=signoff/power_sources_s64.toml $(LAYOUT) flow/ir_estimate.tcl > $(G12_RUN)/logs/ir_estimate.log 2>&1
	python3 flow/ir_map.py --voltage $(G12_IR_DIR)/VDD_voltage.csv --net VDD --def $< $(S64_MACRO_LEFS) \
	  --scale-mv 21 --out $(G12_IR_DIR)/VDD.png
	cat $(G12_IR_DIR)/ir_estimate.txt

# Overflow after repair of the global route, by place and unit
g12-overflow: $(G12_RUN)/flow/8_global_route.def
	python3 flow/overflow_causes.py --report $(G12_RUN)/reports/8_congestion.rpt \
	  --def $(G12_RUN)/flow/8_global_route.def $(S64_MACRO_LEFS) --out $(G12_RUN)/reports/8_overflow_causes.txt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views of 2.0 from the grade's port hold database and constraints, and
# the models' port timing in a parent wrapper set against the layout's
G12_VIEWS      := $(addprefix $(G12_HOLD)/views/,$(VIEW_FILES)) \
                  $(foreach corner,slow fast,$(G12_HOLD)/reports/views_compare_$(corner).txt) \
                  $(G12_HOLD)/reports/views_against_layout.txt

g12-views:
	$(MAKE) $(G12_VARS) $(G12_VIEWS)

# ----------------------------------------------------------------------------
# Pins and feed points of release 2.0
# ----------------------------------------------------------------------------

# The grade replaces 2.0 in the parent, so its die, signal pins and feed
# points must be those of 2.0. The floorplan fixes 2.0's pins and no later
# stage moves them, so the table is written from that stage.
G12_PINS_TABLE := signoff/pins_s64.txt
G12_PINS_VIEW  ?= $(G12_FINAL_DEF)
G12_PINS_CASE  := tests/cases/pins_moved

g12-pins-table:
	$(MAKE) s64-floorplan
	python3 scripts/check_pins.py --write $(G12_PINS_TABLE) --pins $(S64_RUN)/flow/1_floorplan.def

g12-check-pins: $(G12_SOURCES)
	python3 scripts/check_pins.py --pins $(G12_PINS_VIEW) --reference $(G12_PINS_TABLE) \
	  --sources $(G12_SOURCES) --reference-sources $(S64_SOURCES)

# The check must refuse a pin moved by 0.5 um and a missing feed point.
g12-check-pins-cases:
	@mkdir -p $(G12_RUN)/logs
	@if python3 scripts/check_pins.py --pins $(G12_PINS_CASE)/moved.def --reference $(G12_PINS_CASE)/reference.txt \
	  --sources $(G12_PINS_CASE)/reference_sources.toml --reference-sources $(G12_PINS_CASE)/reference_sources.toml \
	  > $(G12_RUN)/logs/pins_moved.log; then echo "check_pins passed a moved pin"; exit 1; fi
	@grep -h 'FAIL: pin sq_valid moved' $(G12_RUN)/logs/pins_moved.log
	@if python3 scripts/check_pins.py --pins $(G12_PINS_CASE)/kept.lef --reference $(G12_PINS_CASE)/reference.txt \
	  --sources $(G12_PINS_CASE)/one_missing.toml --reference-sources $(G12_PINS_CASE)/reference_sources.toml \
	  > $(G12_RUN)/logs/feed_point_missing.log; then echo "check_pins passed a missing feed point"; exit 1; fi
	@grep -h 'FAIL: VDD feed point' $(G12_RUN)/logs/feed_point_missing.log

# ----------------------------------------------------------------------------
# Drop-in tests against release 2.0
# ----------------------------------------------------------------------------

# 2.0 and the grade run side by side on the same seeded random inputs, the
# open-batch tables alone and the whole block at its ports, and must agree
# in every cycle. Each planted fault of the grade must make the test named
# by its prefix report a difference, not a build error or an assertion.
DROPIN_RUN        := tests/dropin/run.sh
DROPIN_CYCLES     ?= 100000
DROPIN_FAULTS     := $(basename $(notdir $(wildcard tests/cases/dropin/*.patch)))
DROPIN_SEEDS      ?= 11 12 13 14
DROPIN_LONG_TABLE ?= 4000000
DROPIN_LONG_BLOCK ?= 3000000
DROPIN_LONG_NOW   ?= 1000000

g12-dropin:
	$(DROPIN_RUN) table --cycles $(DROPIN_CYCLES)
	$(DROPIN_RUN) block --cycles $(DROPIN_CYCLES)
	$(MAKE) g12-dropin-faults

g12-dropin-faults:
	@test -n "$(DROPIN_FAULTS)" || { echo "no planted fault in tests/cases/dropin"; exit 1; }
	@for fault in $(DROPIN_FAULTS); do \
	  if $(DROPIN_RUN) $${fault%%_*} --cycles $(DROPIN_CYCLES) --fault tests/cases/dropin/$$fault.patch; then \
	    echo "the $${fault%%_*} test passed with $$fault planted"; exit 1; \
	  fi; \
	  grep -q '^DROPIN FAIL' $(BUILD)/dropin/fault_$$fault/run_1_$(DROPIN_CYCLES).log \
	    || { echo "$$fault was not reported as a difference"; exit 1; }; \
	  echo "planted fault $$fault: caught"; \
	done

# For the record: four seeds of each test, four at a time, and the block
# with writes of now in traffic, which the interface does not allow but
# which alone reaches the class time stop
g12-dropin-long:
	$(DROPIN_RUN) table --cycles 1000
	printf '%s\n' $(DROPIN_SEEDS) | xargs -P 4 -I SEED $(DROPIN_RUN) table --no-build --cycles $(DROPIN_LONG_TABLE) --seed SEED
	$(DROPIN_RUN) block --cycles 1000
	printf '%s\n' $(DROPIN_SEEDS) | xargs -P 4 -I SEED $(DROPIN_RUN) block --no-build --cycles $(DROPIN_LONG_BLOCK) --seed SEED
	printf '%s\n' $(DROPIN_SEEDS) | xargs -P 4 -I SEED $(DROPIN_RUN) block --no-build --cycles $(DROPIN_LONG_NOW) --seed SEED \
	  --plusarg now_in_traffic

# ----------------------------------------------------------------------------
# Mutant that no input reaches
# ----------------------------------------------------------------------------

# With one equality term of the slot's deadline compare lost, the next
# deadline equals the RTL's for every pair of deadlines that are not
# exactly 2^23 apart, which two deadlines of one batch never are. The proof
# must hold with that assumption and find the pair without it.
G12_PROOF_SAT  = cd tests/proof && yosys -p 'read_verilog -sv slot_deadline.sv; prep -top slot_deadline_pair; flatten; \
                 sat $(1) -prove next_original next_mutant -show-inputs'

g12-proof-slot:
	@mkdir -p $(G12_RUN)/logs
	$(call G12_PROOF_SAT,-set within 1) > $(abspath $(G12_RUN))/logs/proof_slot.log 2>&1
	grep -h 'no model found: SUCCESS' $(G12_RUN)/logs/proof_slot.log
	$(call G12_PROOF_SAT,) > $(abspath $(G12_RUN))/logs/proof_slot_free.log 2>&1
	grep -h 'model found: FAIL' $(G12_RUN)/logs/proof_slot_free.log

# ----------------------------------------------------------------------------
# Own checks and sign-off
# ----------------------------------------------------------------------------

# Floorplan, cells, router figures, port targets, scan shift, reset and
# equivalence of the synthesized and final netlists with the RTL
g12-checks: g12-checks-layout g12-checks-pins

g12-checks-layout:
	$(MAKE) -j 3 $(G12_VARS) check-floorplan check-route eco1-checks equiv

g12-checks-pins:
	$(MAKE) g12-check-pins-cases g12-check-pins

# CI: the bench at 64 slots, the drop-in tests, placement with its
# floorplan and early checks
g12-test: $(G12_DESIGN)
	signoff run $(G12_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_g12
	$(MAKE) g12-dropin
	$(MAKE) g12-proof-slot
	$(MAKE) g12-check-pins-cases
	$(MAKE) $(G12_VARS) place
	$(MAKE) $(G12_VARS) check-floorplan
	$(MAKE) $(G12_VARS) early

# From an empty build folder of the grade to its whole sign-off, which runs
# alone. The own checks run to the end and the sign-off runs after them
# even where one failed, so that one pass gives every result; the target
# fails if either did. A sampler beside the sign-off records the machine's
# memory in use (GB) every five seconds.
G12_MEMORY     := $(G12_RUN)/logs/signoff_memory.txt

signoff-g12:
	rm -rf $(G12_RUN) $(BUILD)/verify_g12
	$(MAKE) g12-bench g12-layout
	checks=0; $(MAKE) -k g12-checks || checks=1; \
	$(MAKE) g12-signoff-run || exit 1; \
	if [ $$checks -ne 0 ]; then echo "signoff-g12: an own check failed"; exit 1; fi

# The sign-off alone, on what is built
g12-signoff-run:
	@mkdir -p $(G12_RUN)/logs
	@(while sleep 5; do awk -v now=$$(date +%s) '/^MemTotal/ {total = $$2} /^MemAvailable/ {free = $$2} \
	  END {printf "%d %.2f\n", now, (total - free) / 1048576}' /proc/meminfo; done) > $(G12_MEMORY) & \
	sampler=$$!; start=$$(date +%s); \
	signoff run $(G12_CONFIG) -j $(G12_SIGNOFF_THREADS) $(G12_SIGNOFF_FLAGS); status=$$?; \
	kill $$sampler; \
	echo "signoff-g12: $$(( $$(date +%s) - start )) s, peak memory in use $$(sort -k2 -g $(G12_MEMORY) | tail -1 | cut -d' ' -f2) GB"; \
	exit $$status

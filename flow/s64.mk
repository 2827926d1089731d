# ----------------------------------------------------------------------------
# s64.mk : the 64-slot derivative dispatcher_s64
# ----------------------------------------------------------------------------

# The derivative runs the stages of 1.0 and the port hold rounds of 1.1
# with its own file list, settings and build folder: make s64-TARGET makes
# TARGET of the main Makefile for the derivative.
S64_NAME       := $(DESIGN)_s64
S64_RUN        := $(BUILD)/$(S64_NAME)
S64_HOLD       := $(S64_RUN)/port_hold
S64_FINAL_DEF  := $(S64_HOLD)/final/$(DESIGN).def
S64_CONFIG     := signoff/$(S64_NAME).toml
S64_SOURCES    := signoff/power_sources_s64.toml
S64_VARS       := RUN=$(S64_RUN) RTL_FILES=rtl/s64/files.f LEVEL_SETTINGS=flow/settings_s64.tcl \
                  SIGNOFF_CONFIG=$(S64_CONFIG) FROZEN_DIE="318.33 238.68" EQUIV_DIR=$(BUILD)/verify_s64 \
                  ECO_RUN=$(S64_HOLD) ECO_VERIFY=$(BUILD)/verify_s64 \
                  ECO_PICTURE=$(BUILD)/$(S64_NAME)_layout.png ECO_PLAN_PIC=$(BUILD)/$(S64_NAME)_floorplan.svg \
                  PHYSICAL_BY_MASTER=1

# The sign-off of 110,000 cells runs alone, at four threads at most.
S64_SIGNOFF_THREADS := 4
S64_SIGNOFF_FLAGS   ?=

.PHONY: s64-bench s64-layout s64-views s64-checks s64-table-paths s64-overflow s64-test signoff-s64 s64-signoff-run

s64-%:
	$(MAKE) $(S64_VARS) $*

# ----------------------------------------------------------------------------
# Design description and bench at 64 slots
# ----------------------------------------------------------------------------

# The bench of 1.1 (the 1.0 bench with the patch of eco/) with the cases that
# only 64 slots reach, patched into a copy
S64_SRC        := $(S64_RUN)/src
S64_BENCH      := $(S64_SRC)/tb/dispatcher_env.sv
S64_PATCH      := tb/s64/bench_slots.patch
S64_DESIGN     := $(S64_SRC)/design.json

$(S64_BENCH): tb/dispatcher_env.sv eco/bench_append_depth.patch $(S64_PATCH)
	@mkdir -p $(@D)
	patch --quiet -o - tb/dispatcher_env.sv eco/bench_append_depth.patch > $@.eco
	patch --quiet -o - $@.eco $(S64_PATCH) > $@

$(S64_DESIGN): design.json rtl/s64/files.f flow/level_design.py $(S64_BENCH) tb/s64/slot_runs.sv
	python3 flow/level_design.py --design design.json --files rtl/s64/files.f \
	  --bench tb/dispatcher_env.sv=$(S64_BENCH) --bench-define BENCH_OPEN_SLOTS=64 --bench-inc tb/s64 --out $@

s64-bench: $(S64_DESIGN)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Routed layout, input hold repaired against sign-off's timing of the ports,
# fill, GDS and pictures
s64-layout:
	$(MAKE) -j 2 $(S64_VARS) eco1-final $(BUILD)/$(S64_NAME)_layout.png $(BUILD)/$(S64_NAME)_floorplan.svg
	$(MAKE) $(S64_SOURCES)

$(S64_SOURCES): $(S64_FINAL_DEF) flow/power_sources.py
	python3 flow/power_sources.py --def $(S64_FINAL_DEF) --lef $(PLATFORM)/lef/fakeregfile_64x64.lef --out $@

# Worst paths of the open-batch table by loop step, placed and routed
S64_TABLE_ENV   = FLOW_RUN=$(S64_RUN)/flow LIB_LIST=$(CELLS)/SS.libs DONT_USE=$(CELLS)/dont_use.txt \
                  REPORTS=$(S64_RUN)/reports LEVEL_SETTINGS=flow/settings_s64.tcl

s64-table-paths:
	$(S64_TABLE_ENV) TABLE_DEF=$(S64_RUN)/flow/6_placed.def TABLE_TREE=0 TABLE_REPORT=$(S64_RUN)/reports/table_placed.txt \
	  $(LAYOUT) flow/table_paths.tcl > $(S64_RUN)/logs/table_placed.log 2>&1
	$(S64_TABLE_ENV) TABLE_DEF=$(S64_RUN)/flow/10_eco.def TABLE_TREE=1 TABLE_REPORT=$(S64_RUN)/reports/table_routed.txt \
	  $(LAYOUT) flow/table_paths.tcl > $(S64_RUN)/logs/table_routed.log 2>&1
	cat $(S64_RUN)/reports/table_placed.txt $(S64_RUN)/reports/table_routed.txt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views of 1.1 from the port hold database, with the fanout limit in
# both constraint files, and the models' port timing in a parent wrapper
# set against the layout's
S64_VIEWS      := $(addprefix $(S64_HOLD)/views/,$(VIEW_FILES)) \
                  $(foreach corner,slow fast,$(S64_HOLD)/reports/views_compare_$(corner).txt) \
                  $(S64_HOLD)/reports/views_against_layout.txt

s64-views:
	$(MAKE) $(S64_VARS) $(S64_VIEWS)

# ----------------------------------------------------------------------------
# Own checks and sign-off
# ----------------------------------------------------------------------------

# Floorplan, cells, router figures, port targets, scan shift, reset and
# equivalence of the synthesized and final netlists with the RTL
s64-checks:
	$(MAKE) -j 3 $(S64_VARS) check-floorplan check-route eco1-checks equiv

# CI: the bench at 64 slots, placement with its floorplan and early checks,
# and the proof of the synthesized netlist against the RTL
s64-test: $(S64_DESIGN)
	signoff run $(S64_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_s64
	$(MAKE) $(S64_VARS) place
	$(MAKE) $(S64_VARS) check-floorplan
	$(MAKE) $(S64_VARS) early
	$(MAKE) $(S64_VARS) equiv

# From an empty build folder of the derivative to its whole sign-off, which
# runs alone. A sampler beside it records the machine's memory in use (GB)
# every five seconds.
S64_MEMORY     := $(S64_RUN)/logs/signoff_memory.txt

signoff-s64:
	rm -rf $(S64_RUN) $(BUILD)/verify_s64
	$(MAKE) s64-bench s64-layout
	$(MAKE) s64-checks
	$(MAKE) s64-signoff-run

# The sign-off alone, on what is built
s64-signoff-run:
	@mkdir -p $(S64_RUN)/logs
	@(while sleep 5; do awk -v now=$$(date +%s) '/^MemTotal/ {total = $$2} /^MemAvailable/ {free = $$2} \
	  END {printf "%d %.2f\n", now, (total - free) / 1048576}' /proc/meminfo; done) > $(S64_MEMORY) & \
	sampler=$$!; start=$$(date +%s); \
	signoff run $(S64_CONFIG) -j $(S64_SIGNOFF_THREADS) $(S64_SIGNOFF_FLAGS); status=$$?; \
	kill $$sampler; \
	echo "signoff-s64: $$(( $$(date +%s) - start )) s, peak memory in use $$(sort -k2 -g $(S64_MEMORY) | tail -1 | cut -d' ' -f2) GB"; \
	exit $$status

# Overflow after repair of the global route, by place and unit
S64_MACRO_LEFS := $(foreach macro,$(MACROS),--lef $(PLATFORM)/lef/$(macro).lef)

s64-overflow: $(S64_RUN)/flow/8_global_route.def
	python3 flow/overflow_causes.py --report $(S64_RUN)/reports/8_congestion.rpt \
	  --def $(S64_RUN)/flow/8_global_route.def $(S64_MACRO_LEFS) --out $(S64_RUN)/reports/8_overflow_causes.txt

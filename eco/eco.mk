# ----------------------------------------------------------------------------
# eco.mk : hold and fanout ECO on the routed 1.0 layout
# ----------------------------------------------------------------------------

ECO_NAME       := $(DESIGN)_eco1
ECO_RUN        := $(BUILD)/$(ECO_NAME)
ECO_FLOW       := $(ECO_RUN)/flow
ECO_FINAL      := $(ECO_RUN)/final
ECO_VIEWS      := $(ECO_RUN)/views
ECO_REPORTS    := $(ECO_RUN)/reports
ECO_LOGS       := $(ECO_RUN)/logs
ECO_START      := $(FLOW_DIR)/10_eco.def
ECO_FINAL_DEF  := $(ECO_FINAL)/$(DESIGN).def
ECO_FINAL_GDS  := $(ECO_FINAL)/$(DESIGN).gds
ECO_PICTURE    := $(BUILD)/$(ECO_NAME)_layout.png
ECO_PLAN_PIC   := $(BUILD)/$(ECO_NAME)_floorplan.svg
ECO_CONFIG     := signoff/$(ECO_NAME).toml
ECO_VERIFY     ?= $(BUILD)/verify_eco1
ECO_SCRIPTS    := eco/eco1.tcl eco/settings.tcl eco/fanout.sdc
ECO_ENV         = $(FLOW_ENV) FLOW_RUN=$(ECO_FLOW) REPORTS=$(ECO_REPORTS)
ECO_HOLD       := $(shell sed -n 's/^set hold_target *//p' eco/settings.tcl)

# Ports are timed by sign-off's own timer: on the same SPEF, the router's
# timer read 1 ps more hold on the 1.0 layout's worst input than sign-off.
TIMER          := openroad -exit -no_splash
PORT_TIMING     = env FLOW_HOME=$(FLOW_HOME) LIB_LIST=$(CELLS)/SS.libs PORT_THREADS=4 SDC_DIR=$(SDC_DIR) \
                  $(TIMER) -threads 4 eco/port_timing.tcl
EXTRACT         = env FLOW_HOME=$(FLOW_HOME) LIB_LIST=$(CELLS)/SS.libs $(TIMER) -threads $(THREADS) eco/extract.tcl

# ----------------------------------------------------------------------------
# Bench of 1.1: the 1.0 bench with the patch of eco/
# ----------------------------------------------------------------------------

ECO_SRC        := $(ECO_RUN)/src
ECO_BENCH      := $(ECO_SRC)/tb/dispatcher_env.sv

$(ECO_BENCH): tb/dispatcher_env.sv eco/bench_append_depth.patch
	@mkdir -p $(@D)
	patch --quiet -o - tb/dispatcher_env.sv eco/bench_append_depth.patch > $@

$(ECO_SRC)/design.json: design.json $(ECO_BENCH)
	sed 's|"tb/dispatcher_env.sv"|"$(ECO_BENCH)"|' design.json > $@
	grep -q '"$(ECO_BENCH)"' $@

eco1-bench: $(ECO_SRC)/design.json

.PHONY: eco1-bench eco1 eco1-final eco1-views eco1-checks eco1-held eco1-signoff check-ports-cases check-held-cases

eco1: $(ECO_FLOW)/10_eco.def

# ----------------------------------------------------------------------------
# Rounds: extract, time the ports as sign-off does, buffer, route
# ----------------------------------------------------------------------------

# extract(def, spef, log)
define extract
	@mkdir -p $(ECO_LOGS)
	EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) $(EXTRACT) > $(3) 2>&1
endef

# port_timing(def, spef, mode, corner, table, plan or empty, log)
define port_timing
	PORT_DEF=$(1) PORT_SPEF=$(2) PORT_MODE=$(3) PORT_CORNER=$(4) PORT_TABLE=$(5) \
	  $(if $(6),PORT_PLAN=$(6) PORT_HOLD_TARGET=$(ECO_HOLD)) $(PORT_TIMING) > $(7) 2>&1
endef

$(ECO_FLOW)/start.spef: $(ECO_START) eco/extract.tcl
	@mkdir -p $(ECO_FLOW)
	$(call extract,$<,$@,$(ECO_LOGS)/start_extract.log)

$(ECO_FLOW)/plan1_%.txt: $(ECO_FLOW)/start.spef eco/port_timing.tcl eco/settings.tcl $(SDC_DIR)/%.sdc
	$(call port_timing,$(ECO_START),$<,$*,FF,$(ECO_FLOW)/start_ports_$*_FF.txt,$@,$(ECO_LOGS)/plan1_$*.log)

$(ECO_FLOW)/round1.stamp: $(ECO_START) $(ECO_FLOW)/plan1_func.txt $(ECO_FLOW)/plan1_shift.txt FORCE
	@$(STAMP) $@ $^ $(ECO_SCRIPTS) $(FLOW_COMMON)

$(ECO_FLOW)/round1.def: $(ECO_FLOW)/round1.stamp
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	$(ECO_ENV) ECO_DIR=$(ECO_RUN) ECO_ROUND=1 ECO_START=$(ECO_START) ECO_OUT=$@ \
	  ECO_PLANS="$(ECO_FLOW)/plan1_func.txt $(ECO_FLOW)/plan1_shift.txt" \
	  $(LAYOUT) eco/eco1.tcl > $(ECO_LOGS)/round1.log 2>&1

$(ECO_FLOW)/round1.spef: $(ECO_FLOW)/round1.def eco/extract.tcl
	$(call extract,$<,$@,$(ECO_LOGS)/round1_extract.log)

$(ECO_FLOW)/plan2_%.txt: $(ECO_FLOW)/round1.spef eco/port_timing.tcl
	$(call port_timing,$(ECO_FLOW)/round1.def,$<,$*,FF,$(ECO_FLOW)/round1_ports_$*_FF.txt,$@,$(ECO_LOGS)/plan2_$*.log)

# A second round only for ends that the first left short
$(ECO_FLOW)/10_eco.def: $(ECO_FLOW)/round1.def $(ECO_FLOW)/plan2_func.txt $(ECO_FLOW)/plan2_shift.txt
	@if grep -qv '^#' $(ECO_FLOW)/plan2_func.txt $(ECO_FLOW)/plan2_shift.txt; then \
	  echo "$(ECO_ENV) ECO_ROUND=2 $(LAYOUT) eco/eco1.tcl"; \
	  $(ECO_ENV) ECO_DIR=$(ECO_RUN) ECO_ROUND=2 ECO_START=$< ECO_OUT=$@ \
	    ECO_PLANS="$(ECO_FLOW)/plan2_func.txt $(ECO_FLOW)/plan2_shift.txt" \
	    $(LAYOUT) eco/eco1.tcl > $(ECO_LOGS)/round2.log 2>&1; \
	else \
	  echo "eco1: no input end short after round 1"; cp $< $@; \
	fi

# ----------------------------------------------------------------------------
# Fill, GDS, views and pictures of the ECO's database
# ----------------------------------------------------------------------------

eco1-final: $(ECO_FINAL_GDS)

$(ECO_FINAL_DEF): $(ECO_FLOW)/10_eco.def flow/finish.tcl
	@mkdir -p $(ECO_FINAL) $(ECO_LOGS)
	$(ECO_ENV) FINAL_DIR=$(ECO_FINAL) $(LAYOUT) flow/finish.tcl > $(ECO_LOGS)/11_finish.log 2>&1

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) flow/gds_merge.py
	klayout -zz -rd design=$(ECO_FINAL_DEF) -rd gds=$@ -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd allow_empty='(fakeram|fakeregfile).*' \
	  -r flow/gds_merge.py > $(ECO_LOGS)/12_gds.log 2>&1

ECO_VIEW_ENV    = $(ECO_ENV) FINAL_DIR=$(ECO_FINAL) VIEWS_DIR=$(ECO_VIEWS) VIEW_THREADS=$(THREADS) \
                  $(if $(PHYSICAL_BY_MASTER),PHYSICAL_BY_MASTER=1) $(if $(VIEW_PARASITICS),VIEW_PARASITICS=$(VIEW_PARASITICS))

eco1-views: $(addprefix $(ECO_VIEWS)/,$(VIEW_FILES)) $(ECO_REPORTS)/views_compare_slow.txt \
            $(ECO_REPORTS)/views_compare_fast.txt $(ECO_PICTURE) $(ECO_PLAN_PIC)

$(ECO_VIEWS)/$(DESIGN).gds: $(ECO_FINAL_GDS)
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/$(DESIGN)_slow.lib: $(ECO_FINAL_GDS) flow/views.tcl $(VIEW_PARASITICS)
	@mkdir -p $(ECO_VIEWS)
	$(ECO_VIEW_ENV) VIEW=slow $(LAYOUT) flow/views.tcl > $(ECO_LOGS)/13_views_slow.log 2>&1

$(ECO_VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).spef $(ECO_VIEWS)/$(DESIGN).v \
$(ECO_VIEWS)/$(DESIGN)_physical.v: $(ECO_VIEWS)/$(DESIGN)_slow.lib

$(ECO_VIEWS)/$(DESIGN)_fast.lib: $(ECO_VIEWS)/$(DESIGN)_slow.lib
	$(ECO_VIEW_ENV) VIEW=fast $(LAYOUT) flow/views.tcl > $(ECO_LOGS)/13_views_fast.log 2>&1

$(ECO_VIEWS)/$(DESIGN)_%.sdc: $(ECO_VIEWS)/$(DESIGN)_slow.lib $(SDC_DIR)/%.sdc $(SDC_DIR)/common.sdc $(LEVEL_SDC)
	$(ECO_VIEW_ENV) VIEW=$* $(LAYOUT) flow/views.tcl > $(ECO_LOGS)/13_views_$*.log 2>&1

.PRECIOUS: $(ECO_REPORTS)/views_arrival_%.txt

$(ECO_REPORTS)/views_arrival_%.txt: $(ECO_VIEWS)/$(DESIGN)_slow.lib flow/views_compare.tcl
	$(ECO_VIEW_ENV) STEP=arrival CORNER=$* $(LAYOUT) flow/views_compare.tcl > $(ECO_LOGS)/14_views_arrival_$*.log 2>&1

$(ECO_REPORTS)/views_compare_%.txt: $(ECO_REPORTS)/views_arrival_%.txt $(ECO_VIEWS)/$(DESIGN)_%.lib \
  $(ECO_VIEWS)/$(DESIGN)_func.sdc
	$(ECO_VIEW_ENV) STEP=model CORNER=$* $(LAYOUT) flow/views_compare.tcl > $(ECO_LOGS)/14_views_compare_$*.log 2>&1
	grep '^views_compare' $(ECO_LOGS)/14_views_compare_$*.log > $@

# Each model's port slack less the layout's, by interface, in function
# mode: setup of the slow model at SS, hold of the fast model at FF
$(ECO_REPORTS)/views_against_layout.txt: flow/views_against_layout.py $(ECO_REPORTS)/views_compare_slow.txt \
  $(ECO_REPORTS)/views_compare_fast.txt $(ECO_REPORTS)/ports_func_SS.txt $(ECO_REPORTS)/ports_func_FF.txt
	python3 flow/views_against_layout.py --out $@ \
	  --setup $(ECO_REPORTS)/views_compare_slow.txt $(ECO_REPORTS)/ports_func_SS.txt \
	  --hold $(ECO_REPORTS)/views_compare_fast.txt $(ECO_REPORTS)/ports_func_FF.txt

$(ECO_PLAN_PIC): $(ECO_FINAL_DEF) flow/floorplan_picture.py
	python3 flow/floorplan_picture.py --def $(ECO_FINAL_DEF) $(FLOORPLAN_LEFS) --out $@

$(ECO_PICTURE): $(ECO_FINAL_DEF) flow/picture.tcl
	$(FLOW_ENV) PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_FILE=$@ $(PICTURE) flow/picture.tcl > $(ECO_LOGS)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Own checks of the ECO's netlist and layout
# ----------------------------------------------------------------------------

# Port timing of the final layout at both corners and modes, for the table
# before and after and for the port targets
ECO_PORT_TABLES := $(foreach mode,func shift,$(foreach corner,FF SS,$(ECO_REPORTS)/ports_$(mode)_$(corner).txt))
START_PORT_TABLES := $(foreach mode,func shift,$(foreach corner,FF SS,$(ECO_REPORTS)/start_ports_$(mode)_$(corner).txt))

$(ECO_REPORTS)/final.spef: $(ECO_FINAL_DEF) eco/extract.tcl
	@mkdir -p $(ECO_REPORTS)
	$(call extract,$<,$@,$(ECO_LOGS)/final_extract.log)

$(ECO_REPORTS)/ports_%.txt: $(ECO_REPORTS)/final.spef eco/port_timing.tcl
	$(call port_timing,$(ECO_FINAL_DEF),$<,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@,,$(ECO_LOGS)/ports_$*.log)

$(ECO_REPORTS)/start_ports_%.txt: $(ECO_FLOW)/start.spef eco/port_timing.tcl
	@mkdir -p $(ECO_REPORTS)
	$(call port_timing,$(ECO_START),$<,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@,,$(ECO_LOGS)/start_ports_$*.log)

# Targets of the ECO: 15 ps of hold at FF on every input port in both
# modes, and no interface's setup more than the record tolerance (2% of
# the 909 ps period, 16.7 ps at the 1.2 GHz grade) under its start
PORT_TOLERANCE ?= 18.2

eco1-checks: $(ECO_FINAL_DEF) $(ECO_PORT_TABLES) $(START_PORT_TABLES)
	python3 eco/check_ports.py --before $(START_PORT_TABLES) --after $(ECO_PORT_TABLES) \
	  --untimed eco/untimed_ports.txt --hold 15 --tolerance $(PORT_TOLERANCE) --report $(ECO_REPORTS)/port_targets.txt
	python3 scripts/check_cells.py --approved $(CELLS)/approved.txt \
	  $(foreach macro,$(MACROS),--macro $(macro)) $(ECO_FINAL_DEF)
	python3 scripts/check_floorplan.py --def $(ECO_FINAL_DEF) --start $(FLOW_DIR)/3_scan_swap.def \
	  --settings flow/settings.tcl $(FLOORPLAN_LEFS) $(FLOORPLAN_DIE)
	python3 scripts/scan_shift.py --out $(EQUIV_DIR)/scan --def $(ECO_FINAL_DEF) --report $(RUN)/reports/scan_chains.txt
	python3 scripts/reset_x_check.py --files $(RTL_FILES) --out $(EQUIV_DIR)/reset rtl $(NETLIST) $(ECO_FINAL)/$(DESIGN).v
	$(MAKE) equiv-layout EQUIV_LAYOUT=$(ECO_FINAL_DEF) EQUIV_DIR=$(ECO_VERIFY)

# The recorded figures of 1.0 held by the ECO's sign-off
eco1-held:
	python3 eco/check_held.py --record runs/signoff.csv --start $(DESIGN) \
	  --report $(BUILD)/signoff/$(ECO_NAME)/report.json --percent 2 --period 0.909

eco1-signoff:
	$(MAKE) eco1-bench eco1-final eco1-views
	$(MAKE) eco1-checks
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) eco1-held

# The target checks must refuse a port under the hold target, a setup loss
# beyond the tolerance and a figure that moved.
check-ports-cases:
	@mkdir -p $(ECO_LOGS)
	@if python3 eco/check_ports.py --before tests/cases/eco_ports/before_func_FF.txt \
	  tests/cases/eco_ports/before_func_SS.txt tests/cases/eco_ports/before_shift_FF.txt \
	  tests/cases/eco_ports/before_shift_SS.txt --after tests/cases/eco_ports/after_func_FF.txt \
	  tests/cases/eco_ports/after_func_SS.txt tests/cases/eco_ports/after_shift_FF.txt \
	  tests/cases/eco_ports/after_shift_SS.txt --untimed eco/untimed_ports.txt --hold 15 --tolerance 18.2 \
	  --report $(ECO_LOGS)/eco_ports_bad.txt > /dev/null; then \
	  echo "check_ports passed tables with misses"; exit 1; fi
	@grep -h '^FAIL' $(ECO_LOGS)/eco_ports_bad.txt
	@if python3 eco/check_ports.py --before $(wildcard tests/cases/eco_ports/before_*.txt) \
	  --after $(wildcard tests/cases/eco_ports_negative/after_*.txt) --untimed eco/untimed_ports.txt \
	  --hold 15 --tolerance 18.2 --report $(ECO_LOGS)/eco_ports_negative.txt > /dev/null; then \
	  echo "check_ports passed a negative setup and a port that reaches no timed end"; exit 1; fi
	@grep -h 'negative setup -7.1 ps' $(ECO_LOGS)/eco_ports_negative.txt
	@grep -h 'crd_return\[0\] func SS: reaches no timed end' $(ECO_LOGS)/eco_ports_negative.txt

check-held-cases:
	@mkdir -p $(ECO_LOGS)
	@if python3 eco/check_held.py --record tests/cases/eco_held/signoff.csv --start dispatcher \
	  --report tests/cases/eco_held/report.json --percent 2 --period 0.909 > $(ECO_LOGS)/eco_held_bad.txt; then \
	  echo "check_held passed a figure that moved"; exit 1; fi
	@grep -h '^FAIL' $(ECO_LOGS)/eco_held_bad.txt

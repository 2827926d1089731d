# ----------------------------------------------------------------------------
# Makefile : cell list, synthesis, layout and checks of the dispatcher
# ----------------------------------------------------------------------------

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
DESIGN         := dispatcher
THREADS        := 8
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM       := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME
export TMPDIR  := /tmp

# ----------------------------------------------------------------------------
# Inputs and folders
# ----------------------------------------------------------------------------

RTL_FILES      ?= rtl/files.f
MACROS         := fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
MACRO_LIBS     := $(foreach macro,$(MACROS),$(PLATFORM)/lib/NLDM/$(macro).lib)
TECH_LEF       := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS      := $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

BUILD          := build
CELLS          := $(BUILD)/cells
RUN            := $(BUILD)/$(DESIGN)
SYNTH_DIR      := $(RUN)/synth
FLOW_DIR       := $(RUN)/flow
LOGS           := $(RUN)/logs
NETLIST        := $(SYNTH_DIR)/$(DESIGN).v
PLACED         := $(FLOW_DIR)/6_placed.def
ROUTED         := $(FLOW_DIR)/9_routed.def
FINAL_DIR      := $(RUN)/final
FINAL_DEF      := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS      := $(FINAL_DIR)/$(DESIGN).gds
VIEWS_DIR      := $(RUN)/views
PICTURE_FILE   := $(BUILD)/$(DESIGN)_layout.png
PLAN_PICTURE   := $(BUILD)/$(DESIGN)_floorplan.svg
POWER_SOURCES  := signoff/power_sources.toml
PENDING        := signoff/pending
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_FLAGS  ?=
# Constraint files of the modes; a speed grade keeps its own
SDC_DIR        ?= constraints
# The outline that the floorplan check holds a derivative level to
FROZEN_DIE     ?=
FLOORPLAN_DIE   = $(if $(FROZEN_DIE),--die $(FROZEN_DIE))

include tools/tools.mk

# A derivative level runs the same stages with its own settings file, which
# may add constraints to those of every mode.
LEVEL_SETTINGS ?=
LEVEL_SDC       = $(if $(LEVEL_SETTINGS),$(shell sed -n 's/^set level_sdc *{\(.*\)}/\1/p' $(LEVEL_SETTINGS)))
FLOW_ENV        = FLOW_RUN=$(FLOW_DIR) LIB_LIST=$(CELLS)/SS.libs DONT_USE=$(CELLS)/dont_use.txt \
                  NETLIST=$(NETLIST) REPORTS=$(RUN)/reports $(if $(LEVEL_SETTINGS),LEVEL_SETTINGS=$(LEVEL_SETTINGS)) \
                  SDC_DIR=$(SDC_DIR)
FLOW_COMMON    := flow/common.tcl flow/settings.tcl $(LEVEL_SETTINGS) $(SDC_DIR)/func.sdc $(SDC_DIR)/common.sdc \
                  $(CELLS)/approved.txt $(CELLS)/dont_use.txt
STAMP           = python3 flow/stamp.py
FLOORPLAN_LEFS := $(foreach lef,$(CELL_LEFS) $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef),--lef $(lef))

.PHONY: all cells synth floorplan pdn place cts global-route route eco final views views-compare picture \
        power-sources check-cells check-cells-cases check-floorplan check-floorplan-cases \
        check-route check-route-cases early test signoff release-1.0 clean FORCE
all: place

# ----------------------------------------------------------------------------
# Cell list
# ----------------------------------------------------------------------------

cells: $(CELLS)/approved.txt

$(CELLS)/cells.stamp: FORCE
	@$(STAMP) $@ flow/cell_list.py $(PLATFORM)/lib/NLDM

$(CELLS)/approved.txt: $(CELLS)/cells.stamp
	python3 flow/cell_list.py --out $(CELLS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

$(SYNTH_DIR)/synth.stamp: $(CELLS)/approved.txt FORCE
	@$(STAMP) $@ $(SYNTH_SCRIPT) tools/tools.mk $(SDC_DIR)/func.sdc $(SDC_DIR)/common.sdc \
	  $(CELLS)/approved.txt $(CELLS)/dont_use.txt @$(RTL_FILES) $(SYNTH_EFFORT)

$(NETLIST): $(SYNTH_DIR)/synth.stamp
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	$(SYNTHESIZE) > $(LOGS)/synth.log 2>&1
	@grep -h 'FLOW-040' $(LOGS)/synth.log

# ----------------------------------------------------------------------------
# Layout stages, one DEF each
# ----------------------------------------------------------------------------

floorplan: $(FLOW_DIR)/1_floorplan.def
pdn: $(FLOW_DIR)/2_pdn.def
place: $(PLACED)

# stage(number_name, script, input)
define stage
$(FLOW_DIR)/$(1).stamp: $(3) FORCE
	@$(STAMP) $$@ $(2) $(3) $(FLOW_COMMON)

$(FLOW_DIR)/$(1).def: $(FLOW_DIR)/$(1).stamp
	@mkdir -p $(FLOW_DIR) $(LOGS) $(RUN)/reports
	$(FLOW_ENV) $(LAYOUT) $(2) > $(LOGS)/$(1).log 2>&1
endef

$(eval $(call stage,1_floorplan,flow/floorplan.tcl,$(NETLIST)))
$(eval $(call stage,2_pdn,flow/pdn.tcl,$(FLOW_DIR)/1_floorplan.def))
$(eval $(call stage,3_scan_swap,flow/scan_swap.tcl,$(FLOW_DIR)/2_pdn.def))
$(eval $(call stage,4_global_place,flow/global_place.tcl,$(FLOW_DIR)/3_scan_swap.def))
$(eval $(call stage,5_scan_stitch,flow/scan_stitch.tcl,$(FLOW_DIR)/4_global_place.def))
$(eval $(call stage,6_placed,flow/detail_place.tcl,$(FLOW_DIR)/5_scan_stitch.def))
$(eval $(call stage,7_cts,flow/clock_tree.tcl,$(FLOW_DIR)/6_placed.def))
$(eval $(call stage,8_global_route,flow/global_route.tcl,$(FLOW_DIR)/7_cts.def))
$(eval $(call stage,9_routed,flow/detail_route.tcl,$(FLOW_DIR)/8_global_route.def))
$(eval $(call stage,10_eco,flow/eco.tcl,$(FLOW_DIR)/9_routed.def))

cts: $(FLOW_DIR)/7_cts.def
global-route: $(FLOW_DIR)/8_global_route.def
route: $(ROUTED)
eco: $(FLOW_DIR)/10_eco.def

# ----------------------------------------------------------------------------
# Finishing and hand-off views
# ----------------------------------------------------------------------------

final: $(FINAL_GDS)

$(FINAL_DIR)/final.stamp: $(FLOW_DIR)/10_eco.def FORCE
	@$(STAMP) $@ flow/finish.tcl $(FLOW_DIR)/10_eco.def $(FLOW_COMMON)

$(FINAL_DEF): $(FINAL_DIR)/final.stamp
	@mkdir -p $(FINAL_DIR) $(LOGS)
	$(FLOW_ENV) FINAL_DIR=$(FINAL_DIR) $(LAYOUT) flow/finish.tcl > $(LOGS)/11_finish.log 2>&1

# Cell layouts from the kit; the macros have none, so they stay empty cells.
GDS_CELLS      := $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_LEFS       := $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)

$(FINAL_GDS): $(FINAL_DEF) flow/gds_merge.py
	klayout -zz -rd design=$(FINAL_DEF) -rd gds=$@ -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd allow_empty='(fakeram|fakeregfile).*' \
	  -r flow/gds_merge.py > $(LOGS)/12_gds.log 2>&1

# GDS, abstract, timing models at the slow and fast corners, SPEF, netlists
# and one constraint file a mode, each view from a session of its own
VIEW_FILES     := $(DESIGN).gds $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN).spef \
                  $(DESIGN).v $(DESIGN)_physical.v $(DESIGN)_func.sdc $(DESIGN)_shift.sdc
# A level whose views drop tap and fill cells by master (flow/views.tcl)
PHYSICAL_BY_MASTER ?=
# A level whose views take sign-off's extraction, this SPEF, in place of
# the router's own
VIEW_PARASITICS ?=
VIEW_ENV        = $(FLOW_ENV) FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_THREADS=$(THREADS) \
                  $(if $(PHYSICAL_BY_MASTER),PHYSICAL_BY_MASTER=1) $(if $(VIEW_PARASITICS),VIEW_PARASITICS=$(VIEW_PARASITICS))

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN)_slow.lib: $(FINAL_GDS) flow/views.tcl $(VIEW_PARASITICS)
	@mkdir -p $(VIEWS_DIR)
	$(VIEW_ENV) VIEW=slow $(LAYOUT) flow/views.tcl > $(LOGS)/13_views_slow.log 2>&1

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_DIR)/$(DESIGN).v \
$(VIEWS_DIR)/$(DESIGN)_physical.v: $(VIEWS_DIR)/$(DESIGN)_slow.lib

$(VIEWS_DIR)/$(DESIGN)_fast.lib: $(VIEWS_DIR)/$(DESIGN)_slow.lib
	$(VIEW_ENV) VIEW=fast $(LAYOUT) flow/views.tcl > $(LOGS)/13_views_fast.log 2>&1

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/$(DESIGN)_slow.lib $(SDC_DIR)/%.sdc $(SDC_DIR)/common.sdc $(LEVEL_SDC)
	$(VIEW_ENV) VIEW=$* $(LAYOUT) flow/views.tcl > $(LOGS)/13_views_$*.log 2>&1

# Port timing of the timing models in a wrapper that stands for the parent,
# against the layout's mean register arrival: setup at SS, hold at FF
views-compare: $(RUN)/reports/views_compare_slow.txt $(RUN)/reports/views_compare_fast.txt

.PRECIOUS: $(RUN)/reports/views_arrival_%.txt

$(RUN)/reports/views_arrival_%.txt: $(VIEWS_DIR)/$(DESIGN)_slow.lib flow/views_compare.tcl
	$(VIEW_ENV) STEP=arrival CORNER=$* $(LAYOUT) flow/views_compare.tcl > $(LOGS)/14_views_arrival_$*.log 2>&1

$(RUN)/reports/views_compare_%.txt: $(RUN)/reports/views_arrival_%.txt $(VIEWS_DIR)/$(DESIGN)_%.lib \
  $(VIEWS_DIR)/$(DESIGN)_func.sdc
	$(VIEW_ENV) STEP=model CORNER=$* $(LAYOUT) flow/views_compare.tcl > $(LOGS)/14_views_compare_$*.log 2>&1
	grep '^views_compare' $(LOGS)/14_views_compare_$*.log > $@

power-sources: $(POWER_SOURCES)

$(POWER_SOURCES): $(FINAL_DEF) flow/power_sources.py
	python3 flow/power_sources.py --def $(FINAL_DEF) --lef $(PLATFORM)/lef/fakeregfile_64x64.lef --out $@

picture: $(PICTURE_FILE) $(PLAN_PICTURE)

# Placement and macro outlines by unit, with the pins on their edges
$(PLAN_PICTURE): $(FINAL_DEF) flow/floorplan_picture.py
	python3 flow/floorplan_picture.py --def $(FINAL_DEF) $(FLOORPLAN_LEFS) --out $@

$(PICTURE_FILE): $(FINAL_DEF) flow/picture.tcl
	@mkdir -p $(LOGS)
	$(FLOW_ENV) PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$@ $(PICTURE) flow/picture.tcl > $(LOGS)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-cells: $(PLACED) $(CELLS)/approved.txt
	python3 scripts/check_cells.py --approved $(CELLS)/approved.txt \
	  $(foreach macro,$(MACROS),--macro $(macro)) $(PLACED)

check-cells-cases: $(CELLS)/approved.txt
	@mkdir -p $(LOGS)
	@for netlist in tests/cases/cells_forbidden.v tests/cases/cells_slvt_share.v; do \
	  if python3 scripts/check_cells.py --approved $(CELLS)/approved.txt $$netlist > $(LOGS)/$$(basename $$netlist).log; then \
	    echo "check_cells passed a bad netlist: $$netlist"; exit 1; fi; \
	  grep -h FAIL $(LOGS)/$$(basename $$netlist).log; \
	done

check-floorplan: $(PLACED)
	python3 scripts/check_floorplan.py --def $(PLACED) --start $(FLOW_DIR)/3_scan_swap.def \
	  --settings flow/settings.tcl $(FLOORPLAN_LEFS) $(FLOORPLAN_DIE)

# The floorplan check must refuse settings that route signals on M8, and a
# die off the frozen outline.
check-floorplan-cases: $(PLACED)
	@mkdir -p $(LOGS)
	@if python3 scripts/check_floorplan.py --def $(PLACED) --start $(FLOW_DIR)/3_scan_swap.def \
	  --settings tests/cases/settings_signals_m8.tcl $(FLOORPLAN_LEFS) > $(LOGS)/settings_signals_m8.log; then \
	  echo "check_floorplan passed settings with signals on M8"; exit 1; fi
	@grep -h 'FAIL: flow settings' $(LOGS)/settings_signals_m8.log
	@sed -e 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 300000 227340 ) ;/' $(PLACED) > $(LOGS)/moved_die.def
	@if python3 scripts/check_floorplan.py --def $(LOGS)/moved_die.def --start $(FLOW_DIR)/3_scan_swap.def \
	  --settings flow/settings.tcl $(FLOORPLAN_LEFS) $(FLOORPLAN_DIE) > $(LOGS)/moved_die.log; then \
	  echo "check_floorplan passed a die off the frozen outline"; exit 1; fi
	@grep -h 'FAIL: die' $(LOGS)/moved_die.log

# Figures of the routed design as the ECO leaves it
check-route: $(FLOW_DIR)/10_eco.def
	python3 scripts/check_route.py --reports $(RUN)/reports --stage 10_eco --log $(LOGS)/10_eco.log \
	  --pending $(PENDING)

# The route check must refuse reports with a router marker, a setup miss,
# unconstrained ends and a constraint that matches nothing.
check-route-cases:
	@mkdir -p $(LOGS)
	@if python3 scripts/check_route.py --reports tests/cases/route_reports_bad \
	  --log tests/cases/route_reports_bad/9_routed.log --pending /dev/null > $(LOGS)/route_reports_bad.log; then \
	  echo "check_route passed reports with violations"; exit 1; fi
	@grep -h '^FAIL' $(LOGS)/route_reports_bad.log

early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED)

test:
	python3 -m pytest tests/model -q
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_function
	$(MAKE) place
	$(MAKE) check-cells-cases check-cells check-floorplan-cases check-floorplan
	$(MAKE) early
	$(MAKE) eco
	$(MAKE) check-route-cases check-route
	$(MAKE) equiv-layout EQUIV_LAYOUT=$(FLOW_DIR)/10_eco.def
	python3 scripts/scan_shift.py --out $(EQUIV_DIR)/scan --def $(FLOW_DIR)/10_eco.def --report $(RUN)/reports/scan_chains.txt
	$(MAKE) -j 2 eco1
	$(MAKE) check-ports-cases check-held-cases
	$(MAKE) equiv-layout EQUIV_LAYOUT=$(ECO_FLOW)/10_eco.def EQUIV_DIR=$(BUILD)/verify_eco1
	$(MAKE) s64-test
	$(MAKE) g12-test

# Release 1.0 from a clean checkout to GDS with the project's own checks,
# its whole sign-off, then the ECO with its checks and sign-off. Outside CI.
signoff:
	$(MAKE) release-1.0
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) -j 2 eco1-signoff

release-1.0:
	rm -rf $(RUN) $(CELLS) $(ECO_RUN)
	$(MAKE) final views views-compare picture power-sources
	$(MAKE) check-cells check-floorplan check-route
	python3 scripts/check_cells.py --approved $(CELLS)/approved.txt \
	  $(foreach macro,$(MACROS),--macro $(macro)) $(FINAL_DEF)
	$(MAKE) equiv equiv-layout EQUIV_LAYOUT=$(FINAL_DEF)
	python3 scripts/scan_shift.py --out $(EQUIV_DIR)/scan --def $(FINAL_DEF) --report $(RUN)/reports/scan_chains.txt
	python3 scripts/reset_x_check.py --files $(RTL_FILES) --out $(EQUIV_DIR)/reset rtl $(NETLIST) $(FINAL_DIR)/$(DESIGN).v

clean:
	rm -rf $(RUN) $(CELLS) $(PICTURE_FILE) $(ECO_RUN) $(ECO_PICTURE)

# ----------------------------------------------------------------------------
# Release 1.1: hold and fanout ECO on the routed 1.0 layout
# ----------------------------------------------------------------------------

include eco/eco.mk

# ----------------------------------------------------------------------------
# Derivative at 64 open-batch slots
# ----------------------------------------------------------------------------

include flow/s64.mk

# ----------------------------------------------------------------------------
# Speed grade at 1.2 GHz
# ----------------------------------------------------------------------------

include flow/g12.mk

FORCE:

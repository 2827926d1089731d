# ----------------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout and simulation tools
# ----------------------------------------------------------------------------

# Synthesis reads its inputs from these variables.
SYNTH_EFFORT  ?= medium
SYNTH_SCRIPT  := tools/synth.tcl
SYNTHESIZE     = env SYNTH_TOP=$(DESIGN) SYNTH_FILES=$(RTL_FILES) SYNTH_LIBS=$(CELLS)/SS.libs \
                 SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE=$(CELLS)/dont_use.txt \
                 SYNTH_SDC=$(SDC_DIR)/func.sdc SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
                 SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS)" \
                 gatesyn $(SYNTH_SCRIPT)

# Layout stages run as OpenROAD scripts in the router.
LAYOUT         = laypnr -exit -no_splash -threads $(THREADS)

# Pictures come from OpenROAD itself, since the router draws none.
PICTURE        = env QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------

# The rules below must not become make's default goal.
tools_default_goal := $(.DEFAULT_GOAL)

EQUIV_NETLIST  ?= $(NETLIST)
EQUIV_LAYOUT   ?= $(PLACED)
EQUIV_STAGES   ?= $(SYNTH_DIR)/stages
EQUIV_DIR      ?= $(BUILD)/verify

# Without the synthesis stages as hints the proof of the whole design ran
# out of its budget, so a missing stages folder fails at once.
EQUIV_HINTS     = --hints $(EQUIV_STAGES)
EQUIV_ENV       = EQUIV_RTL_FILES=$(RTL_FILES) EQUIV_CELL_LIBS=$(CELLS)/SS.libs EQUIV_THREADS=4

.PHONY: equiv equiv-layout
equiv: $(EQUIV_NETLIST)
	$(EQUIV_ENV) tools/eqcheck_job.sh $(EQUIV_NETLIST) $(EQUIV_DIR)/equiv_synth $(EQUIV_HINTS)

equiv-layout: $(EQUIV_LAYOUT)
	$(EQUIV_ENV) tools/eqcheck_job.sh $(EQUIV_LAYOUT) $(EQUIV_DIR)/equiv_layout --scan $(EQUIV_HINTS)

.DEFAULT_GOAL := $(tools_default_goal)

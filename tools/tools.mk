# ----------------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout and simulation tools
# ----------------------------------------------------------------------------

# Synthesis reads its inputs from these variables.
SYNTH_EFFORT  ?= medium
SYNTH_SCRIPT  := tools/synth.tcl
SYNTHESIZE     = env SYNTH_TOP=$(DESIGN) SYNTH_FILES=$(RTL_FILES) SYNTH_LIBS=$(CELLS)/SS.libs \
                 SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE=$(CELLS)/dont_use.txt \
                 SYNTH_SDC=constraints/func.sdc SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
                 SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS)" \
                 gatesyn $(SYNTH_SCRIPT)

# Layout stages run as OpenROAD scripts in the router.
LAYOUT         = laypnr -exit -no_splash -threads $(THREADS)

# Pictures come from OpenROAD itself, since the router draws none.
PICTURE        = env QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

# ---------------------------------------------------------------------------
# tools.mk
# Team tools and their command lines
# ---------------------------------------------------------------------------

# ===========================================================================
# Synthesis
# ===========================================================================

SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_RUN      := gatesyn $(SYNTH_SCRIPT)
SYNTH_VERSION  := gatesyn --version

# ===========================================================================
# Layout
# ===========================================================================

PNR_HOOKS      := tools/pnr_hooks.tcl
PNR_RUN         = laypnr -exit -no_init -no_splash -threads $(THREADS)
PNR_VERSION    := laypnr --version

# ===========================================================================
# Simulation
# ===========================================================================

SIM_RUN        := poppy sim
SIM_VERILATE   := poppy verilate
SIM_OPTIONS     = --timescale 1ns/1ps --threads $(THREADS)
SIM_VERSION    := poppy --version

# ===========================================================================
# Equivalence
# ===========================================================================

LEC_RUN        := eqcheck --config
LEC_VERSION    := eqcheck --version

TOOL_VERSIONS  := $(SYNTH_VERSION); $(PNR_VERSION); $(SIM_VERSION); $(LEC_VERSION)

# ============================================================================
# tools.mk : tool commands and their options
# ============================================================================

THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
PNR      := laypnr
PNR_RUN   = $(PNR) -exit -no_splash -no_init -threads $(THREADS)
PNR_LOG   = -log

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
SIM      := poppy
SIM_RUN   = $(SIM) sim
# Four-state run of a file list with the cells' timing off: $(call SIM_LIST,TOP,LIST)
SIM_LIST  = $(SIM_RUN) -nospecify --top $(1) -f $(2)
EQUIV    := eqcheck
EQUIV_RUN = $(EQUIV) --config

# ----------------------------------------------------------------------------
# Open tools
# ----------------------------------------------------------------------------
OPENROAD := openroad
OPENROAD_RUN = $(OPENROAD) -exit -no_splash -no_init -threads 1

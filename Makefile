# ============================================================================
# Makefile : Schwerinka-CSR build, partition and top level
# ============================================================================

include tools/tools.mk

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
.DELETE_ON_ERROR:
.PHONY: FORCE synth-corr synth-top floorplan-corr floorplan-top place-corr place-top \
        views-corr check-floorplan-corr check-floorplan-top test-check-floorplan clean

BUILD := build
# Technology and cells from the flow's platform, which sign-off reads too
CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
TECH_LEF    := $(CELLS)/lef/sg13g2_tech.lef
CELL_LEF    := $(CELLS)/lef/sg13g2_stdcell.lef
CELL_SLOW   := $(CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lef     = $(SRAMS)/lef/RM_IHPSG13_1P_$(1)_c2_bm_bist.lef
sram_slow    = $(SRAMS)/lib/RM_IHPSG13_1P_$(1)_c2_bm_bist_slow_1p08V_125C.lib

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes. Each stage has a
# stamp NAME.sha, which holds the hashes of its inputs and its settings and is
# rewritten only when they differ, so its date moves only with the content.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Partition csr_corr
# ----------------------------------------------------------------------------
CORR       := $(BUILD)/csr_corr
CORR_RTL   := $(call design_files,csr_corr) rtl/csr_params.vh
CORR_SDC   := constraints/csr_corr.func.sdc
CORR_LIBS  := $(CELL_SLOW) $(call sram_slow,256x16)
CORR_LEFS  := $(TECH_LEF) $(CELL_LEF) $(call sram_lef,256x16)
CORR_SYNTH := SYNTH_TOP=csr_corr SYNTH_FILES="$(call design_files,csr_corr)" SYNTH_INCLUDE=rtl \
              SYNTH_SDC=$(CORR_SDC) SYNTH_LEFS="$(CORR_LEFS)" SYNTH_LIBS="$(CORR_LIBS)" \
              SYNTH_RESETS=rst_n SYNTH_BLACKBOXES= SYNTH_THREADS=$(THREADS) SYNTH_NETLIST=$(CORR)/1_synth.v \
              SYNTH_REPORTS=$(CORR)/reports
CORR_FLOW  := BUILD_DIR=$(CORR) FLOW_SDC=$(CORR_SDC) THREADS=$(THREADS)

synth-corr: $(CORR)/1_synth.v
floorplan-corr: $(CORR)/2_floorplan.odb
place-corr: $(CORR)/3_place.def
views-corr: $(CORR)/views/csr_corr.lef

$(CORR)/1_synth.sha: FORCE
	$(call stamp,$(CORR_RTL) $(CORR_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(CORR_LIBS),$(CORR_SYNTH))

$(CORR)/1_synth.v: $(CORR)/1_synth.sha
	@mkdir -p $(CORR)/logs
	$(CORR_SYNTH) $(SYNTH_RUN) > $(CORR)/logs/1_synth.log 2>&1 || { tail -20 $(CORR)/logs/1_synth.log; exit 1; }
	@grep -E "cells" $(CORR)/logs/1_synth.log | tail -3

$(CORR)/2_floorplan.sha: $(CORR)/1_synth.v FORCE
	$(call stamp,$< flow/setup.tcl flow/corr_config.tcl flow/corr_floorplan.tcl $(CORR_SDC),$(CORR_FLOW))

$(CORR)/2_floorplan.odb: $(CORR)/2_floorplan.sha
	$(CORR_FLOW) $(PNR_RUN) $(PNR_LOG) $(CORR)/logs/2_floorplan.log flow/corr_floorplan.tcl > /dev/null

$(CORR)/3_place.sha: $(CORR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/corr_config.tcl flow/scan.tcl flow/corr_place.tcl $(CORR_SDC),$(CORR_FLOW))

$(CORR)/3_place.odb $(CORR)/3_place.def &: $(CORR)/3_place.sha
	$(CORR_FLOW) $(PNR_RUN) $(PNR_LOG) $(CORR)/logs/3_place.log flow/corr_place.tcl > /dev/null
	@grep -E "^(wns|tns|utilization)" $(CORR)/reports/3_place.rpt

# Abstract and one timing view per corner, each in a session of its own
$(CORR)/views.sha: $(CORR)/6_final.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/corr_views.tcl $(CORR_SDC),$(CORR_FLOW))

$(CORR)/views/csr_corr.lef: $(CORR)/views.sha
	@mkdir -p $(CORR)/views
	grep -v set_driving_cell $(CORR_SDC) > $(CORR)/views/csr_corr.views.sdc
	for corner in slow typ fast; do \
	    VIEW_CORNER=$$corner VIEW_DB=$(CORR)/6_final.odb $(CORR_FLOW) \
	        $(PNR_RUN) $(PNR_LOG) $(CORR)/logs/views_$$corner.log flow/corr_views.tcl > /dev/null || exit 1; \
	done

# ----------------------------------------------------------------------------
# Top level csr_top
# ----------------------------------------------------------------------------
TOP        := $(BUILD)/csr_top
TOP_RTL     = $(call design_files,csr_top) rtl/csr_params.vh
TOP_SDC    := constraints/csr_top.func.sdc
TOP_LIBS   := $(CELL_SLOW) $(foreach kind,256x32 256x48,$(call sram_slow,$(kind))) $(CORR)/views/csr_corr_slow.lib
TOP_LEFS   := $(TECH_LEF) $(CELL_LEF) $(foreach kind,256x32 256x48,$(call sram_lef,$(kind))) $(CORR)/views/csr_corr.lef
TOP_SYNTH   = SYNTH_TOP=csr_top SYNTH_FILES="$(call design_files,csr_top)" SYNTH_INCLUDE=rtl \
              SYNTH_SDC=$(TOP_SDC) SYNTH_LEFS="$(TOP_LEFS)" SYNTH_LIBS="$(TOP_LIBS)" \
              SYNTH_RESETS="rst_n ring_rst_n" SYNTH_BLACKBOXES=csr_corr SYNTH_THREADS=$(THREADS) SYNTH_NETLIST=$(TOP)/1_synth.v \
              SYNTH_REPORTS=$(TOP)/reports
TOP_FLOW   := BUILD_DIR=$(TOP) FLOW_SDC=$(TOP_SDC) CORR_VIEWS=$(CORR)/views THREADS=$(THREADS)

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.def

$(TOP)/1_synth.sha: $(CORR)/views/csr_corr.lef FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(TOP_LIBS) $(TOP_LEFS),$(TOP_SYNTH))

$(TOP)/1_synth.v: $(TOP)/1_synth.sha
	@mkdir -p $(TOP)/logs
	$(TOP_SYNTH) $(SYNTH_RUN) > $(TOP)/logs/1_synth.log 2>&1 || { tail -20 $(TOP)/logs/1_synth.log; exit 1; }

$(TOP)/2_floorplan.sha: $(TOP)/1_synth.v FORCE
	$(call stamp,$< $(CORR)/views/csr_corr.lef flow/setup.tcl flow/top_config.tcl tools/top_hooks.tcl flow/top_floorplan.tcl $(TOP_SDC),$(TOP_FLOW))

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sha
	$(TOP_FLOW) $(PNR_RUN) $(PNR_LOG) $(TOP)/logs/2_floorplan.log flow/top_floorplan.tcl > /dev/null

$(TOP)/3_place.sha: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/top_config.tcl tools/top_hooks.tcl flow/scan.tcl flow/top_place.tcl $(TOP_SDC),$(TOP_FLOW))

$(TOP)/3_place.odb $(TOP)/3_place.def &: $(TOP)/3_place.sha
	$(TOP_FLOW) $(PNR_RUN) $(PNR_LOG) $(TOP)/logs/3_place.log flow/top_place.tcl > /dev/null
	@grep -E "^(wns|tns|utilization)" $(TOP)/reports/3_place.rpt

# ----------------------------------------------------------------------------
# Back end of each level and the project's own checks
# ----------------------------------------------------------------------------
include flow/corr_backend.mk
include flow/top_backend.mk
include scripts/checks.mk
include scripts/handoff.mk
# Equivalence takes the last netlist that the flow of each level writes.
CORR_LAST := $(CORR)/6_final.v
TOP_LAST  := $(TOP)/6_final.v
include tools/equiv.mk
include tools/bench.mk
include tools/mutants.mk

# ----------------------------------------------------------------------------
# Floorplan and scan checks
# ----------------------------------------------------------------------------
check-floorplan-corr: $(CORR)/3_place.def
	CHECK_LEVEL=corr CHECK_DEF=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/3_place.def
	CHECK_LEVEL=top CHECK_DEF=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The check must fail on a placed partition whose code SRAM is turned.
test-check-floorplan: $(CORR)/3_place.def
	@mkdir -p $(BUILD)/tests
	sed -E '/RM_IHPSG13_1P_256x16/ s/\) (N|FN|S|FS) ;/) S ;/' $< > $(BUILD)/tests/turned_sram.def
	if CHECK_LEVEL=corr CHECK_DEF=$(BUILD)/tests/turned_sram.def $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	        > $(BUILD)/tests/turned_sram.log 2>&1; then \
	    echo "check-floorplan passed a turned SRAM"; exit 1; \
	fi
	grep "^FAIL  sram" $(BUILD)/tests/turned_sram.log

clean:
	rm -rf $(CORR) $(TOP)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The test command of the README. Each level's function checks, the layout
# flow as far as each level goes today, the early constraint checks on the
# placed designs, the floorplan and scan checks, and equivalence of the last
# netlist with the RTL.
CI_FLOW     := final-corr final-top
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_OUT      := $(BUILD)/ci
CI_FUNCTION_JOBS := 6

.PHONY: ci ci-cases ci-function ci-flow ci-levels ci-early ci-checks ci-gate test-ci-gate

# The function checks and the runs from random start states need no layout,
# so they run beside the flow, each on its own share of the cores.
ci:
	$(MAKE) ci-cases
	$(MAKE) -j 3 --output-sync=target ci-function ci-bench ci-flow
	$(MAKE) ci-levels

ci-levels:
	$(MAKE) ci-gate ci-early ci-checks ci-equiv ci-mutants

# The committed cases must be what the model writes today. The grid of the
# electromigration check is hand-written and has no generator.
ci-cases:
	@mkdir -p $(CI_OUT)
	rm -rf $(CI_OUT)/cases
	python3 model/gen_cases.py --out $(CI_OUT)/cases > $(CI_OUT)/cases.log
	diff -r -q -x em tests/cases $(CI_OUT)/cases

ci-function:
	signoff run signoff/csr_corr.toml --only $(CI_FUNCTION) -j $(CI_FUNCTION_JOBS) --out $(CI_OUT)/csr_corr_function
	signoff run signoff/csr_top.toml --only $(CI_FUNCTION) -j $(CI_FUNCTION_JOBS) --out $(CI_OUT)/csr_top_function

ci-flow: $(CI_FLOW)

# Negative slack or router markers that signoff/pending does not list fail.
ci-gate: ci-flow
	python3 scripts/ci_gate.py --pending signoff/pending build/csr_corr build/csr_top

ci-early: ci-flow
	signoff run signoff/csr_corr.toml --early $(CORR)/3_place.def -j $(THREADS) --out $(CI_OUT)/csr_corr_early
	signoff run signoff/csr_top.toml --early $(TOP)/3_place.def -j $(THREADS) --out $(CI_OUT)/csr_top_early

ci-checks: check-floorplan-corr check-floorplan-top test-check-floorplan test-equiv test-ci-gate test-antenna \
           test-guard-diodes

# The gate must fail on a level whose report shows negative slack and router
# markers that the pending list does not name.
test-ci-gate:
	@mkdir -p $(BUILD)/tests/gate_bad/reports
	printf 'wns  -0.5\ndrc_markers  3\n' > $(BUILD)/tests/gate_bad/reports/6_final.rpt
	if python3 scripts/ci_gate.py --pending signoff/pending $(BUILD)/tests/gate_bad; then \
	    echo "ci_gate passed a failing level"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level from its sources to GDS, the partition's sign-off before the
# top's (the top's levels check reads it), then the project's own checks on
# the final layouts. Run from a clean checkout.
.PHONY: signoff signoff-corr signoff-top release

SIGNOFF_ARGS ?=

signoff: signoff-corr signoff-top checks test-checks

signoff-corr: gds-corr views-corr
	signoff run signoff/csr_corr.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-top: signoff-corr gds-top
	signoff run signoff/csr_top.toml -j $(THREADS) $(SIGNOFF_ARGS)

# A release is the same run under sign-off's release bars, at which an open
# item fails and the figures are compared with runs/signoff.csv, which a run
# of its own must have written. The hand-off views follow both passes, and
# every check runs whatever the others give.
release:
	$(MAKE) signoff-top SIGNOFF_ARGS=--release
	$(MAKE) handoff HANDOFF_RUN="release from commit $$(git rev-parse --short HEAD)"
	$(MAKE) -k checks test-checks

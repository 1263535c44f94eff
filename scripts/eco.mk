# ============================================================================
# eco.mk : functional ECO of the routed top level
# ============================================================================

.PHONY: eco-rtl eco-synth eco-top eco-route eco-final eco-gds

# A stage of this file makes one ECO on one routed layout. The first ECO
# starts from the top's final layout. The second is made by the same rules
# in a make of its own, with these variables set for it (see the end of the
# file), and starts from the first ECO's final layout.
ECO_NAME    := csr_top_eco
ECO         := $(BUILD)/$(ECO_NAME)
ECO_PATCHES := eco/path_record_rule.patch eco/path_list_bench.patch
ECO_SRC     := $(ECO)/src
ECO_CONFIG  := signoff/$(ECO_NAME).toml
ECO_PENDING := eco/pending
ECO_PREFIX  := eco_

# Start layout, its sign-off folder and configuration
ECO_BASE         := $(TOP)
ECO_BASE_SIGNOFF := $(TOP_SIGNOFF)
ECO_BASE_CONFIG  := signoff/csr_top.toml
ECO_BASE_LAYOUT   = $(ECO_BASE)/6_final.def
ECO_BASE_STAMPS   = $(TOP_STAMPS)
ECO_FILES    = $(addprefix $(ECO_SRC)/,$(call design_files,csr_top))
# The stage has its own thread count, which its stamps leave out, so that a
# run with fewer threads reuses the base layout built with the default.
ECO_THREADS ?= $(THREADS)

eco-rtl:   $(ECO)/src/rtl/csr_params.vh
eco-synth: $(ECO)/1_synth.v

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------
# A copy of rtl/ with the patches applied, which also add the path list's
# unit testbench under tests/path_list. The base RTL and tests are never
# patched, so the released layout still builds from them.
$(ECO)/src.sha: FORCE
	$(call stamp,$(TOP_RTL) $(ECO_PATCHES),eco source)

$(ECO)/src/rtl/csr_params.vh: $(ECO)/src.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/rtl
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# As for the top, with the partition as a black box
ECO_SYNTH = SYNTH_TOP=csr_top SYNTH_FILES="$(ECO_FILES)" SYNTH_INCLUDE=$(ECO_SRC)/rtl \
            SYNTH_SDC=$(TOP_SDC) SYNTH_LEFS="$(TOP_LEFS)" SYNTH_LIBS="$(TOP_LIBS)" \
            SYNTH_RESETS="rst_n ring_rst_n" SYNTH_BLACKBOXES=csr_corr SYNTH_THREADS=$(ECO_THREADS) \
            SYNTH_NETLIST=$(ECO)/1_synth.v SYNTH_REPORTS=$(ECO)/reports

$(ECO)/1_synth.sha: $(ECO)/src/rtl/csr_params.vh $(CORR)/views/csr_corr.lef FORCE
	$(call stamp,$(ECO_FILES) $(ECO_SRC)/rtl/csr_params.vh $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(TOP_LIBS) $(TOP_LEFS),$(subst SYNTH_THREADS=$(ECO_THREADS),,$(ECO_SYNTH)))

$(ECO)/1_synth.v: $(ECO)/1_synth.sha
	@mkdir -p $(ECO)/logs
	$(ECO_SYNTH) $(SYNTH_RUN) > $(ECO)/logs/1_synth.log 2>&1 || { tail -20 $(ECO)/logs/1_synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Patch of the routed netlist
# ----------------------------------------------------------------------------
# The registers whose next state changes are found by simulating both
# netlists. Their cones, down to nets that the layout already has, form a
# patch module, which is synthesized again against the arrival and required
# times of the released layout, since the copied gates were shaped for
# another placement. Registers outside the changed modules keep their
# logic, whatever synthesis made of it this time.
ECO_SCOPE   := u_extractor.u_list
ECO_LIBS     = $(sort $(TOP_LIBS) $(CORR)/views/csr_corr_slow.lib)
ECO_CONES    = python3 scripts/eco_cones.py
ECO_CONES_OPTIONS :=

$(ECO)/patch.v $(ECO)/patch_ports.tcl &: $(ECO)/1_synth.v $(ECO_BASE)/6_final.v scripts/eco_cones.py
	@mkdir -p $(ECO)/reports
	$(ECO_CONES) cones --layout $(ECO_BASE)/6_final.v --synth $(ECO)/1_synth.v \
	    $(foreach lib,$(ECO_LIBS),--lib $(lib)) $(foreach scope,$(ECO_SCOPE),--scope $(scope)) $(ECO_CONES_OPTIONS) \
	    --patch $(ECO)/patch.v --out $(ECO)/patch_ports.tcl --summary $(ECO)/reports/eco_cones.rpt
	@grep -E "^(registers|data|gates|cells|patch)_" $(ECO)/reports/eco_cones.rpt

# ----------------------------------------------------------------------------
# Sign-off's parasitics of the released layout
# ----------------------------------------------------------------------------
# A whole sign-off run of the released top leaves them in its folder, and its
# report names the DEF that it read. Without such a run, as in CI, sign-off
# extracts them alone (--only parasitics, 7.4 minutes at four threads).
ECO_SPEF := $(ECO)/base_parasitics
ECO_SPEF_CORNERS := slow_1p08V_125C fast_1p32V_m40C

$(ECO_SPEF).sha: $(ECO_BASE_LAYOUT) FORCE
	$(call stamp,$(ECO_BASE_LAYOUT),eco parasitics)

$(ECO_SPEF)/slow_1p08V_125C.spef: $(ECO_SPEF).sha
	@rm -rf $(ECO_SPEF) && mkdir -p $(ECO_SPEF) $(ECO)/logs
	@if python3 scripts/eco_signoff_input.py $(ECO_BASE_SIGNOFF)/report.json $(ECO_BASE_LAYOUT); then \
	    echo "parasitics from the sign-off run in $(ECO_BASE_SIGNOFF)"; source=$(ECO_BASE_SIGNOFF)/parasitics; \
	else \
	    signoff run $(ECO_BASE_CONFIG) --only parasitics -j $(ECO_THREADS) --out $(ECO)/base_signoff \
	        > $(ECO)/logs/base_parasitics.log 2>&1 || { tail -5 $(ECO)/logs/base_parasitics.log; exit 1; }; \
	    source=$(ECO)/base_signoff/parasitics; \
	fi; \
	for corner in $(ECO_SPEF_CORNERS); do cp $$source/$$corner.spef $(ECO_SPEF)/ || exit 1; done

# ----------------------------------------------------------------------------
# Patch timing, synthesis and change script
# ----------------------------------------------------------------------------
ECO_FLOW    = BUILD_DIR=$(ECO) FLOW_SDC=$(TOP_SDC) CORR_VIEWS=$(CORR)/views THREADS=$(ECO_THREADS) \
              ECO_BASE_DB=$(ECO_BASE)/6_final.odb ECO_SPEF_DIR=$(ECO_SPEF) $(ECO_FLOW_OPTIONS)
ECO_FLOW_OPTIONS :=
ECO_PNR_RUN = $(PNR) -exit -no_splash -no_init -threads $(ECO_THREADS)
ECO_BACKEND := $(TOP_BACKEND) flow/top_path_eco.tcl

$(ECO)/patch.sdc $(ECO)/patch_nets.txt &: $(ECO)/patch_ports.tcl $(ECO_BASE)/6_final.odb $(ECO_SPEF)/slow_1p08V_125C.spef \
                                          $(ECO_BACKEND)
	@mkdir -p $(ECO)/logs
	$(ECO_FLOW) ECO_STEP=constrain ECO_PORTS=$(ECO)/patch_ports.tcl ECO_RESOLVED=$(ECO)/patch_nets.txt \
	    ECO_PATCH_SDC=$(ECO)/patch.sdc $(ECO_PNR_RUN) $(PNR_LOG) $(ECO)/logs/eco_constrain.log flow/top_path_eco.tcl > /dev/null
	@grep -E "^(before eco|eco ports)" $(ECO)/logs/eco_constrain.log

ECO_PATCH_SYNTH = SYNTH_TOP=eco_patch SYNTH_FILES=$(ECO)/patch.v SYNTH_INCLUDE=$(ECO) \
                  SYNTH_SDC=$(ECO)/patch.sdc SYNTH_LEFS="$(TOP_LEFS)" SYNTH_LIBS="$(CELL_SLOW)" \
                  SYNTH_RESETS= SYNTH_BLACKBOXES= SYNTH_THREADS=$(ECO_THREADS) \
                  SYNTH_NETLIST=$(ECO)/patch_synth.v SYNTH_REPORTS=$(ECO)/reports/patch

$(ECO)/patch_synth.v: $(ECO)/patch.v $(ECO)/patch.sdc $(SYNTH_SCRIPT)
	$(ECO_PATCH_SYNTH) $(SYNTH_RUN) > $(ECO)/logs/patch_synth.log 2>&1 || { tail -20 $(ECO)/logs/patch_synth.log; exit 1; }
	@grep -E "^wns|^tns" $(ECO)/reports/patch/synth_timing.rpt

$(ECO)/eco_changes.tcl: $(ECO)/patch_synth.v $(ECO)/patch_nets.txt scripts/eco_cones.py
	$(ECO_CONES) changes --patch-netlist $(ECO)/patch_synth.v --resolved $(ECO)/patch_nets.txt $(ECO_CHANGES_OPTIONS) \
	    $(foreach lib,$(ECO_LIBS),--lib $(lib)) --out $@ --summary $(ECO)/reports/eco_cones.rpt
	@grep -E "^patch_cells" $(ECO)/reports/eco_cones.rpt

# ----------------------------------------------------------------------------
# Placement and routing of the changes
# ----------------------------------------------------------------------------
$(ECO)/5_route.sha: $(ECO_BASE)/6_final.odb $(ECO)/eco_changes.tcl $(ECO_SPEF)/slow_1p08V_125C.spef FORCE
	$(call stamp,$(ECO_BASE)/6_final.odb $(TOP)/reports/5_1_groute_congestion.rpt $(ECO)/eco_changes.tcl $(ECO_SPEF)/*.spef $(ECO_BACKEND),BUILD_DIR=$(ECO) FLOW_SDC=$(TOP_SDC)$(if $(ECO_FLOW_OPTIONS), $(ECO_FLOW_OPTIONS)))

$(ECO)/5_route.odb: $(ECO)/5_route.sha
	@mkdir -p $(ECO)/reports $(ECO)/logs
	cp $(ECO_BASE)/reports/hold_cells.txt $(ECO)/reports/hold_cells.txt
	$(ECO_FLOW) ECO_STEP=apply ECO_CHANGES=$(ECO)/eco_changes.tcl \
	    ECO_BASE_CONGESTION=$(TOP)/reports/5_1_groute_congestion.rpt \
	    $(ECO_PNR_RUN) $(PNR_LOG) $(ECO)/logs/5_route.log flow/top_path_eco.tcl > /dev/null
	@grep -E "^(before eco|eco )" $(ECO)/logs/5_route.log
	@grep -E "^(wns|tns|hold_wns_fast|router_drc|overflow)" $(ECO)/reports/5_route.rpt

eco-route: $(ECO)/5_route.odb

# ----------------------------------------------------------------------------
# Antennas, fill, final views and GDS
# ----------------------------------------------------------------------------
$(ECO)/6_final.sha: $(ECO)/5_route.odb FORCE
	$(call stamp,$< $(TOP_BACKEND) flow/top_path_eco_final.tcl,BUILD_DIR=$(ECO) FLOW_SDC=$(TOP_SDC))

$(ECO)/6_final.odb $(ECO)/6_final.def $(ECO)/6_final.v &: $(ECO)/6_final.sha
	$(ECO_FLOW) $(ECO_PNR_RUN) $(PNR_LOG) $(ECO)/logs/6_final.log flow/top_path_eco_final.tcl > /dev/null
	@grep -E "^(wns|tns|hold_wns_fast|router_drc|antenna_nets|utilization)" $(ECO)/reports/6_final.rpt

$(ECO)/6_final.gds: $(ECO)/6_final.def $(CORR)/6_final.gds scripts/def2gds.py
	$(PYTHON_EXE) scripts/def2gds.py --def $< --out $@ \
	    --lyt $(CELLS)/sg13g2.lyt --map $(CELLS)/sg13g2.map \
	    $(foreach lef,$(TOP_LEFS),--lef $(lef)) \
	    --gds $(CELLS)/gds/sg13g2_stdcell.gds $(foreach gds,$(TOP_SRAM_GDS),--gds $(gds)) --gds $(CORR)/6_final.gds

eco-top:   $(ECO)/6_final.gds
eco-final: $(ECO)/6_final.def
eco-gds:   $(ECO)/6_final.gds

# ----------------------------------------------------------------------------
# Frozen exceptions
# ----------------------------------------------------------------------------
# The sign-off configuration lists the removed cells and added flops by
# name. The check holds the list to the stage's record, and must fail on a
# record with one cell more.
.PHONY: check-eco-frozen test-eco-frozen

check-eco-frozen: $(ECO)/5_route.odb
	python3 scripts/eco_frozen_list.py --config $(ECO_CONFIG) --record $(ECO)/reports/eco_cells.txt

test-eco-frozen: $(ECO)/5_route.odb
	@mkdir -p $(BUILD)/tests/eco_frozen
	{ cat $(ECO)/reports/eco_cells.txt; echo "removed  eco_test_cell sg13g2_inv_1"; } > $(BUILD)/tests/eco_frozen/eco_cells.txt
	@if python3 scripts/eco_frozen_list.py --config $(ECO_CONFIG) \
	        --record $(BUILD)/tests/eco_frozen/eco_cells.txt > $(BUILD)/tests/eco_frozen/check.log; then \
	    echo "test-eco-frozen: the check passed a list without a removed cell"; exit 1; \
	fi; grep '^FAIL  frozen list: eco_test_cell' $(BUILD)/tests/eco_frozen/check.log

# ----------------------------------------------------------------------------
# Project checks on the ECO's layout
# ----------------------------------------------------------------------------
# The same checks as on the released layout, with the ECO's DEF, sign-off
# folder, chain lengths, hold cells and patched RTL, in a folder of their
# own.
.PHONY: checks-eco test-checks-eco bench-eco

ECO_SIGNOFF ?= $(BUILD)/signoff/$(ECO_NAME)
ECO_CHECKS   = TOP_DB=$(ECO)/6_final.def TOP_SIGNOFF=$(ECO_SIGNOFF) TOP_CHAINS=$(ECO)/reports/6_final_scan.rpt \
               TOP_HOLD=$(ECO)/reports/hold_cells.txt TOP_DESIGN=$(ECO_NAME) CHECKS=$(BUILD)/checks_$(ECO_KEY) \
               CHECK_TESTS=$(BUILD)/tests_$(ECO_KEY)
ECO_KEY      = $(subst csr_top_,,$(ECO_NAME))

checks-eco: $(ECO)/6_final.def $(ECO)/src/rtl/csr_params.vh
	$(MAKE) checks $(ECO_CHECKS)

# The checks' bad inputs, made from the ECO's layout and patched RTL
test-checks-eco: $(ECO)/6_final.def $(ECO)/src/rtl/csr_params.vh
	$(MAKE) test-checks $(ECO_CHECKS)

# ----------------------------------------------------------------------------
# Hand-off views of the ECO's layout
# ----------------------------------------------------------------------------
# The partition as signed off, and the top as the ECO leaves it. The
# manifest names the ECO's layout and checks the stamps of its stage and of
# the routed top that it started from.
.PHONY: handoff-eco

ECO_STAMPS := src.sha 1_synth.sha base_parasitics.sha 5_route.sha 6_final.sha
ECO_LAYOUT_NOTE := the path record ECO (eco/)

handoff-eco:
	$(MAKE) handoff HANDOFF_TOP=$(ECO) HANDOFF_TOP_SIGNOFF=$(ECO_SIGNOFF) HANDOFF_TOP_STAMPS="$(ECO_STAMPS)" \
	    HANDOFF_TOP_BASE=$(ECO_BASE) HANDOFF_TOP_BASE_STAMPS="$(ECO_BASE_STAMPS)" HANDOFF_RUN="$(HANDOFF_RUN)" \
	    HANDOFF_TOP_LAYOUT="$(ECO)/6_final.def, $(ECO_LAYOUT_NOTE) on the routed top $(ECO_BASE)/6_final.odb"

# ----------------------------------------------------------------------------
# Testbench runs on the patched RTL
# ----------------------------------------------------------------------------
# The random-start runs and the path list bench on the patched copy, against
# the ECO's own pending list. A path list that cuts only by overwriting
# passes pathstall_18 with the extractor's bad input, so only pathwait_21
# must fail on it.
ECO_BENCH = BENCH_RTL=$(ECO_SRC)/rtl BENCH_PENDING=$(ECO_PENDING) BENCH_WAIT_RUNS=pathwait_21 \
            BENCH_OUT=$(BUILD)/bench_$(ECO_KEY) PATH_LIST_DIR=$(ECO_SRC)/tests/path_list \
            PATH_LIST_OUT=$(BUILD)/path_list_$(ECO_KEY)

bench-eco: $(ECO)/src/rtl/csr_params.vh
	$(MAKE) -k ci-bench test-path-list test-path-list-bad $(ECO_BENCH)

# ============================================================================
# Second ECO, on the first ECO's final layout
# ============================================================================
# The same rules in a make of its own. The extractor waits for list_busy of
# the path list, and the snapshot reader keeps the status of the record
# that it sends. The changes reach the extractor, the snapshot reader and
# the output stage, whose registers take the cut beat, and the added
# registers lie far from the anchor of the changed ones, so each joins the
# clock and scan chain of its nearest start register in its own unit.
.PHONY: eco2-rtl eco2-synth eco2-route eco2-top check-eco2-frozen test-eco2-frozen checks-eco2 \
        test-checks-eco2 handoff-eco2 bench-eco2

ECO2_NAME := csr_top_eco2
ECO2      := $(BUILD)/$(ECO2_NAME)
ECO2_SIGNOFF ?= $(BUILD)/signoff/$(ECO2_NAME)
ECO2_VARS  = ECO_NAME=$(ECO2_NAME) ECO_PATCHES="$(ECO_PATCHES) eco/list_wait_status.patch" \
             ECO_SCOPE="u_extractor u_snap_reader u_outstage" ECO_CONES_OPTIONS="--width 32768 --bands 64 --rectify" \
             ECO_CHANGES_OPTIONS="--prefix eco2_" ECO_FLOW_OPTIONS="ECO_PREFIX=eco2_ ECO_REGISTER_CLOCK=nearest ECO_LATE_PATHS=through" \
             ECO_BASE=$(ECO) ECO_BASE_SIGNOFF=$(ECO_SIGNOFF) ECO_BASE_CONFIG=$(ECO_CONFIG) ECO_BASE_STAMPS="$(ECO_STAMPS)" \
             ECO_PENDING=eco/pending2 ECO_SIGNOFF=$(ECO2_SIGNOFF) \
             ECO_LAYOUT_NOTE="the record status ECO (eco/) on the path record ECO"
ECO2_MAKE  = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(ECO2_VARS) $(CI_ECO_INPUTS)
ECO2_BASE  = $(ECO)/6_final.odb $(ECO)/6_final.def $(ECO)/6_final.v

eco2-rtl:
	$(ECO2_MAKE) eco-rtl

eco2-synth:
	$(ECO2_MAKE) eco-synth

eco2-route: $(ECO2_BASE)
	$(ECO2_MAKE) $(foreach file,$(ECO2_BASE),-o $(file)) eco-route

eco2-top: $(ECO2_BASE)
	$(ECO2_MAKE) $(foreach file,$(ECO2_BASE),-o $(file)) eco-top

check-eco2-frozen test-eco2-frozen checks-eco2 test-checks-eco2 handoff-eco2 bench-eco2:
	$(ECO2_MAKE) $(foreach file,$(ECO2_BASE),-o $(file)) $(subst eco2,eco,$@)

# ----------------------------------------------------------------------------
# Pictures of the documents
# ----------------------------------------------------------------------------
# The handed-off top (the first ECO's layout), and a close view of the
# snapshot reader, path list and output stage on the second ECO's layout,
# with the cells that each ECO added marked (red first, blue second).
.PHONY: pictures

pictures: $(ECO)/6_final.gds $(ECO2)/6_final.gds
	$(PYTHON_EXE) scripts/layout_image.py --gds $(ECO)/6_final.gds --width 1200 \
	    --layers "$(TOP_IMAGE_LAYERS)" --out doc/img/csr_top.png
	$(PYTHON_EXE) scripts/layout_image.py --gds $(ECO2)/6_final.gds --def $(ECO2)/6_final.def \
	    --mark $(ECO)/reports/eco_cells.txt=1000/0 --mark $(ECO2)/reports/eco_cells.txt=1001/0 \
	    --box 600,0,3100,700 --width 1200 \
	    --layers "10/0=d5d5d5,30/0=c8c8c8,50/0=b8c4d0,1000/0=d62728,1001/0=1f4fd6" --out doc/img/csr_top_ecos.png

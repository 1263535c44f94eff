# ============================================================================
# equiv_eco.mk : eqcheck of the two ECOs of release 1.2
# ============================================================================
# Not included in the build. These rules ran inside equiv.mk beside
# scripts/eco.mk, up to commit fe6cde2.

.PHONY: equiv-eco equiv-eco2 test-equiv-eco2

# ----------------------------------------------------------------------------
# Top level after the functional ECO
# ----------------------------------------------------------------------------
# The ECO's last netlist against the patched RTL. The hints come from the
# patched RTL's synthesis. The patch that the ECO stage synthesized on its
# own has no hints, and its points are proved without them.
EQUIV_ECO := $(EQUIV_DIR)/csr_top_eco

$(EQUIV_ECO)/in/hints/hints.lec: $(ECO)/1_synth.v $(SYNTH_SCRIPT) tools/equiv.mk
	$(call equiv_hints,csr_top_eco,$(ECO_SYNTH))

$(EQUIV_ECO)/in/ref.v: $(ECO)/src/rtl/csr_params.vh $(EQUIV_TOP_LIBS) tools/equiv.mk
	@mkdir -p $(EQUIV_ECO)/in
	gatesyn ref --top csr_top -I $(ECO_SRC)/rtl --language 1364-2005 $(foreach lib,$(EQUIV_TOP_LIBS),--lib $(lib)) \
	    --blackbox csr_corr --remove-port scan_out -o $(EQUIV_ECO)/in/ref.v --findings $(EQUIV_ECO)/in/ref.findings \
	    $(ECO_FILES) > $(EQUIV_ECO)/ref.log 2>&1 || { cat $(EQUIV_ECO)/ref.log; exit 1; }

$(EQUIV_ECO)/in/net.v: $(ECO_LAST) $(EQUIV_SCRIPTS)
	@mkdir -p $(EQUIV_ECO)/in
	EQUIV_DB=$(ECO_LAST) EQUIV_NETLIST=$(EQUIV_ECO)/last.v \
	    $(PNR) -exit -no_splash -no_init -threads $(EQUIV_THREADS) $(PNR_LOG) $(EQUIV_ECO)/netlist.log \
	    scripts/equiv_netlist.tcl > /dev/null
	python3 scripts/drop_ports.py $(EQUIV_ECO)/last.v $(EQUIV_ECO)/in/net.v --top csr_top --port scan_out

$(EQUIV_ECO)/in/csr_corr.lib: $(CORR)/views/csr_corr.lef
	@mkdir -p $(@D)
	cp $(CORR)/views/csr_corr_slow.lib $@

$(EQUIV_ECO)/job.yaml: $(EQUIV_TEMPLATE) tools/equiv.mk
	$(call equiv_job,csr_top,$(abspath $(EQUIV_TOP_LIBS)) in/csr_corr.lib,clk ring_clk,,control_rule: off)

equiv-eco: $(EQUIV_ECO)/in/hints/hints.lec $(EQUIV_ECO)/in/ref.v $(EQUIV_ECO)/in/net.v \
           $(EQUIV_ECO)/in/csr_corr.lib $(EQUIV_ECO)/job.yaml
	$(call equiv_run,$(EQUIV_ECO))

# ----------------------------------------------------------------------------
# Top level after the second ECO
# ----------------------------------------------------------------------------
# A flat proof of a routed ECO against its patched RTL gave no answer once
# the patch spanned the whole extractor, so this check is split at the
# patched RTL's synthesis, from which the patch is cut. Step rtl proves that
# netlist against the patched RTL with the hints of its own synthesis, under
# the claim of equiv-top. Step layout proves the routed netlist against the
# same netlist with registers paired one to one and clock gates taken as
# enables, so every output, box pin and register input must be the same
# function in every state, and the step always ends with an answer.
#
# Both together mean that every power-up of the routed netlist acts as one
# of the patched RTL, with scan_en and scan_mode at 0. Step layout is
# stricter than that. A register that keeps its released logic, where its
# next state changed only in states that are never reached, still fails it,
# so the patch must take every register whose next-state function changed.
# Glitches, the crossings between clk and ring_clk and the partitions'
# insides are not covered, as for equiv-top.
ECO2              ?= $(BUILD)/csr_top_eco2
ECO2_LAST         ?= $(ECO2)/6_final.odb
ECO2_CHANGES      ?= $(ECO2)/eco_changes.tcl
# As the first ECO's synthesis, on the second ECO's copy
ECO2_SYNTH        ?= $(subst $(ECO)/,$(ECO2)/,$(ECO_SYNTH))
ECO2_FILES        ?= $(addprefix $(ECO2)/src/,$(call design_files,csr_top))
EQUIV_ECO2        ?= $(EQUIV_DIR)/csr_top_eco2
EQUIV_ECO2_BUDGET ?= 900
EQUIV_LAYOUT_TEMPLATE := tools/equiv_layout.yaml.in
EQUIV_ECO2_LIBS    = $(abspath $(EQUIV_TOP_LIBS)) in/csr_corr.lib

# Synthesis with stages and hints
$(EQUIV_ECO2)/rtl/in/hints/hints.lec $(EQUIV_ECO2)/synth/1_synth.v &: $(ECO2)/1_synth.v $(SYNTH_SCRIPT) tools/equiv.mk
	@rm -rf $(EQUIV_ECO2)/rtl/in/hints $(EQUIV_ECO2)/synth
	@mkdir -p $(EQUIV_ECO2)/rtl/in $(EQUIV_ECO2)/synth
	$(ECO2_SYNTH) SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_NETLIST=$(EQUIV_ECO2)/synth/1_synth.v \
	    SYNTH_REPORTS=$(EQUIV_ECO2)/synth/reports SYNTH_HINTS=$(EQUIV_ECO2)/rtl/in/hints \
	    $(SYNTH_RUN) > $(EQUIV_ECO2)/synth/synth.log 2>&1 || { tail -20 $(EQUIV_ECO2)/synth/synth.log; exit 1; }
	@cmp -s $(EQUIV_ECO2)/synth/1_synth.v $(ECO2)/1_synth.v \
	    || echo "equiv csr_top_eco2: the netlist of the hints differs from $(ECO2)/1_synth.v"

# Synthesized netlist, candidate of step 1 and golden of step 2
$(EQUIV_ECO2)/rtl/in/net.v $(EQUIV_ECO2)/layout/in/synth.v &: $(EQUIV_ECO2)/synth/1_synth.v scripts/drop_ports.py
	@mkdir -p $(EQUIV_ECO2)/rtl/in $(EQUIV_ECO2)/layout/in
	python3 scripts/drop_ports.py $< $(EQUIV_ECO2)/rtl/in/net.v --top csr_top --port scan_out
	cp $(EQUIV_ECO2)/rtl/in/net.v $(EQUIV_ECO2)/layout/in/synth.v

# Patched RTL
$(EQUIV_ECO2)/rtl/in/ref.v: $(ECO2)/src/rtl/csr_params.vh $(EQUIV_TOP_LIBS) tools/equiv.mk
	@mkdir -p $(@D)
	gatesyn ref --top csr_top -I $(ECO2)/src/rtl --language 1364-2005 $(foreach lib,$(EQUIV_TOP_LIBS),--lib $(lib)) \
	    --blackbox csr_corr --remove-port scan_out -o $@ --findings $(@D)/ref.findings \
	    $(ECO2_FILES) > $(EQUIV_ECO2)/ref.log 2>&1 || { cat $(EQUIV_ECO2)/ref.log; exit 1; }

# Routed netlist
$(EQUIV_ECO2)/layout/in/net.v: $(ECO2_LAST) $(EQUIV_SCRIPTS)
	@mkdir -p $(@D)
	EQUIV_DB=$(ECO2_LAST) EQUIV_NETLIST=$(EQUIV_ECO2)/last.v \
	    $(PNR) -exit -no_splash -no_init -threads $(EQUIV_THREADS) $(PNR_LOG) $(EQUIV_ECO2)/netlist.log \
	    scripts/equiv_netlist.tcl > /dev/null
	python3 scripts/drop_ports.py $(EQUIV_ECO2)/last.v $@ --top csr_top --port scan_out

$(EQUIV_ECO2)/%/in/csr_corr.lib: $(CORR)/views/csr_corr.lef
	@mkdir -p $(@D)
	cp $(CORR)/views/csr_corr_slow.lib $@

$(EQUIV_ECO2)/rtl/job.yaml: $(EQUIV_TEMPLATE) tools/equiv.mk
	$(call equiv_job,csr_top,$(EQUIV_ECO2_LIBS),clk ring_clk,,control_rule: off,,$(EQUIV_ECO2_BUDGET))

$(EQUIV_ECO2)/layout/job.yaml: $(EQUIV_LAYOUT_TEMPLATE) tools/equiv.mk
	$(call equiv_job,csr_top,$(EQUIV_ECO2_LIBS),clk ring_clk,,control_rule: off,$(EQUIV_LAYOUT_TEMPLATE),$(EQUIV_ECO2_BUDGET))

EQUIV_ECO2_RTL    := $(addprefix $(EQUIV_ECO2)/rtl/,in/hints/hints.lec in/ref.v in/net.v in/csr_corr.lib job.yaml)
EQUIV_ECO2_LAYOUT := $(addprefix $(EQUIV_ECO2)/layout/,in/synth.v in/net.v in/csr_corr.lib job.yaml)

# Both steps run, and the check passes only where both exit 0.
equiv-eco2: $(EQUIV_ECO2_RTL) $(EQUIV_ECO2_LAYOUT)
	-$(call equiv_run,$(EQUIV_ECO2)/rtl)
	-$(call equiv_run,$(EQUIV_ECO2)/layout)
	@rtl=$$(cat $(EQUIV_ECO2)/rtl/status 2>/dev/null || echo 5); \
	layout=$$(cat $(EQUIV_ECO2)/layout/status 2>/dev/null || echo 5); \
	if [ $$rtl -eq 0 ] && [ $$layout -eq 0 ]; then echo "equiv csr_top_eco2: EQUIVALENT"; \
	elif [ $$rtl -eq 1 ] || [ $$layout -eq 1 ]; then echo "equiv csr_top_eco2: NOT EQUIVALENT"; exit 1; \
	else echo "equiv csr_top_eco2: no answer (exits $$rtl and $$layout)"; exit 2; fi

# The routed netlist with the first NAND2 of the ECO's change script turned
# into a NOR2 must fail step 2 (exit 1) at a point where the routed netlist
# as built does not.
EQUIV_ECO2_BAD := $(EQUIV_ECO2)_bad
equiv_points = sed -n 's/^.*Found difference for PO: \(.*\) (index [0-9]*)$$/\1/p' $(1)/run.log | sort

test-equiv-eco2: $(EQUIV_ECO2_LAYOUT) $(ECO2_CHANGES)
	@rm -rf $(EQUIV_ECO2_BAD)
	@mkdir -p $(EQUIV_ECO2_BAD)/in
	cp $(EQUIV_ECO2)/layout/in/synth.v $(EQUIV_ECO2)/layout/in/csr_corr.lib $(EQUIV_ECO2_BAD)/in/
	cp $(EQUIV_ECO2)/layout/job.yaml $(EQUIV_ECO2_BAD)/job.yaml
	@cell=$$(awk '$$1 == "sg13g2_nand2_1" {print $$2}' $(EQUIV_ECO2)/layout/in/net.v \
	        | grep -x -F -f <(awk '$$1 == "eco_cell" {print $$2}' $(ECO2_CHANGES)) | head -1); \
	[ -n "$$cell" ] || { echo "test-equiv-eco2: no NAND2 of the change script in the routed netlist"; exit 1; }; \
	echo "test-equiv-eco2: $$cell turned into a NOR2"; \
	sed "s/^ sg13g2_nand2_1 $$cell (/ sg13g2_nor2_1 $$cell (/" $(EQUIV_ECO2)/layout/in/net.v > $(EQUIV_ECO2_BAD)/in/net.v
	@diff $(EQUIV_ECO2)/layout/in/net.v $(EQUIV_ECO2_BAD)/in/net.v | grep -c "^>" | grep -qx 1 \
	    || { echo "test-equiv-eco2: no gate was changed"; exit 1; }
	-$(call equiv_run,$(EQUIV_ECO2)/layout)
	-$(call equiv_run,$(EQUIV_ECO2_BAD))
	@status=$$(cat $(EQUIV_ECO2_BAD)/status 2>/dev/null || echo 5); \
	if [ $$status -ne 1 ]; then echo "test-equiv-eco2: exit $$status, 1 expected"; exit 1; fi; \
	$(call equiv_points,$(EQUIV_ECO2)/layout) > $(EQUIV_ECO2_BAD)/built.txt; \
	$(call equiv_points,$(EQUIV_ECO2_BAD)) > $(EQUIV_ECO2_BAD)/changed.txt; \
	comm -13 $(EQUIV_ECO2_BAD)/built.txt $(EQUIV_ECO2_BAD)/changed.txt | grep . \
	    || { echo "test-equiv-eco2: no difference beyond those of the routed netlist"; exit 1; }

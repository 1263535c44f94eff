# ============================================================================
# equiv.mk : eqcheck of each level's last netlist against the RTL
# ============================================================================
# Included by the Makefile after the levels and their back-end includes.
# CORR_LAST and TOP_LAST name the last netlist of each level's flow, or the
# database that it is written from. A back-end include that adds a stage
# sets them to its output (6_final.v, for example).

.PHONY: equiv-corr equiv-top equiv-eco equiv-eco2 ci-equiv test-equiv test-equiv-eco2

CORR_LAST      ?= $(CORR)/3_place.odb
TOP_LAST       ?= $(TOP)/3_place.odb

EQUIV_DIR      := $(BUILD)/equiv
EQUIV_THREADS  ?= $(THREADS)
EQUIV_BUDGET_S ?= 1800
EQUIV_TEMPLATE := tools/equiv.yaml.in
EQUIV_SCRIPTS  := scripts/equiv_netlist.tcl scripts/drop_ports.py

# ----------------------------------------------------------------------------
# Steps of one level
# ----------------------------------------------------------------------------
# 1 level name, 2 its synthesis variables. The run repeats the flow's own
# synthesis with stages and hints, which leave the netlist as it is, so the
# hints fit the netlist of the layout.
define equiv_hints
	@rm -rf $(EQUIV_DIR)/$(1)/in/hints $(EQUIV_DIR)/$(1)/synth
	@mkdir -p $(EQUIV_DIR)/$(1)/in $(EQUIV_DIR)/$(1)/synth
	$(2) SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_NETLIST=$(EQUIV_DIR)/$(1)/synth/1_synth.v \
	    SYNTH_REPORTS=$(EQUIV_DIR)/$(1)/synth/reports SYNTH_HINTS=$(EQUIV_DIR)/$(1)/in/hints \
	    $(SYNTH_RUN) > $(EQUIV_DIR)/$(1)/synth/synth.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/$(1)/synth/synth.log; exit 1; }
	@cmp -s $(EQUIV_DIR)/$(1)/synth/1_synth.v $(BUILD)/$(1)/1_synth.v \
	    || echo "equiv $(1): the hints come from a netlist that differs from $(BUILD)/$(1)/1_synth.v"
endef

# 1 level name, 2 its RTL files, 3 libraries, 4 more options. The scan
# outputs leave the reference, since the RTL ties them to 0.
define equiv_reference
	@mkdir -p $(EQUIV_DIR)/$(1)/in
	gatesyn ref --top $(1) -I rtl --language 1364-2005 $(foreach lib,$(3),--lib $(lib)) $(4) \
	    --remove-port scan_out -o $(EQUIV_DIR)/$(1)/in/ref.v --findings $(EQUIV_DIR)/$(1)/in/ref.findings \
	    $(2) > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || { cat $(EQUIV_DIR)/$(1)/ref.log; exit 1; }
endef

# 1 level name, 2 its last netlist or database. The copy that is compared
# has no scan outputs.
define equiv_netlist
	@mkdir -p $(EQUIV_DIR)/$(1)/in
	$(if $(filter %.v,$(2)), \
	    cp $(2) $(EQUIV_DIR)/$(1)/last.v, \
	    EQUIV_DB=$(2) EQUIV_NETLIST=$(EQUIV_DIR)/$(1)/last.v \
	        $(PNR) -exit -no_splash -no_init -threads $(EQUIV_THREADS) $(PNR_LOG) $(EQUIV_DIR)/$(1)/netlist.log \
	        scripts/equiv_netlist.tcl > /dev/null)
	python3 scripts/drop_ports.py $(EQUIV_DIR)/$(1)/last.v $(EQUIV_DIR)/$(1)/in/net.v --top $(1) --port scan_out
endef

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach item,$(1),'$(item)'))

# 1 level name, 2 libraries, 3 clocks, 4 boxes file or none, 5 control_rule
# line, 6 template (equiv.yaml.in if empty), 7 budget in seconds
define equiv_job
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(call equiv_list,$(2))|" -e "s|@CLOCKS@|$(call equiv_list,$(3))|" \
	    -e "s|@BOXES@|$(if $(4),$(equiv_comma) '$(4)')|" -e "s|@CONTROL_RULE@|$(5)|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(or $(7),$(EQUIV_BUDGET_S))|" \
	    $(or $(6),$(EQUIV_TEMPLATE)) > $@
endef

# The checker refuses a path through a symbolic link, and build/ may be one,
# so it runs in the real folder. Exit 0 alone passes. The exit is also kept
# in the file status.
define equiv_run
	@cd "$$(realpath $(1))" || exit 5; \
	rm -f report.json eqcheck.log difference.vcd run.log status; \
	start=$$(date +%s); \
	$(EQUIV_RUN) job.yaml > run.log 2>&1; \
	status=$$?; \
	echo $$status > status; \
	echo "equiv $(notdir $(1)): exit $$status in $$(( $$(date +%s) - start )) s"; \
	grep -h -E "Found difference for|suspect|Verdict" run.log | sed 's/^.*\[eqcheck\] //'; \
	exit $$status
endef

# ----------------------------------------------------------------------------
# Partition csr_corr
# ----------------------------------------------------------------------------
EQUIV_CORR      := $(EQUIV_DIR)/csr_corr
EQUIV_CORR_LIBS := $(CORR_LIBS)

$(EQUIV_CORR)/in/hints/hints.lec: $(CORR)/1_synth.v $(SYNTH_SCRIPT) tools/equiv.mk
	$(call equiv_hints,csr_corr,$(CORR_SYNTH))

$(EQUIV_CORR)/in/ref.v: $(CORR_RTL) $(EQUIV_CORR_LIBS) tools/equiv.mk
	$(call equiv_reference,csr_corr,$(call design_files,csr_corr),$(EQUIV_CORR_LIBS),)

$(EQUIV_CORR)/in/net.v: $(CORR_LAST) $(EQUIV_SCRIPTS)
	$(call equiv_netlist,csr_corr,$(CORR_LAST))

$(EQUIV_CORR)/job.yaml: $(EQUIV_TEMPLATE) tools/equiv.mk
	$(call equiv_job,csr_corr,$(abspath $(EQUIV_CORR_LIBS)),clk,in/ref.v.boxes,)

equiv-corr: $(EQUIV_CORR)/in/hints/hints.lec $(EQUIV_CORR)/in/ref.v $(EQUIV_CORR)/in/net.v $(EQUIV_CORR)/job.yaml
	$(call equiv_run,$(EQUIV_CORR))

# ----------------------------------------------------------------------------
# Top level csr_top
# ----------------------------------------------------------------------------
# The partitions are black boxes, compared at their pins, and proved at their
# own level. The reference leaves them as boxes, and the job takes their
# timing view as the library cell that the netlist and the stages of
# synthesis name.
EQUIV_TOP      := $(EQUIV_DIR)/csr_top
EQUIV_TOP_LIBS := $(filter-out $(CORR)/views/%,$(TOP_LIBS))

$(EQUIV_TOP)/in/hints/hints.lec: $(TOP)/1_synth.v $(SYNTH_SCRIPT) tools/equiv.mk
	$(call equiv_hints,csr_top,$(TOP_SYNTH))

$(EQUIV_TOP)/in/ref.v: $(TOP_RTL) $(EQUIV_TOP_LIBS) tools/equiv.mk
	$(call equiv_reference,csr_top,$(call design_files,csr_top),$(EQUIV_TOP_LIBS),--blackbox csr_corr)

$(EQUIV_TOP)/in/net.v: $(TOP_LAST) $(EQUIV_SCRIPTS)
	$(call equiv_netlist,csr_top,$(TOP_LAST))

$(EQUIV_TOP)/in/csr_corr.lib: $(CORR)/views/csr_corr.lef
	@mkdir -p $(@D)
	cp $(CORR)/views/csr_corr_slow.lib $@

# Two clocks, so the control rule is off: glitches on clocks and resets and
# the crossings between clk and ring_clk are not checked here.
$(EQUIV_TOP)/job.yaml: $(EQUIV_TEMPLATE) tools/equiv.mk
	$(call equiv_job,csr_top,$(abspath $(EQUIV_TOP_LIBS)) in/csr_corr.lib,clk ring_clk,,control_rule: off)

equiv-top: $(EQUIV_TOP)/in/hints/hints.lec $(EQUIV_TOP)/in/ref.v $(EQUIV_TOP)/in/net.v \
           $(EQUIV_TOP)/in/csr_corr.lib $(EQUIV_TOP)/job.yaml
	$(call equiv_run,$(EQUIV_TOP))

ci-equiv: equiv-corr equiv-top

# ----------------------------------------------------------------------------
# Test of the check
# ----------------------------------------------------------------------------
# The partition's netlist with its first NAND2 turned into a NOR2 must be
# found not equivalent (exit 1). Any other exit fails the test.
EQUIV_BAD := $(EQUIV_DIR)/csr_corr_bad

test-equiv: $(EQUIV_CORR)/in/hints/hints.lec $(EQUIV_CORR)/in/ref.v $(EQUIV_CORR)/in/net.v $(EQUIV_CORR)/job.yaml
	@rm -rf $(EQUIV_BAD)
	@mkdir -p $(EQUIV_BAD)/in
	cp -r $(EQUIV_CORR)/in/hints $(EQUIV_CORR)/in/ref.v $(EQUIV_CORR)/in/ref.v.boxes $(EQUIV_BAD)/in/
	cp $(EQUIV_CORR)/job.yaml $(EQUIV_BAD)/job.yaml
	sed '0,/ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $(EQUIV_CORR)/in/net.v > $(EQUIV_BAD)/in/net.v
	@diff $(EQUIV_CORR)/in/net.v $(EQUIV_BAD)/in/net.v | grep -c "^>" | grep -qx 1 \
	    || { echo "test-equiv: no gate was changed"; exit 1; }
	@cd "$$(realpath $(EQUIV_BAD))" || exit 5; \
	$(EQUIV_RUN) job.yaml > run.log 2>&1; \
	status=$$?; \
	grep -h -E "Found difference for|suspect|Verdict" run.log | sed 's/^.*\[eqcheck\] //'; \
	if [ $$status -ne 1 ]; then echo "test-equiv: exit $$status, 1 expected"; exit 1; fi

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

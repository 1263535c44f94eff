# ============================================================================
# equiv.mk : eqcheck of each level's last netlist against the RTL
# ============================================================================
# Included by the Makefile after the levels and their back-end includes.
# CORR_LAST and TOP_LAST name the last netlist of each level's flow, or the
# database that it is written from. A back-end include that adds a stage
# sets them to its output (6_final.v, for example).

.PHONY: equiv-corr equiv-top ci-equiv test-equiv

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


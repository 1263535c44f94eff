# ============================================================================
# handoff.mk : hand-off views of both levels from the final layouts
# ============================================================================

.PHONY: handoff pin-table

# The views are written from the final layouts as they stand. The flow's
# stages are not prerequisites, so a hand-off never rebuilds a layout, and a
# missing input stops it.
HANDOFF_OUT     ?= $(BUILD)/handoff
HANDOFF_RUN     ?=
HANDOFF_CORNERS := slow typ fast
HANDOFF_WORK     = $(HANDOFF_OUT)/work

CORR_VIEW_FILES := $(CORR)/views/csr_corr.lef $(CORR)/views/csr_corr.views.sdc \
                   $(foreach corner,$(HANDOFF_CORNERS),$(CORR)/views/csr_corr_$(corner).lib $(CORR)/views/csr_corr_$(corner).spef)
CORR_STAMPS     := 1_synth.sha 2_floorplan.sha 3_place.sha 4_cts.sha 5_route.sha 6_final.sha views.sha
TOP_STAMPS      := 1_synth.sha 2_floorplan.sha 3_place.sha 4_1_htree.sha 4_cts.sha 5_1_groute.sha 5_route.sha 5_2_clock.sha 5_3_repair.sha 5_4_clock.sha 5_5_eco.sha 6_final.sha

# The top's layout, its sign-off record and its stage stamps. By default the
# top as the flow routes it. A layout made from another by a stage of its
# own names that start as its base, with the base's stamps.
HANDOFF_TOP         ?= $(TOP)
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/csr_top
HANDOFF_TOP_STAMPS  ?= $(TOP_STAMPS)
HANDOFF_TOP_BASE    ?=
HANDOFF_TOP_BASE_STAMPS ?= $(TOP_STAMPS)
HANDOFF_TOP_LAYOUT  ?= the top as the flow routes it

HANDOFF_INPUTS   = $(CORR)/6_final.odb $(CORR)/6_final.def $(CORR)/6_final.gds $(CORR)/views.sha $(CORR_VIEW_FILES) \
                   $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.def $(HANDOFF_TOP)/6_final.gds
HTREE_SCRIPTS   := flow/top_htree.tcl flow/top_config.tcl flow/setup.tcl flow/top_backend.tcl tools/top_hooks.tcl

# One session of the layout tool: $(call handoff_session,ENVIRONMENT,SCRIPT,LOG)
handoff_session = $(1) $(PNR_RUN) $(PNR_LOG) $(HANDOFF_WORK)/$(3).log $(2) > $(HANDOFF_WORK)/$(3).out 2>&1 || \
    { tail -20 $(HANDOFF_WORK)/$(3).out; echo "handoff: $(3) failed, see $(HANDOFF_WORK)/$(3).log"; exit 1; }

handoff:
	@for file in $(HANDOFF_INPUTS); do \
	    [ -f $$file ] || { echo "handoff: missing $$file (make gds-corr views-corr gds-top builds it)"; exit 1; }; \
	done
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_WORK) $(addprefix $(HANDOFF_OUT)/,gds lef lib spef verilog sdc pins scripts)

	# Sources of the views
	python3 scripts/handoff_manifest.py source --out $(HANDOFF_WORK)/source.json \
	    --corr-db $(CORR)/6_final.odb --corr-def $(CORR)/6_final.def --corr-gds $(CORR)/6_final.gds \
	    --corr-views-stamp $(CORR)/views.sha --corr-signoff $(BUILD)/signoff/csr_corr/report.json \
	    --corr-stamps $(CORR_STAMPS) \
	    --top-db $(HANDOFF_TOP)/6_final.odb --top-signoff $(HANDOFF_TOP_SIGNOFF)/report.json \
	    --top-judged $(HANDOFF_TOP)/6_final.def $(HANDOFF_TOP)/6_final.gds $(CORR)/views/csr_corr.lef \
	        $(foreach corner,$(HANDOFF_CORNERS),$(CORR)/views/csr_corr_$(corner).lib) \
	    --top-stamps $(HANDOFF_TOP_STAMPS) --top-layout "$(HANDOFF_TOP_LAYOUT)" \
	    $(if $(HANDOFF_TOP_BASE),--top-base-db $(HANDOFF_TOP_BASE)/6_final.odb --top-base-stamps $(HANDOFF_TOP_BASE_STAMPS))

	# Partition, as signed off
	cp $(CORR)/6_final.gds $(HANDOFF_OUT)/gds/csr_corr.gds
	cp $(CORR)/views/csr_corr.lef $(HANDOFF_OUT)/lef/
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(CORR)/views/csr_corr_$$corner.lib $(HANDOFF_OUT)/lib/ && \
	    cp $(CORR)/views/csr_corr_$$corner.spef $(HANDOFF_OUT)/spef/ || exit 1; \
	done
	cp $(CORR)/views/csr_corr.views.sdc $(HANDOFF_OUT)/sdc/

	# Top level, one corner a session
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF_OUT)/gds/csr_top.gds
	grep -v set_driving_cell $(TOP_SDC) > $(HANDOFF_OUT)/sdc/csr_top.views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_session,HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_CORNER=$$corner HANDOFF_DB=$(HANDOFF_TOP)/6_final.odb \
	        HANDOFF_SDC=$(HANDOFF_OUT)/sdc/csr_top.views.sdc CORR_VIEWS=$(CORR)/views,scripts/handoff_views.tcl,views_top_$$corner); \
	done

	# Netlists and constraints of each mode
	for mode in func shift; do \
	    $(call handoff_session,HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_LEVEL=corr HANDOFF_MODE=$$mode \
	        HANDOFF_DB=$(CORR)/6_final.odb HANDOFF_SPEF="slow $(CORR)/views/csr_corr_slow.spef fast $(CORR)/views/csr_corr_fast.spef", \
	        scripts/handoff_netlist.tcl,netlist_corr_$$mode); \
	    $(call handoff_session,HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_LEVEL=top HANDOFF_MODE=$$mode CORR_VIEWS=$(CORR)/views \
	        HANDOFF_DB=$(HANDOFF_TOP)/6_final.odb HANDOFF_SPEF="slow $(HANDOFF_OUT)/spef/csr_top_slow.spef fast $(HANDOFF_OUT)/spef/csr_top_fast.spef", \
	        scripts/handoff_netlist.tcl,netlist_top_$$mode); \
	done
	cp constraints/csr_corr.func.sdc constraints/csr_corr.shift.sdc constraints/csr_top.func.sdc constraints/csr_top.shift.sdc \
	    $(HANDOFF_OUT)/sdc/

	# H-tree script and the files that it sources, as HEAD holds them, since
	# the manifest compares the layout's stamps with HEAD
	for file in $(HTREE_SCRIPTS); do \
	    mkdir -p $(HANDOFF_OUT)/scripts/$$(dirname $$file) && git show HEAD:$$file > $(HANDOFF_OUT)/scripts/$$file || exit 1; \
	done

	# Pins
	python3 scripts/handoff_pins.py --def $(HANDOFF_TOP)/6_final.def --csv $(HANDOFF_OUT)/pins/csr_top.pins.csv
	python3 scripts/handoff_pins.py --def $(CORR)/6_final.def --csv $(HANDOFF_OUT)/pins/csr_corr.pins.csv

	# Manifest
	python3 scripts/handoff_manifest.py write --root $(HANDOFF_OUT) --source $(HANDOFF_WORK)/source.json \
	    --run "$(HANDOFF_RUN)" \
	    --made "gds/csr_corr.gds=copied from $(CORR)/6_final.gds, the GDS of the partition's sign-off" \
	    --made "gds/csr_top.gds=copied from $(HANDOFF_TOP)/6_final.gds" \
	    --made "lef/csr_corr.lef=copied from $(CORR)/views (flow/corr_views.tcl)" \
	    --made "lef/csr_top.lef=scripts/handoff_views.tcl, slow session" \
	    --made "lib/csr_corr_*=copied from $(CORR)/views (flow/corr_views.tcl), one corner a session" \
	    --made "lib/csr_top_*=scripts/handoff_views.tcl, one corner a session" \
	    --made "spef/csr_corr_*=copied from $(CORR)/views (flow/corr_views.tcl), the flow's rules, one RC model for all corners" \
	    --made "spef/csr_top_*=scripts/handoff_views.tcl, the flow's rules, one RC model for all corners" \
	    --made "verilog/*=scripts/handoff_netlist.tcl, func session" \
	    --made "sdc/*.final.sdc=scripts/handoff_netlist.tcl, resolved on the extracted layout at slow and fast" \
	    --made "sdc/*.views.sdc=committed constraints of func without driving cells, read for the Liberty views" \
	    --made "sdc/csr_corr.*.sdc=committed constraints, the partition's port budgets for all four instances" \
	    --made "sdc/csr_top.*.sdc=committed constraints" \
	    --made "scripts/*=committed file at HEAD, the H-tree script and what it sources" \
	    --made "pins/*=scripts/handoff_pins.py from the final DEF" \
	    --estimate "lib/csr_top_*=the partitions are timed by their own Liberty views"
	@cat $(HANDOFF_OUT)/MANIFEST

# The pin table of the integration notes, from the top's final DEF
pin-table:
	@[ -f $(TOP)/6_final.def ] || { echo "pin-table: missing $(TOP)/6_final.def"; exit 1; }
	python3 scripts/handoff_pins.py --def $(TOP)/6_final.def --rst doc/integration_pins.rst \
	    --title "csr_top signal pins, by edge"

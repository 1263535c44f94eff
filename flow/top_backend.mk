# ============================================================================
# top_backend.mk : top-level clock tree, routing, GDS and picture
# ============================================================================

.PHONY: htree-top cts-top groute-top route-top clock-top repair-top eco-top final-top gds-top image-top

TOP_BACKEND := flow/setup.tcl flow/top_config.tcl flow/top_backend.tcl tools/top_hooks.tcl $(TOP_SDC)

htree-top:  $(TOP)/4_1_htree.odb
cts-top:    $(TOP)/4_cts.odb
groute-top: $(TOP)/5_1_groute.odb
route-top:  $(TOP)/5_route.odb
clock-top:  $(TOP)/5_2_clock.odb
repair-top: $(TOP)/5_3_repair.odb
eco-top:    $(TOP)/5_5_eco.odb
final-top:  $(TOP)/6_final.def
gds-top:    $(TOP)/6_final.gds
image-top:  doc/img/csr_top.png

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The taps' subtrees follow the partition's insertion, so the partition's
# slow view is an input of the tree.
$(TOP)/4_1_htree.sha: $(TOP)/3_place.odb FORCE
	$(call stamp,$< $(CORR)/views/csr_corr_slow.lib $(TOP_BACKEND) flow/top_htree.tcl,$(TOP_FLOW))

$(TOP)/4_1_htree.odb: $(TOP)/4_1_htree.sha
	$(TOP_FLOW) $(PNR_RUN) $(PNR_LOG) $(TOP)/logs/4_1_htree.log flow/top_htree.tcl > /dev/null
	@grep -E "tap_spread|insertion_max|skew_ns|sram_lead" $(TOP)/reports/4_1_htree_clock.rpt

$(TOP)/4_cts.sha: $(TOP)/4_1_htree.odb FORCE
	$(call stamp,$< $(TOP_BACKEND) flow/top_cts.tcl,$(TOP_FLOW))

$(TOP)/4_cts.odb: $(TOP)/4_cts.sha
	$(TOP_FLOW) $(PNR_RUN) $(PNR_LOG) $(TOP)/logs/4_cts.log flow/top_cts.tcl > /dev/null
	@grep -E "^(wns|tns|hold_wns_fast|hold_area|utilization)" $(TOP)/reports/4_cts.rpt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
$(TOP)/5_1_groute.sha: $(TOP)/4_cts.odb FORCE
	$(call stamp,$< $(TOP_BACKEND) flow/antenna.tcl flow/top_groute.tcl,$(TOP_FLOW))

$(TOP)/5_1_groute.odb: $(TOP)/5_1_groute.sha
	$(TOP_FLOW) $(PNR_RUN) $(PNR_LOG) $(TOP)/logs/5_1_groute.log flow/top_groute.tcl > /dev/null
	@grep -E "^(wns|tns|hold_wns_fast|overflow|guard_diodes)" $(TOP)/reports/5_1_groute.rpt

# Detailed routing starts only from a nearly clean global route. The
# overflow counts against the capacity left after the layer adjustments,
# which the detailed router may still use. A route with 64 overflowed
# edges, all in channel A over snapshot bank 3, was detail-routed with no
# marker (run 21).
TOP_OVERFLOW_LIMIT := 80

$(TOP)/5_route.sha: $(TOP)/5_1_groute.odb FORCE
	$(call stamp,$< $(TOP_BACKEND) flow/top_route.tcl,$(TOP_FLOW))

$(TOP)/5_route.odb: $(TOP)/5_route.sha
	@awk '$$1 == "overflow" { found = 1; if ($$2 > $(TOP_OVERFLOW_LIMIT)) bad = 1 } END { exit !(found && !bad) }' \
	    $(TOP)/reports/5_1_groute.rpt || \
	    { echo "global route of csr_top overflows, see $(TOP)/reports/5_1_groute.rpt"; exit 1; }
	$(TOP_FLOW) $(PNR_RUN) $(PNR_LOG) $(TOP)/logs/5_route.log flow/top_route.tcl > /dev/null
	@grep -E "^(wns|tns|hold_wns_fast|router_drc)" $(TOP)/reports/5_route.rpt

# ----------------------------------------------------------------------------
# Clock corrections, routed repair and data path ECO
# ----------------------------------------------------------------------------
# The arrivals are corrected once on the routed wires and again after the
# routed repair, which reroutes clock nets too. The paths that the second
# correction shortens get a repair of their own, which leaves the clock nets
# as they are.
#
# Clock corrections: up to three rounds, each a measuring session and an
# applying session, and a last measurement. A round that finds nothing to
# change ends the stage.
CLOCK_ECO_ROUNDS := 0 1 2

$(TOP)/5_2_clock.sha: $(TOP)/5_route.odb FORCE
	$(call stamp,$< $(TOP_BACKEND) flow/top_clock_eco.tcl,$(TOP_FLOW))

$(TOP)/5_4_clock.sha: $(TOP)/5_3_repair.odb FORCE
	$(call stamp,$< $(TOP_BACKEND) flow/top_clock_eco.tcl,$(TOP_FLOW))

$(TOP)/5_2_clock.odb: CLOCK_ECO_INPUT = $(TOP)/5_route.odb
$(TOP)/5_4_clock.odb: CLOCK_ECO_INPUT = $(TOP)/5_3_repair.odb

$(TOP)/5_2_clock.odb $(TOP)/5_4_clock.odb: $(TOP)/%.odb: $(TOP)/%.sha
	@rm -f $(TOP)/$*_round*.tcl $(TOP)/$*.odb
	@database=$(CLOCK_ECO_INPUT); \
	for round in $(CLOCK_ECO_ROUNDS); do \
	    $(TOP_FLOW) CLOCK_ECO_STAGE=$* CLOCK_ECO_STEP=measure CLOCK_ECO_ROUND=$$round CLOCK_ECO_DB=$$database \
	        $(PNR_RUN) $(PNR_LOG) $(TOP)/logs/$*_measure$$round.log flow/top_clock_eco.tcl > /dev/null || exit 1; \
	    grep -E "^round" $(TOP)/logs/$*_measure$$round.log | grep -v " from the mean$$" | head -40; \
	    [ -s $(TOP)/$*_round$$round.tcl ] || break; \
	    $(TOP_FLOW) CLOCK_ECO_STAGE=$* CLOCK_ECO_STEP=apply CLOCK_ECO_ROUND=$$round CLOCK_ECO_DB=$$database \
	        $(PNR_RUN) $(PNR_LOG) $(TOP)/logs/$*_apply$$round.log flow/top_clock_eco.tcl > /dev/null || exit 1; \
	    database=$(TOP)/$*.odb; \
	done; \
	[ -f $(TOP)/$*.odb ] || cp $(CLOCK_ECO_INPUT) $(TOP)/$*.odb; \
	$(TOP_FLOW) CLOCK_ECO_STAGE=$* CLOCK_ECO_STEP=measure CLOCK_ECO_ROUND=last CLOCK_ECO_DB=$(TOP)/$*.odb \
	    $(PNR_RUN) $(PNR_LOG) $(TOP)/logs/$*_measure_last.log flow/top_clock_eco.tcl > /dev/null || exit 1
	@grep -E "register_spread|sram_lead" $(TOP)/reports/$*_roundlast.rpt

$(TOP)/5_3_repair.sha: $(TOP)/5_2_clock.odb FORCE
	$(call stamp,$< $(TOP_BACKEND) flow/top_repair.tcl,$(TOP_FLOW))

$(TOP)/5_3_repair.odb: $(TOP)/5_3_repair.sha
	$(TOP_FLOW) $(PNR_RUN) $(PNR_LOG) $(TOP)/logs/5_3_repair.log flow/top_repair.tcl > /dev/null
	@grep -E "^(wns|tns|hold_wns_fast)" $(TOP)/reports/5_3_repair.rpt

$(TOP)/5_5_eco.sha: $(TOP)/5_4_clock.odb FORCE
	$(call stamp,$< $(TOP_BACKEND) flow/top_timing_eco.tcl,$(TOP_FLOW))

$(TOP)/5_5_eco.odb: $(TOP)/5_5_eco.sha
	@rm -f $(TOP)/5_5_eco_changes.tcl $(TOP)/5_5_eco.odb
	$(TOP_FLOW) TIMING_ECO_STEP=repair $(PNR_RUN) $(PNR_LOG) $(TOP)/logs/5_5_eco_repair.log flow/top_timing_eco.tcl > /dev/null
	@grep -E "^(before repair|after repair|changes|[0-9]+ clock pins)" $(TOP)/logs/5_5_eco_repair.log
	$(TOP_FLOW) TIMING_ECO_STEP=apply $(PNR_RUN) $(PNR_LOG) $(TOP)/logs/5_5_eco_apply.log flow/top_timing_eco.tcl > /dev/null
	@grep -E "^(wns|tns|hold_wns_fast|router_drc)" $(TOP)/reports/5_5_eco.rpt
	@grep -E "register_spread|sram_lead" $(TOP)/reports/5_5_eco_clock.rpt

# ----------------------------------------------------------------------------
# Fill, final views and GDS
# ----------------------------------------------------------------------------
$(TOP)/6_final.sha: $(TOP)/5_5_eco.odb FORCE
	$(call stamp,$< $(TOP_BACKEND) flow/antenna.tcl flow/antenna_routed.tcl flow/top_final.tcl,$(TOP_FLOW))

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v &: $(TOP)/6_final.sha
	$(TOP_FLOW) $(PNR_RUN) $(PNR_LOG) $(TOP)/logs/6_final.log flow/top_final.tcl > /dev/null
	@grep -E "^(wns|tns|hold_wns_fast|router_drc|antenna|guard_diodes|utilization)" $(TOP)/reports/6_final.rpt

PYTHON_EXE ?= python3
TOP_SRAM_GDS = $(foreach kind,256x32 256x48,$(SRAMS)/gds/RM_IHPSG13_1P_$(kind)_c2_bm_bist.gds)

$(TOP)/6_final.gds: $(TOP)/6_final.def $(CORR)/6_final.gds scripts/def2gds.py
	$(PYTHON_EXE) scripts/def2gds.py --def $< --out $@ \
	    --lyt $(CELLS)/sg13g2.lyt --map $(CELLS)/sg13g2.map \
	    $(foreach lef,$(TOP_LEFS),--lef $(lef)) \
	    --gds $(CELLS)/gds/sg13g2_stdcell.gds $(foreach gds,$(TOP_SRAM_GDS),--gds $(gds)) --gds $(CORR)/6_final.gds

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
# Metal2 to Metal5 and both thick metals, each in its own colour
TOP_IMAGE_LAYERS := 10/0=4a7bd0,30/0=3fa34d,50/0=e08a2c,67/0=9b59b6,126/0=9a9a9a,134/0=c0392b

doc/img/csr_top.png: $(TOP)/6_final.gds scripts/layout_image.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/layout_image.py --gds $< --width 1200 --layers $(TOP_IMAGE_LAYERS) --out $@

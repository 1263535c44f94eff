# ============================================================================
# corr_backend.mk : partition clock tree, routing, GDS and picture
# ============================================================================

.PHONY: cts-corr route-corr final-corr gds-corr image-corr

PYTHON_EXE   ?= python3
CORR_BACKEND := flow/setup.tcl flow/corr_config.tcl flow/corr_backend.tcl tools/corr_hooks.tcl $(CORR_SDC) constraints/csr_corr.shift.sdc
CORR_SRAM_GDS = $(SRAMS)/gds/RM_IHPSG13_1P_256x16_c2_bm_bist.gds

cts-corr: $(CORR)/4_cts.odb
route-corr: $(CORR)/5_route.odb
final-corr: $(CORR)/6_final.def
gds-corr: $(CORR)/6_final.gds
image-corr: doc/img/csr_corr.png

# ----------------------------------------------------------------------------
# Clock tree, hold cells and timing repair
# ----------------------------------------------------------------------------
$(CORR)/4_cts.sha: $(CORR)/3_place.odb FORCE
	$(call stamp,$< $(CORR_BACKEND) flow/corr_cts.tcl,$(CORR_FLOW))

$(CORR)/4_cts.odb: $(CORR)/4_cts.sha
	$(CORR_FLOW) $(PNR_RUN) $(PNR_LOG) $(CORR)/logs/4_cts.log flow/corr_cts.tcl > /dev/null
	@grep -E "^(wns|tns|hold_wns_fast|hold_cells|hold_area_um2)" $(CORR)/reports/4_cts.rpt

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------
$(CORR)/5_route.sha: $(CORR)/4_cts.odb FORCE
	$(call stamp,$< $(CORR_BACKEND) flow/antenna.tcl flow/corr_route.tcl,$(CORR_FLOW))

$(CORR)/5_route.odb: $(CORR)/5_route.sha
	$(CORR_FLOW) $(PNR_RUN) $(PNR_LOG) $(CORR)/logs/5_route.log flow/corr_route.tcl > /dev/null
	@grep -E "^(wns|hold_wns_fast|overflow_edges|guard_diodes)" $(CORR)/reports/5_global_route.rpt

# ----------------------------------------------------------------------------
# Fill, checks and final views
# ----------------------------------------------------------------------------
$(CORR)/6_final.sha: $(CORR)/5_route.odb FORCE
	$(call stamp,$< $(CORR_BACKEND) flow/antenna.tcl flow/antenna_routed.tcl flow/corr_final.tcl,$(CORR_FLOW))

$(CORR)/6_final.odb $(CORR)/6_final.def $(CORR)/6_final.v &: $(CORR)/6_final.sha
	$(CORR_FLOW) $(PNR_RUN) $(PNR_LOG) $(CORR)/logs/6_final.log flow/corr_final.tcl > /dev/null
	@grep -E "^(wns|tns|hold_wns_fast|antenna|guard_diodes|drc_markers|utilization)" $(CORR)/reports/6_final.rpt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
$(CORR)/6_final.gds: $(CORR)/6_final.def scripts/def2gds.py
	$(PYTHON_EXE) scripts/def2gds.py --def $< --out $@ \
	    --lyt $(CELLS)/sg13g2.lyt --map $(CELLS)/sg13g2.map \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(call sram_lef,256x16) \
	    --gds $(CELLS)/gds/sg13g2_stdcell.gds --gds $(CORR_SRAM_GDS)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
# Metal2 to Metal5 and the TopMetal1 straps, each in its own colour
CORR_IMAGE_LAYERS := 10/0=4a7bd0,30/0=3fa34d,50/0=e08a2c,67/0=9b59b6,126/0=9a9a9a

doc/img/csr_corr.png: $(CORR)/6_final.gds scripts/layout_image.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/layout_image.py --gds $< --layers $(CORR_IMAGE_LAYERS) --out $@

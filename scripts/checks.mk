# ============================================================================
# checks.mk : the project's own checks on the final layouts
# ============================================================================

.PHONY: checks check-clock-arrivals check-hold-area check-flat-timing check-em check-scan-shift check-xprop \
        check-netlists test-checks test-clock-arrivals test-hold-area test-flat-timing test-em-check \
        test-scan-shift test-xprop check-antenna check-antenna-corr check-antenna-top test-antenna \
        check-guard-diodes check-guard-diodes-corr check-guard-diodes-top test-guard-diodes

CHECKS      := $(BUILD)/checks
CHECK_TESTS ?= $(BUILD)/tests

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The final layouts. A missing one fails every check that needs it, and no
# earlier stage stands in. A placed layout is checked only when named, for
# example CORR_DB=build/csr_corr/3_place.def PARASITICS=placement.
CORR_DB      ?= $(CORR)/6_final.def
TOP_DB       ?= $(TOP)/6_final.def
# auto: sign-off's extracted SPEF, else extraction of the routed layout.
# placement: the placer's estimate, for a layout that is not routed yet.
PARASITICS   ?= auto
CORR_SIGNOFF := $(BUILD)/signoff/csr_corr
TOP_SIGNOFF  := $(BUILD)/signoff/csr_top
CORR_CHAINS  ?= $(CORR)/reports/3_place.rpt
TOP_CHAINS   ?= $(TOP)/reports/3_place.rpt
TOP_HOLD     ?= $(TOP)/reports/hold_cells.txt
# Design whose RTL the four-state run takes
TOP_DESIGN   ?= csr_top

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# A session's log is kept and its verdict lines are printed. A session that
# ends without a verdict, or with an error and no failed item, fails too.
session = $(1) > $(2) 2>&1; code=$$?; grep -E '^(PASS|FAIL|NOTE)  ' $(2); \
    if ! grep -qE '^(PASS|FAIL)  ' $(2); then echo "FAIL  $(2): no result, exit $$code"; code=1; \
    elif [ $$code -ne 0 ] && ! grep -q '^FAIL  ' $(2); then echo "FAIL  $(2): exit $$code"; fi; \
    [ $$code -eq 0 ] || status=1

need_file = [ -f $(1) ] || { echo "FAIL  $(2): missing $(1)"; exit 1; }

checks: check-clock-arrivals check-hold-area check-flat-timing check-em check-scan-shift check-xprop check-antenna \
        check-guard-diodes

# ----------------------------------------------------------------------------
# Netlists and parasitics of both levels
# ----------------------------------------------------------------------------
CHECK_LEVELS = CHECK_CORR_NETLIST=$(CHECKS)/csr_corr/csr_corr.v CHECK_TOP_NETLIST=$(CHECKS)/csr_top/csr_top.v \
               CHECK_CORR_SPEF="slow $(CHECKS)/csr_corr/csr_corr_slow.spef fast $(CHECKS)/csr_corr/csr_corr_fast.spef" \
               CHECK_TOP_SPEF="slow $(CHECKS)/csr_top/csr_top_slow.spef fast $(CHECKS)/csr_top/csr_top_fast.spef" \
               CHECK_CORR_VIEWS=$(CORR)/views CHECK_OUT=$(CHECKS)

check-netlists:
	@rm -rf $(CHECKS)/csr_corr $(CHECKS)/csr_top
	@mkdir -p $(CHECKS)
	@status=0; \
	$(call session,CHECK_LEVEL=corr CHECK_DEF=$(CORR_DB) CHECK_OUT=$(CHECKS)/csr_corr CHECK_PARASITICS=$(PARASITICS) \
	    CHECK_SIGNOFF_PARASITICS=$(CORR_SIGNOFF)/parasitics $(PNR_RUN) scripts/level_netlist.tcl,$(CHECKS)/netlist_corr.log); \
	$(call session,CHECK_LEVEL=top CHECK_DEF=$(TOP_DB) CHECK_OUT=$(CHECKS)/csr_top CHECK_PARASITICS=$(PARASITICS) \
	    CHECK_SIGNOFF_PARASITICS=$(TOP_SIGNOFF)/parasitics CORR_VIEWS=$(CORR)/views \
	    $(PNR_RUN) scripts/level_netlist.tcl,$(CHECKS)/netlist_top.log); \
	exit $$status

# ----------------------------------------------------------------------------
# Clock arrivals and clock-path slew
# ----------------------------------------------------------------------------
# Arrivals at the slow corner in func, for each level and flat. The slew
# limit is measured at every corner and mode whose SDC sets one.
SLEW_MODES = $(sort $(foreach mode,func shift,$(if $(shell grep -ls -- '-clock_path' constraints/*.$(mode).sdc),$(mode))))

check-clock-arrivals: check-netlists
	@status=0; \
	for scope in corr top flat; do \
	    $(call session,CHECK_SCOPE=$$scope CHECK_MODE=func CHECK_CORNER=slow $(CHECK_LEVELS) \
	        $(PNR_RUN) scripts/clock_arrivals.tcl,$(CHECKS)/clock_$$scope.func.slow.log); \
	    for mode in $(SLEW_MODES); do for corner in slow fast; do \
	        [ $$mode.$$corner = func.slow ] && continue; \
	        $(call session,CHECK_SCOPE=$$scope CHECK_MODE=$$mode CHECK_CORNER=$$corner $(CHECK_LEVELS) \
	            $(PNR_RUN) scripts/clock_arrivals.tcl,$(CHECKS)/clock_$$scope.$$mode.$$corner.log); \
	    done; done; \
	done; \
	exit $$status

# The bad input delays one tap by a delay cell ahead of u_corr0's clk pin and
# limits the clock-path slew far below any buffer's. The delay cell's output
# net is in no SPEF, so the parasitics check must fail on it too.
test-clock-arrivals: check-netlists
	@mkdir -p $(CHECK_TESTS)/clock_arrivals/constraints
	net=$$(awk '/ csr_corr u_corr0 /{ inside = 1 } inside && match($$0, /\.clk\([^)]*\)/) \
	         { print substr($$0, RSTART + 5, RLENGTH - 6); exit }' $(CHECKS)/csr_top/csr_top.v); \
	[ -n "$$net" ] || { echo "no clk net at u_corr0"; exit 1; }; \
	awk -v net="$$net" '/ csr_corr u_corr0 /{ inside = 1 } \
	     inside && /\.clk\(/ { sub(/\.clk\([^)]*\)/, ".clk(tap_delayed)"); inside = 0 } \
	     /^endmodule/ { print " wire tap_delayed;"; \
	                    print " sg13g2_dlygate4sd3_1 tap_delay (.A(" net "), .X(tap_delayed));" } { print }' \
	    $(CHECKS)/csr_top/csr_top.v > $(CHECK_TESTS)/clock_arrivals/csr_top.v
	{ cat constraints/csr_top.func.sdc; echo "set_max_transition 0.01 -clock_path [all_clocks]"; } \
	    > $(CHECK_TESTS)/clock_arrivals/constraints/csr_top.func.sdc
	$(CHECK_LEVELS) CHECK_TOP_NETLIST=$(CHECK_TESTS)/clock_arrivals/csr_top.v CHECK_SDC_DIR=$(CHECK_TESTS)/clock_arrivals/constraints \
	    CHECK_SCOPE=top CHECK_MODE=func CHECK_CORNER=slow \
	    $(PNR_RUN) scripts/clock_arrivals.tcl > $(CHECK_TESTS)/clock_arrivals/check.log 2>&1; \
	code=$$?; grep -E '^(PASS|FAIL|NOTE)  ' $(CHECK_TESTS)/clock_arrivals/check.log; \
	[ $$code -ne 0 ] && grep -q '^FAIL  tap spread top' $(CHECK_TESTS)/clock_arrivals/check.log \
	    && grep -q '^FAIL  clock slew top' $(CHECK_TESTS)/clock_arrivals/check.log \
	    && grep -q '^FAIL  parasitics top .*first tap_delay/X' $(CHECK_TESTS)/clock_arrivals/check.log \
	    || { echo "test-clock-arrivals: the check passed a delayed tap, an over-slewed clock or a net without parasitics"; exit 1; }

# ----------------------------------------------------------------------------
# Hold-buffer area
# ----------------------------------------------------------------------------
hold_session = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_HOLD_LIST=$(3) CHECK_RESULT=$(4) \
               CHECK_PARTITION_RESULT=$(5) CORR_VIEWS=$(CORR)/views $(PNR_RUN) scripts/hold_area.tcl

check-hold-area:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/hold_area.corr $(CHECKS)/hold_area.top
	@status=0; \
	$(call session,$(call hold_session,corr,$(CORR_DB),$(CORR)/reports/hold_cells.txt,$(CHECKS)/hold_area.corr,),$(CHECKS)/hold_area_corr.log); \
	$(call session,$(call hold_session,top,$(TOP_DB),$(TOP_HOLD),$(CHECKS)/hold_area.top,$(CHECKS)/hold_area.corr),$(CHECKS)/hold_area_top.log); \
	exit $$status

# The bad input names every buffer and inverter of the partition as a hold
# buffer, about 3.5% of its cell area.
test-hold-area:
	@$(call need_file,$(CORR_DB),test-hold-area)
	@mkdir -p $(CHECK_TESTS)/hold_area
	awk 'FNR == NR { if ($$1 == "-" && $$3 ~ /^sg13g2_(buf|inv)_/) rename[$$2] = "hold" (900000 + count++); next } \
	     { for (field = 1; field <= NF; field++) if ($$field in rename) $$field = rename[$$field]; print }' \
	    $(CORR_DB) $(CORR_DB) > $(CHECK_TESTS)/hold_area/csr_corr.def
	@if $(call hold_session,corr,$(CHECK_TESTS)/hold_area/csr_corr.def,$(CHECK_TESTS)/hold_area/none,$(CHECK_TESTS)/hold_area/result,) \
	        > $(CHECK_TESTS)/hold_area/check.log 2>&1; then \
	    grep -E '^(PASS|FAIL)  ' $(CHECK_TESTS)/hold_area/check.log; \
	    echo "test-hold-area: the check passed a partition full of hold buffers"; exit 1; \
	fi; grep '^FAIL  hold area corr' $(CHECK_TESTS)/hold_area/check.log

# ----------------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------------
check-flat-timing: check-netlists
	@status=0; \
	for mode in func shift; do \
	    $(call session,CHECK_MODE=$$mode $(CHECK_LEVELS) $(PNR_RUN) scripts/flat_timing.tcl,$(CHECKS)/flat_$$mode.log); \
	done; \
	exit $$status

# The bad input is the top's functional SDC at a period of 1 ns.
test-flat-timing: check-netlists
	@mkdir -p $(CHECK_TESTS)/flat_timing/constraints
	sed -E 's/(create_clock -name clk +-period) [0-9.]+/\1 1.0/' constraints/csr_top.func.sdc \
	    > $(CHECK_TESTS)/flat_timing/constraints/csr_top.func.sdc
	grep -q -- '-period 1.0 ' $(CHECK_TESTS)/flat_timing/constraints/csr_top.func.sdc
	@if CHECK_MODE=func $(CHECK_LEVELS) CHECK_SDC_DIR=$(CHECK_TESTS)/flat_timing/constraints CHECK_OUT=$(CHECK_TESTS)/flat_timing \
	        $(PNR_RUN) scripts/flat_timing.tcl > $(CHECK_TESTS)/flat_timing/check.log 2>&1; then \
	    echo "test-flat-timing: the check passed a 1 ns clock"; exit 1; \
	fi; grep '^FAIL  flat setup func slow' $(CHECK_TESTS)/flat_timing/check.log

# ----------------------------------------------------------------------------
# Electromigration
# ----------------------------------------------------------------------------
em_run = python3 scripts/em_check.py --lef $(TECH_LEF) --def $(1) --ir $(2) --nets VDD VSS --level $(3)

check-em:
	@mkdir -p $(CHECKS)
	@status=0; \
	$(call session,$(call em_run,$(CORR_SIGNOFF)/layout/final.def,$(CORR_SIGNOFF)/ir,corr),$(CHECKS)/em_corr.log); \
	$(call session,$(call em_run,$(TOP_SIGNOFF)/layout/final.def,$(TOP_SIGNOFF)/ir,top),$(CHECKS)/em_top.log); \
	exit $$status

# The case's grid passes as written and must fail with 20 times its
# currents, and with its current file gone.
test-em-check:
	@mkdir -p $(CHECK_TESTS)/em_check/over $(CHECK_TESTS)/em_check/missing
	$(call em_run,tests/cases/em/grid.def,tests/cases/em,case) --nets VDD
	awk -F, 'BEGIN { OFS = "," } NR > 1 { $$7 = sprintf("%.3e", $$7 * 20) } { print }' \
	    tests/cases/em/VDD.current.csv > $(CHECK_TESTS)/em_check/over/VDD.current.csv
	@if $(call em_run,tests/cases/em/grid.def,$(CHECK_TESTS)/em_check/over,case) --nets VDD \
	        > $(CHECK_TESTS)/em_check/over.log; then \
	    cat $(CHECK_TESTS)/em_check/over.log; echo "test-em-check: the check passed 20 times the currents"; exit 1; \
	fi; grep '^FAIL' $(CHECK_TESTS)/em_check/over.log
	@if $(call em_run,tests/cases/em/grid.def,$(CHECK_TESTS)/em_check/missing,case) --nets VDD \
	        > $(CHECK_TESTS)/em_check/missing.log; then \
	    echo "test-em-check: the check passed without a current file"; exit 1; \
	fi; grep '^FAIL' $(CHECK_TESTS)/em_check/missing.log

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
# Chain lengths come from the layout flow's report. Chains 0 to 15 are the
# partitions' (chain c of partition p is chain 4p + c), 16 to 20 the top's.
corr_lengths = $$(awk '$$1 == "scan_chains" { for (i = 2; i <= NF; i++) print $$i }' $(CORR_CHAINS))
top_lengths  = $$(awk '$$1 == "scan_chains" { for (i = 2; i <= NF; i++) print $$i }' $(TOP_CHAINS))

define scan_files
{ echo $(CELL_MODELS)/sg13g2_udp.v; echo $(CELL_MODELS)/sg13g2_stdcell.v; \
  echo $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
  for kind in 256x16 256x32 256x48; do echo $(SRAM_MODELS)/RM_IHPSG13_1P_$${kind}_c2_bm_bist.v; done; \
  echo $(1); echo tests/scan_shift/scan_shift_check.sv; echo tests/scan_shift/scan_shift_$(2)_tb.sv; } > $(3)
endef

check-scan-shift: check-netlists
	@$(call need_file,$(CORR_CHAINS),check-scan-shift)
	@$(call need_file,$(TOP_CHAINS),check-scan-shift)
	@$(call scan_files,$(CHECKS)/csr_corr/csr_corr.v,corr,$(CHECKS)/scan_corr.f)
	@$(call scan_files,$(CHECKS)/csr_corr/csr_corr.v $(CHECKS)/csr_top/csr_top.v,top,$(CHECKS)/scan_top.f)
	@status=0; \
	corr="" ; chain=0; for length in $(corr_lengths); do corr="$$corr +length$$chain=$$length"; chain=$$((chain + 1)); done; \
	top=""; chain=0; for partition in 0 1 2 3; do for length in $(corr_lengths); do \
	    top="$$top +length$$chain=$$length"; chain=$$((chain + 1)); done; done; \
	for length in $(top_lengths); do top="$$top +length$$chain=$$length"; chain=$$((chain + 1)); done; \
	$(call session,$(call SIM_LIST,scan_shift_corr_tb,$(CHECKS)/scan_corr.f) $$corr,$(CHECKS)/scan_corr.log); \
	$(call session,$(call SIM_LIST,scan_shift_top_tb,$(CHECKS)/scan_top.f) $$top,$(CHECKS)/scan_top.log); \
	exit $$status

# The bad input ties the scan data pin of one flop low in a copy of the
# partition's netlist, which breaks its chain there.
test-scan-shift: check-netlists
	@mkdir -p $(CHECK_TESTS)/scan_shift
	sed "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" $(CHECKS)/csr_corr/csr_corr.v > $(CHECK_TESTS)/scan_shift/csr_corr.v
	! cmp -s $(CHECKS)/csr_corr/csr_corr.v $(CHECK_TESTS)/scan_shift/csr_corr.v
	@$(call scan_files,$(CHECK_TESTS)/scan_shift/csr_corr.v,corr,$(CHECK_TESTS)/scan_shift/scan_corr.f)
	@corr=""; chain=0; for length in $(corr_lengths); do corr="$$corr +length$$chain=$$length"; chain=$$((chain + 1)); done; \
	if $(call SIM_LIST,scan_shift_corr_tb,$(CHECK_TESTS)/scan_shift/scan_corr.f) $$corr \
	        > $(CHECK_TESTS)/scan_shift/check.log 2>&1; then \
	    echo "test-scan-shift: the check passed a broken chain"; exit 1; \
	fi; grep '^FAIL  scan chain' $(CHECK_TESTS)/scan_shift/check.log

# ----------------------------------------------------------------------------
# Four-state run of the RTL from all-X registers
# ----------------------------------------------------------------------------
define xprop_files
{ echo +incdir+rtl; echo $(CELL_MODELS)/sg13g2_udp.v; echo $(CELL_MODELS)/sg13g2_stdcell.v; \
  echo $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
  for kind in 256x16 256x32 256x48; do echo $(SRAM_MODELS)/RM_IHPSG13_1P_$${kind}_c2_bm_bist.v; done; \
  for file in $(call design_files,$(TOP_DESIGN)); do echo $$file; done | sed $(1); \
  echo tests/xprop/xprop_tb.sv; } > $(2)
endef

check-xprop:
	@mkdir -p $(CHECKS)
	@$(call xprop_files,'',$(CHECKS)/xprop.f)
	@status=0; $(call session,$(call SIM_LIST,xprop_tb,$(CHECKS)/xprop.f),$(CHECKS)/xprop.log); exit $$status

# The bad input is the output stage without the reset of rec_kind, taken
# from the file list of TOP_DESIGN, so that the ECO's patched copy is
# tested too.
XPROP_OUTSTAGE = $(filter %/csr_outstage.v,$(call design_files,$(TOP_DESIGN)))

test-xprop:
	@mkdir -p $(CHECK_TESTS)/xprop
	@[ -f "$(XPROP_OUTSTAGE)" ] || { echo "test-xprop: no csr_outstage.v in $(TOP_DESIGN)"; exit 1; }
	sed '/^ *rec_kind  <= KIND_SNAPSHOT;/d' $(XPROP_OUTSTAGE) > $(CHECK_TESTS)/xprop/csr_outstage.v
	! cmp -s $(XPROP_OUTSTAGE) $(CHECK_TESTS)/xprop/csr_outstage.v
	@$(call xprop_files,'s#^$(XPROP_OUTSTAGE)$$#$(CHECK_TESTS)/xprop/csr_outstage.v#',$(CHECK_TESTS)/xprop/xprop.f)
	grep -q '^$(CHECK_TESTS)/xprop/csr_outstage.v$$' $(CHECK_TESTS)/xprop/xprop.f
	@if $(call SIM_LIST,xprop_tb,$(CHECK_TESTS)/xprop/xprop.f) > $(CHECK_TESTS)/xprop/check.log 2>&1; then \
	    echo "test-xprop: the check passed an output without reset"; exit 1; \
	fi; grep '^FAIL  xprop rec_kind' $(CHECK_TESTS)/xprop/check.log

test-checks: test-clock-arrivals test-hold-area test-flat-timing test-em-check test-scan-shift test-xprop test-check-floorplan \
             test-antenna test-guard-diodes

# ----------------------------------------------------------------------------
# Antennas on the GDS
# ----------------------------------------------------------------------------
# The kit's antenna deck, in a strict form made from it at run time: a
# driver or diode protects a gate only from the layer whose metal joins
# them, and wire below that layer counts in full against the technology
# LEF's cumulative limit, as the router's own check counts it. The GDS holds
# the macros' metal and gates, which that check sees only by their LEF.
# Each level's final GDS is read whole, the top's with the partitions and
# SRAMs in it. Ratios from ANTENNA_REPORT_FROM up are reported, so that the
# notes show how near the limit the gates come; a ratio at or over the
# limit, or an item of any other rule of the deck, fails.
ANTENNA_DECK        := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_REPORT_FROM := 100
ANTENNA_THREADS     ?= 4
ANTENNA_OUT         := $(CHECKS)/antenna

# The deck's diode flag is taken off, each layer's ratio is zero where a
# diode joins the gate by that layer's metal, and the cumulative metal rule
# reports from ANTENNA_REPORT_FROM. Each edit must take exactly once.
define antenna_deck
mkdir -p $(dir $(1)); \
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e 's/>= #{ant_b_ratio})/>= $(ANTENNA_REPORT_FROM))/' \
    -e "s|^ *script_dir = .*|script_dir = '$(dir $(ANTENNA_DECK))'|" $(ANTENNA_DECK) > $(1) && \
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
            '>= $(ANTENNA_REPORT_FROM))' "script_dir = '$(dir $(ANTENNA_DECK))'"; do \
    [ "$$(grep -cF -- "$$edit" $(1))" = 1 ] || { echo "FAIL  antenna: the deck edit '$$edit' did not take once"; exit 1; }; \
done
endef

antenna_run = klayout -b -r $(abspath $(ANTENNA_OUT))/$(2).drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
    -rd threads=$(ANTENNA_THREADS) -rd report=$(abspath $(3)) > $(4) 2>&1 \
    || { echo "FAIL  antenna $(2): the deck stopped, see $(4)"; exit 1; }

antenna_report = $(PYTHON_EXE) scripts/antenna_report.py --lyrdb $(1) --level $(2) --top $(2) \
    --tech-lef $(TECH_LEF) --cells-gds $(CELLS)/gds/sg13g2_stdcell.gds --cells-lef $(CELL_LEF) \
    --report-from $(ANTENNA_REPORT_FROM) $(3)

ANTENNA_LEFS := $(foreach kind,256x16 256x32 256x48,--lef $(call sram_lef,$(kind))) --lef $(CORR)/views/csr_corr.lef

check-antenna: check-antenna-corr check-antenna-top

check-antenna-corr:
	@$(call need_file,$(CORR)/6_final.gds,check-antenna-corr)
	@$(call antenna_deck,$(ANTENNA_OUT)/csr_corr.drc)
	@$(call antenna_run,$(CORR)/6_final.gds,csr_corr,$(ANTENNA_OUT)/csr_corr.lyrdb,$(ANTENNA_OUT)/csr_corr.log)
	@status=0; $(call session,$(call antenna_report,$(ANTENNA_OUT)/csr_corr.lyrdb,csr_corr,\
	    --def $(CORR)/6_final.def $(ANTENNA_LEFS)),$(CHECKS)/antenna_corr.log); exit $$status

check-antenna-top:
	@$(call need_file,$(TOP)/6_final.gds,check-antenna-top)
	@$(call antenna_deck,$(ANTENNA_OUT)/csr_top.drc)
	@$(call antenna_run,$(TOP)/6_final.gds,csr_top,$(ANTENNA_OUT)/csr_top.lyrdb,$(ANTENNA_OUT)/csr_top.log)
	@status=0; $(call session,$(call antenna_report,$(ANTENNA_OUT)/csr_top.lyrdb,csr_top,\
	    --def $(TOP)/6_final.def --partition csr_corr=$(CORR)/6_final.def $(ANTENNA_LEFS)),$(CHECKS)/antenna_top.log); \
	exit $$status

# Two small layouts (scripts/antenna_case.py): a gate whose diode joins its
# long Metal1 wire only through Metal2 must fail, and the same gate with the
# diode joined on Metal1 must pass.
test-antenna:
	@mkdir -p $(CHECK_TESTS)/antenna
	@$(call antenna_deck,$(CHECK_TESTS)/antenna/strict.drc)
	@for kind in high low; do \
	    $(PYTHON_EXE) scripts/antenna_case.py --kind $$kind --out $(CHECK_TESTS)/antenna/$$kind.gds || exit 1; \
	    klayout -b -r $(CHECK_TESTS)/antenna/strict.drc -rd input=$(abspath $(CHECK_TESTS))/antenna/$$kind.gds \
	        -rd topcell=antenna_case -rd threads=1 -rd report=$(abspath $(CHECK_TESTS))/antenna/$$kind.lyrdb \
	        > $(CHECK_TESTS)/antenna/$$kind.deck.log 2>&1 || { echo "test-antenna: the deck stopped on $$kind"; exit 1; }; \
	done
	@if $(call antenna_report,$(CHECK_TESTS)/antenna/high.lyrdb,antenna_case,) > $(CHECK_TESTS)/antenna/high.log; then \
	    cat $(CHECK_TESTS)/antenna/high.log; echo "test-antenna: the check passed a diode joined only through Metal2"; exit 1; \
	fi; grep '^FAIL  antenna antenna_case: antenna_case at .* on Metal1, against 200' $(CHECK_TESTS)/antenna/high.log
	@$(call antenna_report,$(CHECK_TESTS)/antenna/low.lyrdb,antenna_case,) > $(CHECK_TESTS)/antenna/low.log || \
	    { cat $(CHECK_TESTS)/antenna/low.log; echo "test-antenna: the check failed a diode joined on Metal1"; exit 1; }; \
	grep '^PASS  antenna antenna_case' $(CHECK_TESTS)/antenna/low.log

# ----------------------------------------------------------------------------
# Guard diodes at the hardened blocks
# ----------------------------------------------------------------------------
# Every input of an SRAM, every gate that an SRAM or a partition drives,
# and every input port of the partition needs a diode of its net within
# GUARD_REACH um. The partitions' inputs at the top count as protected by
# the diodes at their ports. Pins held by a tie cell, and clock pins whose
# tree buffer stands within reach, are counted apart.
# The first 20 misses are printed, and the log keeps them all.
GUARD_REACH ?= 40

guard_run = CHECK_LEVEL=$(1) CHECK_DEF=$(2) GUARD_REACH=$(GUARD_REACH) $(OPENROAD_RUN) scripts/guard_diodes.tcl

guard_misses = grep -m 20 '^MISS  ' $(1); count=$$(grep -c '^MISS  ' $(1)); \
    [ $$count -le 20 ] || echo "      $$((count - 20)) more in $(1)"

check-guard-diodes: check-guard-diodes-corr check-guard-diodes-top

check-guard-diodes-corr:
	@mkdir -p $(CHECKS)
	@status=0; $(call session,$(call guard_run,corr,$(CORR_DB)),$(CHECKS)/guard_diodes_corr.log); \
	$(call guard_misses,$(CHECKS)/guard_diodes_corr.log); exit $$status

check-guard-diodes-top:
	@mkdir -p $(CHECKS)
	@status=0; $(call session,CORR_VIEWS=$(CORR)/views $(call guard_run,top,$(TOP_DB)),$(CHECKS)/guard_diodes_top.log); \
	$(call guard_misses,$(CHECKS)/guard_diodes_top.log); exit $$status

# Two small layouts around one code SRAM (scripts/guard_case.py), read with
# that SRAM's LEF alone. The bad one has the address diode and the clock
# buffer 60 um below their pins and no diode at the gate that the SRAM
# drives or at the input port, and must fail at those four pins alone. The
# good one has all four beside their pins and must pass.
GUARD_TEST = $(CHECK_TESTS)/guard_diodes
guard_case = CHECK_LEFS=$(call sram_lef,256x16) $(call guard_run,case,$(GUARD_TEST)/$(1).def) > $(GUARD_TEST)/$(1).log 2>&1

test-guard-diodes:
	@mkdir -p $(GUARD_TEST)
	@for kind in bad good; do \
	    python3 scripts/guard_case.py --case $$kind --sram-lef $(call sram_lef,256x16) --out $(GUARD_TEST)/$$kind.def || exit 1; \
	done
	@if $(call guard_case,bad); then \
	    grep -E '^(PASS|FAIL)  ' $(GUARD_TEST)/bad.log; echo "test-guard-diodes: the check passed pins without a diode"; exit 1; \
	fi; grep -E '^(MISS|NOTE|FAIL)  ' $(GUARD_TEST)/bad.log; \
	for miss in 'sram/A_ADDR\[0\] net address nearest diode 60.0 um' 'load/A net data nearest diode none' \
	            'sram/A_CLK net clock nearest diode none' 'port enable net enable nearest diode none'; do \
	    grep -q "^MISS  $$miss" $(GUARD_TEST)/bad.log || { echo "test-guard-diodes: no miss '$$miss'"; exit 1; }; \
	done; \
	grep -q '^FAIL  guard_diodes case: 4 of 4 pins' $(GUARD_TEST)/bad.log \
	    || { echo "test-guard-diodes: the bad case did not fail its four pins alone"; exit 1; }
	@$(call guard_case,good) || { grep -E '^(MISS|FAIL)  ' $(GUARD_TEST)/good.log; \
	    echo "test-guard-diodes: the check failed diodes beside their pins"; exit 1; }; \
	grep -E '^(NOTE|PASS)  ' $(GUARD_TEST)/good.log && grep -q '^PASS  guard_diodes case' $(GUARD_TEST)/good.log

# ============================================================================
# mutants.mk : proofs and checks of surviving control mutants
# ============================================================================

.PHONY: mutant-proofs test-mutant-proofs mutant-plan test-mutant-plan mutant-top mutant-units test-mutant-units \
        ci-mutants

MUTANT_DIR       = $(BUILD)/mutant_proofs
MUTANT_TEMPLATE := tools/mutants/job.yaml.in
MUTANT_THREADS      ?= 2
MUTANT_BUDGET_S     ?= 600
MUTANT_TOP_BUDGET_S ?= 1200

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------
# Each job names its scope (top module, RTL files and wrapper), the RTL file
# that the mutant copy replaces, and the lines of the copy that differ from
# that file. A copy that no longer matches the RTL fails the job. Every
# job outside the whole top has one clock and one reset.
MUTANT_PROOFS := corr_92 corr_106
MUTANT_BAD    := corr_92_bare corr_106_bare
MUTANT_TOP    := top_91 top_100 top_102 top_104
MUTANT_UNITS  := ext_91 ext_104 dop_100
MUTANT_UNITS_BAD := ext_91_bare

mutant_libs_corr   = $(CELL_SLOW) $(call sram_slow,256x16)
mutant_clocks_corr = 'clk'
mutant_resets_corr = rst_n: 0
mutant_budget_corr = $(MUTANT_BUDGET_S)

# Partition 92: read_valid never reset, behind the third reset stage
mutant_top_corr_92    := csr_load_reset_scope
mutant_rtl_corr_92    := rtl/csr_reset_sync.v rtl/csr_sram_256x16.v rtl/csr_corr_code_load.v \
                         tests/mutants/csr_load_reset_scope.v
mutant_file_corr_92   := rtl/csr_corr_code_load.v
mutant_copy_corr_92   := tests/mutants/corr_92_csr_corr_code_load.v
mutant_lines_corr_92  := 6
mutant_set_corr_92    := constants: {scan_mode: 0}\ncontrol_rule: off

# Partition 106: select loaded while load is low, driven by the load controller
mutant_top_corr_106   := csr_load_ctrl_scope
mutant_rtl_corr_106   := rtl/csr_load_ctrl.v rtl/csr_sram_256x16.v rtl/csr_corr_code_load.v \
                         tests/mutants/csr_load_ctrl_scope.v
mutant_file_corr_106  := rtl/csr_corr_code_load.v
mutant_copy_corr_106  := tests/mutants/corr_106_csr_corr_code_load.v
mutant_lines_corr_106 := 2
mutant_set_corr_106   :=

# Bad inputs: the same mutants in the code load alone, with its reset and
# load inputs free, which must be found not equivalent.
mutant_top_corr_92_bare    := csr_corr_code_load
mutant_params_corr_92_bare := -G TAPS=168
mutant_rtl_corr_92_bare    := rtl/csr_sram_256x16.v rtl/csr_corr_code_load.v
mutant_file_corr_92_bare   := $(mutant_file_corr_92)
mutant_copy_corr_92_bare   := $(mutant_copy_corr_92)
mutant_lines_corr_92_bare  := $(mutant_lines_corr_92)
mutant_set_corr_92_bare    :=

mutant_top_corr_106_bare    := csr_corr_code_load
mutant_params_corr_106_bare := -G TAPS=168
mutant_rtl_corr_106_bare    := rtl/csr_sram_256x16.v rtl/csr_corr_code_load.v
mutant_file_corr_106_bare   := $(mutant_file_corr_106)
mutant_copy_corr_106_bare   := $(mutant_copy_corr_106)
mutant_lines_corr_106_bare  := $(mutant_lines_corr_106)
mutant_set_corr_106_bare    :=

# The whole top against each of its four survivors, with the partitions as
# boxes compared at their pins. Two clocks, so the control rule is off.
mutant_libs_top   = $(CELL_SLOW) $(foreach kind,256x32 256x48,$(call sram_slow,$(kind)))
mutant_clocks_top = 'clk', 'ring_clk'
mutant_resets_top = rst_n: 0, ring_rst_n: 0
mutant_budget_top = $(MUTANT_TOP_BUDGET_S)
mutant_set_top   := constants: {scan_en: 0, scan_mode: 0}\ncontrol_rule: off

define mutant_top_job
mutant_top_top_$(1)    := csr_top
mutant_params_top_$(1) := --blackbox csr_corr
mutant_rtl_top_$(1)     = $$(call design_files,csr_top)
mutant_file_top_$(1)   := rtl/$(2).v
mutant_copy_top_$(1)   := tests/mutants/top_$(1)_$(2).v
mutant_lines_top_$(1)  := $(3)
mutant_set_top_$(1)    := $$(mutant_set_top)
endef

$(eval $(call mutant_top_job,91,csr_extractor,5))
$(eval $(call mutant_top_job,100,csr_doppler_ctrl,10))
$(eval $(call mutant_top_job,102,csr_snap_buf,2))
$(eval $(call mutant_top_job,104,csr_extractor,2))

# Top 91: the extractor with the sequencer and combiner that feed it its
# code length, periods and block maxima
mutant_top_ext_91    := csr_extractor_scope
mutant_rtl_ext_91    := rtl/csr_sequencer.v rtl/csr_combiner.v rtl/csr_max4.v rtl/csr_max_tree.v \
                        rtl/csr_ext_maxima.v rtl/csr_ext_lane.v rtl/csr_path_list.v rtl/csr_extractor.v \
                        tests/mutants/csr_extractor_scope.v
mutant_file_ext_91   := rtl/csr_extractor.v
mutant_copy_ext_91   := tests/mutants/top_91_csr_extractor.v
mutant_lines_ext_91  := 5
mutant_set_ext_91    :=

# Bad input: the same mutant in the extractor alone, with its code length
# and block maxima free
mutant_top_ext_91_bare    := csr_extractor
mutant_rtl_ext_91_bare    := rtl/csr_max4.v rtl/csr_max_tree.v rtl/csr_ext_maxima.v rtl/csr_ext_lane.v \
                             rtl/csr_path_list.v rtl/csr_extractor.v
mutant_file_ext_91_bare   := $(mutant_file_ext_91)
mutant_copy_ext_91_bare   := $(mutant_copy_ext_91)
mutant_lines_ext_91_bare  := $(mutant_lines_ext_91)
mutant_set_ext_91_bare    :=

# Top 104 on the extractor alone and top 100 on the Doppler control alone,
# with every input free
mutant_top_ext_104   := csr_extractor
mutant_rtl_ext_104   := $(mutant_rtl_ext_91_bare)
mutant_file_ext_104  := rtl/csr_extractor.v
mutant_copy_ext_104  := tests/mutants/top_104_csr_extractor.v
mutant_lines_ext_104 := 2
mutant_set_ext_104   :=

mutant_top_dop_100   := csr_doppler_ctrl
mutant_rtl_dop_100   := rtl/csr_doppler_ctrl.v
mutant_file_dop_100  := rtl/csr_doppler_ctrl.v
mutant_copy_dop_100  := tests/mutants/top_100_csr_doppler_ctrl.v
mutant_lines_dop_100 := 10
mutant_set_dop_100   :=

mutant_level  = $(if $(filter top_%,$(1)),top,corr)
mutant_empty :=
mutant_space := $(mutant_empty) $(mutant_empty)
mutant_comma := ,
mutant_quoted = $(subst $(mutant_space),$(mutant_comma)$(mutant_space),$(foreach lib,$(abspath $(1)),'$(lib)'))

# ----------------------------------------------------------------------------
# Steps of one job
# ----------------------------------------------------------------------------
# 1 job name. The reference is the scope as the RTL has it, and the
# candidate the same scope synthesized with the mutant copy in place.
define mutant_inputs
	@rm -rf $(MUTANT_DIR)/$(1)
	@mkdir -p $(MUTANT_DIR)/$(1)/in/stages
	@changed=$$(tail -n +2 $(mutant_copy_$(1)) | diff $(mutant_file_$(1)) - | grep -c '^[<>]'); \
	[ "$$changed" = "$(mutant_lines_$(1))" ] \
	    || { echo "$(1): $(mutant_copy_$(1)) differs from $(mutant_file_$(1)) in $$changed lines, not $(mutant_lines_$(1))"; exit 1; }
	$(SYNTH) ref --top $(mutant_top_$(1)) -I rtl --language 1364-2005 $(mutant_params_$(1)) \
	    $(foreach lib,$(mutant_libs_$(call mutant_level,$(1))),--lib $(lib)) -o $(MUTANT_DIR)/$(1)/in/ref.v \
	    --findings $(MUTANT_DIR)/$(1)/in/ref.findings $(mutant_rtl_$(1)) \
	    > $(MUTANT_DIR)/$(1)/ref.log 2>&1 || { cat $(MUTANT_DIR)/$(1)/ref.log; exit 1; }
	$(SYNTH) --top $(mutant_top_$(1)) -I rtl --language 1364-2005 $(mutant_params_$(1)) \
	    $(foreach lib,$(mutant_libs_$(call mutant_level,$(1))),--lib $(lib)) --same-polarity --registers keep \
	    --threads $(MUTANT_THREADS) \
	    --stages $(MUTANT_DIR)/$(1)/in/stages -o $(MUTANT_DIR)/$(1)/in/net.v \
	    $(patsubst $(mutant_file_$(1)),$(mutant_copy_$(1)),$(mutant_rtl_$(1))) \
	    > $(MUTANT_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(MUTANT_DIR)/$(1)/synth.log; exit 1; }
	sed -e "s|@TOP@|$(mutant_top_$(1))|" -e "s|@LIBS@|$(call mutant_quoted,$(mutant_libs_$(call mutant_level,$(1))))|" \
	    -e "s|@CLOCKS@|$(mutant_clocks_$(call mutant_level,$(1)))|" -e "s|@RESETS@|$(mutant_resets_$(call mutant_level,$(1)))|" \
	    -e "s|@SETTINGS@|$(mutant_set_$(1))|" \
	    -e "s|@THREADS@|$(MUTANT_THREADS)|" -e "s|@BUDGET@|$(mutant_budget_$(call mutant_level,$(1)))|" \
	    $(MUTANT_TEMPLATE) > $(MUTANT_DIR)/$(1)/job.yaml
endef

# The checker refuses a path through a symbolic link, and build/ may be one,
# so it runs in the real folder.
define mutant_run
	@cd "$$(realpath $(MUTANT_DIR)/$(1))" || exit 5; \
	start=$$(date +%s); \
	$(EQUIV_RUN) job.yaml > run.log 2>&1; \
	status=$$?; \
	echo "mutant $(1): exit $$status in $$(( $$(date +%s) - start )) s"; \
	grep -h -E "Found difference for|suspect|Verdict" run.log | sed 's/^.*\[eqcheck\] //'
endef

# ----------------------------------------------------------------------------
# Proofs and their test
# ----------------------------------------------------------------------------
# A proof passes on exit 0 alone. A bad input passes the test on exit 1
# alone, since exit 2 is no answer.
mutant-proof-%: FORCE
	$(call mutant_inputs,$*)
	$(call mutant_run,$*); [ $$status -eq 0 ]

mutant-bad-%: FORCE
	$(call mutant_inputs,$*)
	$(call mutant_run,$*); \
	if [ $$status -ne 1 ]; then echo "test-mutant-proofs: $* gave exit $$status, 1 expected"; exit 1; fi

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

# None of the top's survivors is proved at that scope, so this target fails
# today and stays out of ci-mutants.
mutant-top: $(addprefix mutant-proof-,$(MUTANT_TOP))

test-mutant-proofs: $(addprefix mutant-bad-,$(MUTANT_BAD))

# The top's survivors on a unit and the logic that feeds it. None is proved
# yet, so these targets stay out of ci-mutants as well.
mutant-units: $(addprefix mutant-proof-,$(MUTANT_UNITS))

test-mutant-units: $(addprefix mutant-bad-,$(MUTANT_UNITS_BAD))

# ----------------------------------------------------------------------------
# Read plans of the extractor
# ----------------------------------------------------------------------------
# Every plan at every code length and peak bin, from the extractor's own
# expressions. It passes when the simulator exits 0 and prints PLAN PASS.
MUTANT_PLAN_RTL := rtl/csr_max4.v rtl/csr_max_tree.v rtl/csr_ext_maxima.v rtl/csr_ext_lane.v rtl/csr_path_list.v

# 1 extractor file, 2 log
define mutant_plan_run
$(SIM_RUN) -nospecify --top csr_plan_tb -I rtl $(MUTANT_PLAN_RTL) $(1) tests/mutants/csr_plan_tb.sv > $(2) 2>&1 \
    && grep -q '^PLAN PASS$$' $(2)
endef

mutant-plan:
	@mkdir -p $(MUTANT_DIR)/plan
	@if $(call mutant_plan_run,rtl/csr_extractor.v,$(MUTANT_DIR)/plan/plan.log); then echo "PASS  mutant-plan"; \
	else echo "FAIL  mutant-plan ($(MUTANT_DIR)/plan/plan.log)"; exit 1; fi
	@grep '^PLANS' $(MUTANT_DIR)/plan/plan.log

# The bad input sweeps no address of the first block, so the third block
# comes first in every plan that has one.
test-mutant-plan:
	@mkdir -p $(MUTANT_DIR)/plan/bad
	sed 's/= plan_exists\[a\] & ~in_span;/= plan_exists[a] \& ~in_span \& (a >= 4);/' rtl/csr_extractor.v \
	    > $(MUTANT_DIR)/plan/bad/csr_extractor.v
	! cmp -s rtl/csr_extractor.v $(MUTANT_DIR)/plan/bad/csr_extractor.v
	@if $(call mutant_plan_run,$(MUTANT_DIR)/plan/bad/csr_extractor.v,$(MUTANT_DIR)/plan/bad/plan.log); then \
	    echo "test-mutant-plan: the plan check passed the bad input"; exit 1; fi
	@grep '^PLANS' $(MUTANT_DIR)/plan/bad/plan.log

ci-mutants:
	$(MAKE) -k --output-sync=target mutant-proofs test-mutant-proofs mutant-plan test-mutant-plan

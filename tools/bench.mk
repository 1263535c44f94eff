# ============================================================================
# bench.mk : random-start testbench runs and the path list bench
# ============================================================================

.PHONY: ci-bench bench-random bench-pending test-bench-random test-bench-pathstall test-bench-pending \
        test-bench-bank-read test-bench-cut-beat test-bench-allowance path-list-files test-path-list test-path-list-bad

BENCH_OUT     := $(BUILD)/bench
BENCH_THREADS ?= 1

# RTL folder of the runs. Its files take the names that designs/csr_top.json
# gives under rtl/, so that a patched copy of the RTL can be run as it is.
BENCH_RTL     ?= rtl

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Every flop and SRAM word of csr_top starts from a random value, drawn from
# the number that ends the run's name. The Doppler order checker and the
# snapshot bank read checker are bound into the RTL in each run.
BENCH_RANDOM := resets_both_11 resets_both_12 resets_ring_13 workload_14 wrap_16 len200_17 pathstall_18 \
                dropstall_19 drop63_20 pathwait_21 pathdrop_22 pathreplace_23 pathpromote_24 longstall_25 \
                allowstall_26 overstall_27 dopstall_28 ringstop_41 respwrite_42 trackgap_43 \
                doplost_51 dopzero_52 windowend63_53 windowend64_54 windowend65_55 windowend71_56 dopstatus_57

bench_args_resets_both_11 := +test=resets +case=len63 +ring_ns=40 +seed=11
bench_args_resets_both_12 := +test=resets +case=len63 +ring_ns=40 +seed=12
bench_args_resets_ring_13 := +test=resets +case=len63 +ring_ns=40 +seed=13 +first_reset=ring
bench_args_workload_14    := +case=workload +figures +ring_ns=40
bench_args_wrap_16        := +case=wrap +ring_ns=7
bench_args_len200_17      := +case=len200 +ring_ns=7
bench_args_pathstall_18   := +case=pathstall +ring_ns=7
bench_args_dropstall_19   := +case=dropstall +ring_ns=7
bench_args_drop63_20      := +case=drop63 +ring_ns=7
bench_args_pathwait_21    := +case=pathstall +ring_ns=7 +second_stall_beats=1 +second_stall_cycles=60
bench_args_pathdrop_22    := +case=pathdrop +ring_ns=7
bench_args_pathreplace_23 := +case=pathreplace +ring_ns=7
bench_args_pathpromote_24 := +case=pathpromote +ring_ns=7
bench_args_longstall_25   := +case=longstall +ring_ns=7
bench_args_allowstall_26  := +case=dropstall +ring_ns=7 +stall_cycles=59
bench_args_overstall_27   := +case=dropstall +ring_ns=7 +stall_cycles=60 +snapshot_cut=16 +snapshot_cut_beats=31
bench_args_dopstall_28    := +case=dopstall +ring_ns=7
bench_args_ringstop_41    := +test=ringstop +case=len63 +ring_ns=40 +seed=41
bench_args_respwrite_42   := +case=respwrite +ring_ns=7
bench_args_trackgap_43    := +case=trackgap +ring_ns=7
bench_args_doplost_51     := +case=doplost +ring_ns=7
bench_args_dopzero_52     := +case=doplost +ring_ns=7 +stall_period=29 +stall_chip=50 +stall_cycles=157
bench_args_windowend63_53 := +case=windowend63 +ring_ns=7
bench_args_windowend64_54 := +case=windowend64 +ring_ns=7
bench_args_windowend65_55 := +case=windowend65 +ring_ns=7
bench_args_windowend71_56 := +case=windowend71 +ring_ns=7
bench_args_dopstatus_57   := +case=dopstatus +ring_ns=7
bench_args_allowstall_bad_26 := +case=dropstall +ring_ns=7 +stall_cycles=60
bench_args_overstall_bad_27  := +case=dropstall +ring_ns=7 +stall_cycles=59 +snapshot_cut=16 +snapshot_cut_beats=31
bench_args_order_bad_15   := +case=len63 +ring_ns=7
bench_args_bank_bad_21    := +case=len63 +ring_ns=7
bench_args_cut_bad_26     := +test=stalls +case=workload +ring_ns=7 +seed=3

bench_seed = $(lastword $(subst _, ,$(1)))

# File list with the RTL names moved to BENCH_RTL and the sed expression
# $(1) applied to them. A file of the list that does not exist fails.
define bench_files
{ echo +incdir+$(BENCH_RTL); echo $(CELL_MODELS)/sg13g2_udp.v; echo $(CELL_MODELS)/sg13g2_stdcell.v; \
  echo $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
  for kind in 256x16 256x32 256x48; do echo $(SRAM_MODELS)/RM_IHPSG13_1P_$${kind}_c2_bm_bist.v; done; \
  for file in $(call design_files,csr_top); do echo $$file; done | sed 's#^rtl/#$(BENCH_RTL)/#' | sed $(1); \
  echo tb/csr_tb.sv; echo tb/csr_dop_order.sv; echo tb/csr_bank_read.sv; } > $(2); \
[ -f $(BENCH_RTL)/csr_params.vh ] || { echo "FAIL  bench: no $(BENCH_RTL)/csr_params.vh"; exit 1; }; \
for file in $$(grep -v '^+' $(2)); do [ -f $$file ] || { echo "FAIL  bench: no $$file in $(2)"; exit 1; }; done
endef

# Run $(1) on file list $(2) into log $(3). It passes when the simulator
# exits 0, the bench ends with BENCH PASS, the order checker saw at least
# one bank 0 unload and no violation, and the bank read checker saw at
# least one read and no violation.
define bench_run
[ -n "$(bench_args_$(1))" ] || { echo "FAIL  bench $(1): no such run"; exit 1; }; \
$(SIM_RUN) -nospecify --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --top csr_tb -f $(2) \
    --seed $(call bench_seed,$(1)) --two-state=random:$(call bench_seed,$(1)) --two-state-module csr_top \
    $(bench_args_$(1)) > $(3) 2>&1; code=$$?; \
verdict=pass; \
[ $$code -eq 0 ] || verdict="exit $$code"; \
grep -q '^BENCH FAIL' $(3) && verdict="BENCH FAIL"; \
grep -q '^BENCH PASS$$' $(3) || [ "$$verdict" != pass ] || verdict="no BENCH PASS"; \
grep -Eq '^DOPPLER ORDER [1-9][0-9]* bank 0 unloads checked, 0 violations$$' $(3) \
    || [ "$$verdict" != pass ] || verdict="order checker: $$(grep '^DOPPLER ORDER' $(3) || echo no result)"; \
grep -Eq '^BANK READS [1-9][0-9]* reads checked, 0 violations$$' $(3) \
    || [ "$$verdict" != pass ] || verdict="bank read checker: $$(grep '^BANK READS' $(3) || echo no result)"
endef

$(BENCH_OUT)/files.f: FORCE
	@mkdir -p $(BENCH_OUT)
	@$(call bench_files,'',$@)

# ----------------------------------------------------------------------------
# Listed misses
# ----------------------------------------------------------------------------
# A run that the pending list names as bench_random:RUN is still run. Its
# failure is printed as a miss and passes the step, and its pass fails the
# step, so that the row is removed as soon as the design meets the case.
BENCH_PENDING ?= signoff/pending
BENCH_LISTED   = $(shell awk '$$1 ~ /^bench_random:/ { sub(/^bench_random:/, "", $$1); print $$1 }' $(BENCH_PENDING))

bench-random: bench-pending $(addprefix bench-random-,$(BENCH_RANDOM))

bench-pending:
	@[ -f $(BENCH_PENDING) ] || { echo "FAIL  bench: no pending list $(BENCH_PENDING)"; exit 1; }
	@for run in $(BENCH_LISTED); do \
	    case " $(BENCH_RANDOM) " in *" $$run "*) ;; \
	    *) echo "FAIL  bench $$run: listed in $(BENCH_PENDING) but not a run"; exit 1;; esac; \
	done

bench-random-%: $(BENCH_OUT)/files.f
	@$(call bench_run,$*,$<,$(BENCH_OUT)/$*.log); \
	listed="$(filter $*,$(BENCH_LISTED))"; \
	if [ "$$verdict" = pass ] && [ -n "$$listed" ]; then \
	    echo "FAIL  bench $*: listed miss passed: remove its row from $(BENCH_PENDING)"; exit 1; \
	elif [ "$$verdict" = pass ]; then echo "PASS  bench $*"; \
	elif [ -n "$$listed" ]; then \
	    echo "MISS  bench $*: $$verdict ($(BENCH_OUT)/$*.log) (listed in $(BENCH_PENDING))"; \
	    grep -m 5 '^ERROR' $(BENCH_OUT)/$*.log; \
	else echo "FAIL  bench $*: $$verdict ($(BENCH_OUT)/$*.log)"; grep -m 5 '^ERROR' $(BENCH_OUT)/$*.log; exit 1; fi

# The bad input starts the unload of bank 0 without waiting for the last
# accumulation write, in a copy of the Doppler control.
test-bench-random:
	@mkdir -p $(BENCH_OUT)/bad
	sed "s/(unload_bank != 3'd0 || accum_idle)/1'b1/" $(BENCH_RTL)/csr_doppler_ctrl.v > $(BENCH_OUT)/bad/csr_doppler_ctrl.v
	! cmp -s $(BENCH_RTL)/csr_doppler_ctrl.v $(BENCH_OUT)/bad/csr_doppler_ctrl.v
	@$(call bench_files,'s#^$(BENCH_RTL)/csr_doppler_ctrl.v$$#$(BENCH_OUT)/bad/csr_doppler_ctrl.v#',$(BENCH_OUT)/bad/files.f)
	grep -q '^$(BENCH_OUT)/bad/csr_doppler_ctrl.v$$' $(BENCH_OUT)/bad/files.f
	@$(call bench_run,order_bad_15,$(BENCH_OUT)/bad/files.f,$(BENCH_OUT)/bad/order_bad_15.log); \
	if [ "$$verdict" = pass ]; then echo "test-bench-random: the runs passed an early unload of bank 0"; exit 1; fi; \
	echo "bad input failed as it must: $$verdict"; \
	grep -m 1 'Doppler bank 0 unload starts' $(BENCH_OUT)/bad/order_bad_15.log

# The second bad input lets the extractor start without waiting for the
# path list of the snapshot before, in a copy of the extractor. The pattern
# takes the wait of release 1.2 (path_valid) or of the RTL (list_busy).
# Each run of BENCH_WAIT_RUNS must fail on it. The path list cuts only by
# overwriting, so pathstall_18 passes such an extractor, because the list
# stays ahead of the early extraction's writes. The second stall of
# pathwait_21 and the promotion of pathpromote_24 catch it.
BENCH_WAIT_RUNS ?= pathwait_21 pathpromote_24

test-bench-pathstall:
	@mkdir -p $(BENCH_OUT)/bad_path
	sed "s/((rdr_ok \& ~\(path_valid\|list_busy\)) | latest_start)/(rdr_ok | latest_start)/" $(BENCH_RTL)/csr_extractor.v > $(BENCH_OUT)/bad_path/csr_extractor.v
	! cmp -s $(BENCH_RTL)/csr_extractor.v $(BENCH_OUT)/bad_path/csr_extractor.v
	@$(call bench_files,'s#^$(BENCH_RTL)/csr_extractor.v$$#$(BENCH_OUT)/bad_path/csr_extractor.v#',$(BENCH_OUT)/bad_path/files.f)
	grep -q '^$(BENCH_OUT)/bad_path/csr_extractor.v$$' $(BENCH_OUT)/bad_path/files.f
	@[ -n "$(strip $(BENCH_WAIT_RUNS))" ] || { echo "test-bench-pathstall: no run in BENCH_WAIT_RUNS"; exit 1; }
	@$(foreach run,$(BENCH_WAIT_RUNS),$(call bench_run,$(run),$(BENCH_OUT)/bad_path/files.f,$(BENCH_OUT)/bad_path/$(run).log); \
	if [ "$$verdict" = pass ]; then echo "test-bench-pathstall: $(run) passed an extractor that cuts the path list"; exit 1; fi; \
	echo "bad input failed $(run) as it must: $$verdict"; grep -m 1 '^ERROR' $(BENCH_OUT)/bad_path/$(run).log;)

# The third bad input is mutant 102 of the top's draw, whose bank 3 of
# half 0 also reads on every extractor read of half 1. Only the bank read
# checker can see it. The mutant replaces the snapshot buffer of BENCH_RTL.
test-bench-bank-read:
	@mkdir -p $(BENCH_OUT)/bad_bank
	@$(call bench_files,'s#^$(BENCH_RTL)/csr_snap_buf.v$$#tests/mutants/top_102_csr_snap_buf.v#',$(BENCH_OUT)/bad_bank/files.f)
	grep -q '^tests/mutants/top_102_csr_snap_buf.v$$' $(BENCH_OUT)/bad_bank/files.f
	@$(call bench_run,bank_bad_21,$(BENCH_OUT)/bad_bank/files.f,$(BENCH_OUT)/bad_bank/bank_bad_21.log); \
	if [ "$$verdict" = pass ]; then echo "test-bench-bank-read: the runs passed a bank read with no grant"; exit 1; fi; \
	grep -Eq '^BANK READS [0-9]+ reads checked, [1-9][0-9]* violations$$' $(BENCH_OUT)/bad_bank/bank_bad_21.log \
	    || { echo "test-bench-bank-read: failed, but not on the bank read checker ($$verdict)"; exit 1; }; \
	echo "bad input failed as it must: $$verdict"; \
	grep '^BANK READS' $(BENCH_OUT)/bad_bank/bank_bad_21.log

# The fourth bad input sends the upper half of the queue's head word in
# bits [63:32] of a cut snapshot beat, in a copy of the snapshot reader.
# The stall run passes and cuts snapshot records, so the run
# must fail, and fail on the check of those bits alone.
test-bench-cut-beat:
	@mkdir -p $(BENCH_OUT)/bad_cut
	sed "s/{1'b1, 32'd0, cut_status}/{1'b1, entry0[63:32], cut_status}/" $(BENCH_RTL)/csr_snap_reader.v > $(BENCH_OUT)/bad_cut/csr_snap_reader.v
	! cmp -s $(BENCH_RTL)/csr_snap_reader.v $(BENCH_OUT)/bad_cut/csr_snap_reader.v
	@$(call bench_files,'s#^$(BENCH_RTL)/csr_snap_reader.v$$#$(BENCH_OUT)/bad_cut/csr_snap_reader.v#',$(BENCH_OUT)/bad_cut/files.f)
	grep -q '^$(BENCH_OUT)/bad_cut/csr_snap_reader.v$$' $(BENCH_OUT)/bad_cut/files.f
	@$(call bench_run,cut_bad_26,$(BENCH_OUT)/bad_cut/files.f,$(BENCH_OUT)/bad_cut/cut_bad_26.log); \
	log=$(BENCH_OUT)/bad_cut/cut_bad_26.log; \
	if [ "$$verdict" = pass ]; then echo "test-bench-cut-beat: the runs passed a cut snapshot beat with bits [63:32] set"; exit 1; fi; \
	grep -Eq '^ERROR at [0-9.]+ ns: cut snapshot record [0-9]+: beat [0-9a-f]{16}, expected 0 in bits \[63:32\]$$' $$log \
	    || { echo "test-bench-cut-beat: failed, but not on the cut beat's bits [63:32] ($$verdict, $$log)"; exit 1; }; \
	other=$$(grep '^ERROR' $$log | grep -Ev '^ERROR at [0-9.]+ ns: cut snapshot record [0-9]+: beat [0-9a-f]{16}, expected 0 in bits \[63:32\]$$'); \
	[ -z "$$other" ] || { echo "test-bench-cut-beat: errors beside the check of bits [63:32] ($$log)"; echo "$$other" | head -5; exit 1; }; \
	echo "bad input failed as it must: $$verdict, $$(grep -E '^[0-9]+ errors$$' $$log)"; \
	grep -m 1 '^ERROR' $$log

# Each of the two stall runs after the fall from 671 to 63 chips is played
# with the other's stall. The run of the allowance must then fail at the cut
# last beat of snapshot record 16, and the run one cycle beyond must fail
# because that record ends whole.
test-bench-allowance: $(BENCH_OUT)/files.f
	@mkdir -p $(BENCH_OUT)/bad_allowance
	@$(call bench_run,allowstall_bad_26,$<,$(BENCH_OUT)/bad_allowance/allowstall_bad_26.log); \
	log=$(BENCH_OUT)/bad_allowance/allowstall_bad_26.log; \
	if [ "$$verdict" = pass ]; then echo "test-bench-allowance: a 60-cycle stall passed the run of the allowance"; exit 1; fi; \
	grep -Eq '^ERROR at [0-9.]+ ns: snapshot beat [0-9]+ \(record 16, beat 31\)' $$log \
	    || { echo "test-bench-allowance: failed, but not at the last beat of snapshot record 16 ($$verdict, $$log)"; exit 1; }; \
	echo "bad input failed as it must: $$verdict, $$(grep -E '^[0-9]+ errors$$' $$log)"; grep -m 1 '^ERROR' $$log
	@$(call bench_run,overstall_bad_27,$<,$(BENCH_OUT)/bad_allowance/overstall_bad_27.log); \
	log=$(BENCH_OUT)/bad_allowance/overstall_bad_27.log; \
	if [ "$$verdict" = pass ]; then echo "test-bench-allowance: a 59-cycle stall passed the run one cycle beyond"; exit 1; fi; \
	grep -q '^ERROR at [0-9.]* ns: snapshot record 16 was not cut after 31 beats$$' $$log \
	    || { echo "test-bench-allowance: failed, but not on the missing cut ($$verdict, $$log)"; exit 1; }; \
	echo "bad input failed as it must: $$verdict, $$(grep -E '^[0-9]+ errors$$' $$log)"; grep -m 1 '^ERROR' $$log

# The pending list must not pass a run that passes, nor name one that does
# not exist. Both bad inputs are scratch lists, and the passing run is the
# shortest one.
BENCH_BAD_PENDING := $(BENCH_OUT)/bad_pending

test-bench-pending:
	@mkdir -p $(BENCH_BAD_PENDING)
	printf 'bench_random:len200_17  passes on the RTL\n' > $(BENCH_BAD_PENDING)/passing
	printf 'bench_random:len200_99  no such run\n' > $(BENCH_BAD_PENDING)/unknown
	@if $(MAKE) --no-print-directory bench-random-len200_17 BENCH_OUT=$(BENCH_BAD_PENDING) \
	        BENCH_PENDING=$(BENCH_BAD_PENDING)/passing > $(BENCH_BAD_PENDING)/passing.log 2>&1; then \
	    echo "test-bench-pending: a listed run that passes was accepted"; exit 1; fi; \
	grep -q '^FAIL  bench len200_17: listed miss passed' $(BENCH_BAD_PENDING)/passing.log \
	    || { echo "test-bench-pending: no listed-miss verdict ($(BENCH_BAD_PENDING)/passing.log)"; exit 1; }; \
	echo "bad input failed as it must: $$(grep -m 1 '^FAIL' $(BENCH_BAD_PENDING)/passing.log)"
	@if $(MAKE) --no-print-directory bench-pending BENCH_PENDING=$(BENCH_BAD_PENDING)/unknown \
	        > $(BENCH_BAD_PENDING)/unknown.log 2>&1; then \
	    echo "test-bench-pending: a listed name that is not a run was accepted"; exit 1; fi; \
	grep -q '^FAIL  bench len200_99: listed' $(BENCH_BAD_PENDING)/unknown.log \
	    || { echo "test-bench-pending: no verdict on the unknown name ($(BENCH_BAD_PENDING)/unknown.log)"; exit 1; }; \
	echo "bad input failed as it must: $$(grep -m 1 '^FAIL' $(BENCH_BAD_PENDING)/unknown.log)"

# ----------------------------------------------------------------------------
# Path list bench
# ----------------------------------------------------------------------------
# The unit bench checks csr_path_list against its own model of the path
# record rule. On the list of release 1.1 the bench fails.
PATH_LIST_OUT ?= $(BUILD)/path_list
PATH_LIST_RTL ?= $(BENCH_RTL)
PATH_LIST_DIR ?= tests/path_list

# Run the bench on the list file $(1) into log $(2). It passes when the
# simulator exits 0 and the log holds the bench's PASS line.
define path_list_run
$(SIM_RUN) -nospecify --threads 1 --build-threads 1 --top csr_path_list_tb -I $(PATH_LIST_RTL) $(1) \
    $(PATH_LIST_DIR)/csr_path_list_tb.sv > $(2) 2>&1 && grep -q '^PATH LIST PASS$$' $(2)
endef

path-list-files:
	@for file in $(PATH_LIST_RTL)/csr_path_list.v $(PATH_LIST_RTL)/csr_params.vh $(PATH_LIST_DIR)/csr_path_list_tb.sv; do \
	    [ -f $$file ] || { echo "FAIL  path list bench: no $$file"; exit 1; }; done

test-path-list: path-list-files
	@mkdir -p $(PATH_LIST_OUT)
	@if $(call path_list_run,$(PATH_LIST_RTL)/csr_path_list.v,$(PATH_LIST_OUT)/rtl.log); then echo "PASS  path list bench"; \
	else echo "FAIL  path list bench ($(PATH_LIST_OUT)/rtl.log)"; grep -m 5 '^ERROR' $(PATH_LIST_OUT)/rtl.log; exit 1; fi
	@grep -E '^(RECORDS|WRITES|REPLACED)' $(PATH_LIST_OUT)/rtl.log

# Bad inputs: the list of release 1.1, the list of run 16, which replaces a
# waiting record without a beat, and copies of the RTL whose write of the
# next entry to send does not cut, whose count of replaced records wraps
# after three, and which starts a new record beside a waiting one (the
# survivor of sign-off's mutant check of the first ECO of release 1.2).
PATH_LIST_BAD := $(PATH_LIST_DIR)/csr_path_list_previous.v $(PATH_LIST_DIR)/csr_path_list_run16.v \
                 $(PATH_LIST_OUT)/bad/next_entry.v $(PATH_LIST_OUT)/bad/count_wraps.v \
                 $(PATH_LIST_OUT)/bad/start_new.v

test-path-list-bad: path-list-files
	@mkdir -p $(PATH_LIST_OUT)/bad
	sed 's/(write_index >= unsent)/(write_index > unsent)/' $(PATH_LIST_RTL)/csr_path_list.v > $(PATH_LIST_OUT)/bad/next_entry.v
	! cmp -s $(PATH_LIST_RTL)/csr_path_list.v $(PATH_LIST_OUT)/bad/next_entry.v
	sed 's/ && replaced != 2.d3)/)/' $(PATH_LIST_RTL)/csr_path_list.v > $(PATH_LIST_OUT)/bad/count_wraps.v
	! cmp -s $(PATH_LIST_RTL)/csr_path_list.v $(PATH_LIST_OUT)/bad/count_wraps.v
	sed 's/= record_start & ~busy & ~queued;/= record_start \& ~busy;/' $(PATH_LIST_RTL)/csr_path_list.v > $(PATH_LIST_OUT)/bad/start_new.v
	! cmp -s $(PATH_LIST_RTL)/csr_path_list.v $(PATH_LIST_OUT)/bad/start_new.v
	@for list in $(PATH_LIST_BAD); do \
	    [ -f $$list ] || { echo "test-path-list-bad: no $$list"; exit 1; }; \
	    log=$(PATH_LIST_OUT)/bad/$$(basename $$list .v).log; \
	    if $(call path_list_run,$$list,$$log); then echo "test-path-list-bad: the bench passed $$list"; exit 1; fi; \
	    grep -q '^PATH LIST FAIL$$' $$log || { echo "test-path-list-bad: the bench did not run on $$list ($$log)"; exit 1; }; \
	    echo "bad input failed as it must: $$list: $$(grep -E '^[0-9]+ errors$$' $$log), $$(grep -m 1 '^ERROR' $$log)"; \
	done

ci-bench:
	$(MAKE) -k -j 2 --output-sync=target bench-random test-bench-random test-bench-pathstall test-bench-bank-read \
	    test-bench-cut-beat test-bench-allowance test-bench-pending test-path-list test-path-list-bad

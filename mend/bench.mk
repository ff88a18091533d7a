# Testbench runs of the drain and SLACK mends on RTL without them

MEND_TESTS := join_cut join_stop slack_cut drain registers
MEND_SELFTEST := $(C15)/mend_selftest
MEND_UNMENDED := $(MEND_SELFTEST)/unmended
MEND_UNMENDED_PATCHES := $(filter-out mend/rtl.patch,$(C15_PATCHES))
MEND_BENCH_DIR := $(MEND_SELFTEST)/bench
MEND_BENCH_FILES = $(BENCH_MODELS) $(patsubst build/compact/src/%,$(MEND_UNMENDED)/%,$(C15_RTL_FILES)) \
	$(MEND_UNMENDED)/tb/leq_tb.sv $(MEND_UNMENDED)/tb/leq_macro_reads.sv
MEND_LOAD_SLACK := $(MEND_SELFTEST)/load_slack

# Message of each run's own check, which its failure must show
MEND_FAIL_join_cut := MISMATCH cycle [0-9]+: req_ready low in cycle [0-9]+, [0-9]+ cycles after the drain point at edge [0-9]+ \(drain point after the lane 0 reset ended\)
MEND_FAIL_join_stop := MISMATCH cycle [0-9]+: req_ready low in cycle [0-9]+, [0-9]+ cycles after the drain point at edge [0-9]+ \(drain point that disabled lane 3 with its clock stopped\)
MEND_FAIL_slack_cut := MISMATCH cycle [0-9]+: SLACK\[4\] reads 000000ff after a read cut off [0-9]+ ps after its address edge, expected 00000003
MEND_FAIL_drain := $(MEND_FAIL_join_cut)
MEND_FAIL_registers := $(MEND_FAIL_slack_cut)
MEND_FAIL_load_slack := MISMATCH cycle [0-9]+: SLACK\[4\] reads 00000003 after a read cut off [0-9]+ ps after its address edge, slack of 1 due -?[0-9]+ cycles from the load edge, expected 00000001

.PHONY: mend-selftest

# The compact part's sources with every patch but the RTL mends
$(MEND_UNMENDED)/applied: $(STAMPS)/c15_sources.sha
	rm -rf $(MEND_UNMENDED) && mkdir -p $(MEND_UNMENDED)
	cp -r rtl tb model tests $(MEND_UNMENDED)/
	for patch in $(MEND_UNMENDED_PATCHES); do \
		echo "unmended: applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -d $(MEND_UNMENDED) < $$patch || exit 1; \
	done
	touch $@

# One run that must fail on its own check: what it runs on, file list, test, name of the run and
# of its message
mend_fail = echo "mend selftest: $(3) $(1)"; \
	if $(call bench_one,$(4),$(2),,+test=$(3) +macro_reads); then \
		echo "mend selftest: FAIL, $(4) passed"; failed=1; \
	elif ! grep -q "^BENCH FAIL $(3)" $(MEND_BENCH_DIR)/$(4).log || \
		! grep -qE '$(MEND_FAIL_$(4))' $(MEND_BENCH_DIR)/$(4).log; then \
		echo "mend selftest: FAIL, $(4) did not fail on its own check"; failed=1; \
	else \
		grep -m 1 -E '$(MEND_FAIL_$(4))' $(MEND_BENCH_DIR)/$(4).log; \
		echo "mend selftest: $(4) failed on its own check, as expected"; \
	fi;

# Each new run, and the drain and registers runs that end with them, on the RTL without the mends,
# then slack_cut on the mended RTL with a minimum that takes no slack in the cycle that clears it,
# where the slack of the load cycle must be missed
mend-selftest: BENCH_DIR := $(MEND_BENCH_DIR)
mend-selftest: compact-sources $(MEND_UNMENDED)/applied
	@mkdir -p $(MEND_BENCH_DIR) $(MEND_LOAD_SLACK)
	@printf "%s\n" $(MEND_BENCH_FILES) > $(MEND_BENCH_DIR)/bench.f
	@cmp -s $(C15_SRC)/tb/leq_tb.sv $(MEND_UNMENDED)/tb/leq_tb.sv || \
		{ echo "mend selftest: FAIL, the testbench differs from the compact part's"; exit 1; }
	@if diff -q -r $(C15_SRC)/rtl $(MEND_UNMENDED)/rtl > /dev/null; then \
		echo "mend selftest: FAIL, the RTL carries the mends"; exit 1; fi
	sed 's/end else if (slack_valid\[s\] && (/end else if (slack_valid[s] \&\& !slack_clear[s] \&\& (/' \
		$(C15_SRC)/rtl/leq_csr.sv > $(MEND_LOAD_SLACK)/leq_csr.sv
	grep -q 'slack_valid\[s\] && !slack_clear\[s\] &&' $(MEND_LOAD_SLACK)/leq_csr.sv
	@printf "%s\n" $(BENCH_MODELS) $(patsubst build/compact/src/rtl/leq_csr.sv,$(MEND_LOAD_SLACK)/leq_csr.sv,$(C15_RTL_FILES)) \
		$(C15_SRC)/tb/leq_tb.sv $(C15_SRC)/tb/leq_macro_reads.sv > $(MEND_LOAD_SLACK)/bench.f
	@grep -qx "$(MEND_LOAD_SLACK)/leq_csr.sv" $(MEND_LOAD_SLACK)/bench.f
	@failed=0; \
	$(foreach test,$(MEND_TESTS),$(call mend_fail,on the RTL without the mends,$(MEND_BENCH_DIR)/bench.f,$(test),$(test))) \
	$(call mend_fail,with the slack of the load cycle dropped,$(MEND_LOAD_SLACK)/bench.f,slack_cut,load_slack) \
	exit $$failed

# Formal proofs
# The top-level Makefile includes this file after setting BUILD and RTL_FILES.

FORMAL_DIR := $(BUILD)/formal
FORMAL_MUTANT := $(FORMAL_DIR)/mutant
FORMAL_TIMEOUT ?= 600
FORMAL_INPUTS := $(RTL_FILES) $(wildcard formal/*.sby formal/*.sv) tb/models/ICGx1_ASAP7_75t_R.sv \
	$(FORMAL_MUTANT)/leq_elastic_buffer_mutant.sv $(FORMAL_MUTANT)/leq_lane_rx_mutant.sv

FORMAL_PROOFS := source_out.accounting source_out.pending overflow_reset.prove overflow_reset.prove4 \
	overflow_reset.cover

# Bad inputs, each with the assertion that must fail
FORMAL_FAILS := source_out.line_short:source_out_props.line_one_short \
	source_out.lane_out:source_out_props.lane_pending_out \
	overflow_reset.short:overflow_reset_props.overflow_equal

.PHONY: formal formal-selftest

formal: $(addprefix $(FORMAL_DIR)/,$(addsuffix .pass,$(FORMAL_PROOFS)))

# Lane buffer whose write-side reset no longer clears overflow_toggle, for the miter
$(FORMAL_MUTANT)/leq_elastic_buffer_mutant.sv: rtl/leq_elastic_buffer.sv
	mkdir -p $(@D)
	sed -e 's/^module leq_elastic_buffer #(/module leq_elastic_buffer_mutant #(/' \
		-e "s/^      overflow_toggle <= 1'b0;/      overflow_toggle <= overflow_toggle ^ word_dropped;/" $< > $@.new
	test $$(grep -c "overflow_toggle <= overflow_toggle ^ word_dropped;" $@.new) -eq 2
	grep -q "^module leq_elastic_buffer_mutant #(" $@.new
	mv $@.new $@

$(FORMAL_MUTANT)/leq_lane_rx_mutant.sv: rtl/leq_lane_rx.sv
	mkdir -p $(@D)
	sed -e 's/^module leq_lane_rx #(/module leq_lane_rx_mutant #(/' \
		-e 's/^  leq_elastic_buffer #(/  leq_elastic_buffer_mutant #(/' $< > $@.new
	grep -q "^module leq_lane_rx_mutant #(" $@.new
	grep -q "^  leq_elastic_buffer_mutant #(" $@.new
	mv $@.new $@

# Run one task of a proof; the stem is the proof's file name and the task
# The proof files name their sources relative to formal/, so the tool runs there.
$(FORMAL_DIR)/%.pass: $(FORMAL_INPUTS)
	@mkdir -p $(FORMAL_DIR)
	@rm -f $@
	@echo "formal: $* started"
	@start=$$(date +%s); \
	( cd formal && LEQ_MUTANT_DIR=$(FORMAL_MUTANT) timeout $(FORMAL_TIMEOUT) \
		sby -f -d $(FORMAL_DIR)/$* $(word 1,$(subst ., ,$*)).sby $(word 2,$(subst ., ,$*)) ) \
		> $(FORMAL_DIR)/$*.log 2>&1; \
	status=$$?; \
	grep -E "summary: +(failed|reached|unreached|successful)|DONE" $(FORMAL_DIR)/$*.log | sed 's/^SBY [0-9:]* //'; \
	echo "formal: $* exit status $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ]; then touch $@; else exit 1; fi

# Each proof on a bad input, where it must find a counterexample (exit status 2)
formal-selftest: $(FORMAL_INPUTS)
	@mkdir -p $(FORMAL_DIR)
	@for entry in $(FORMAL_FAILS); do \
		run=$${entry%%:*}; check=$${entry#*:}; \
		echo "formal selftest: $$run must fail $$check"; \
		( cd formal && LEQ_MUTANT_DIR=$(FORMAL_MUTANT) timeout $(FORMAL_TIMEOUT) \
			sby -f -d $(FORMAL_DIR)/$$run $${run%%.*}.sby $${run#*.} ) > $(FORMAL_DIR)/$$run.log 2>&1; \
		status=$$?; \
		if [ $$status -ne 2 ]; then echo "formal selftest: FAIL, $$run gave exit status $$status"; exit 1; fi; \
		if ! grep -q "failed assertion $$check " $(FORMAL_DIR)/$$run.log; then \
			echo "formal selftest: FAIL, $$run did not fail $$check"; exit 1; fi; \
		grep -E "summary: +failed" $(FORMAL_DIR)/$$run.log | sed 's/^SBY [0-9:]* //'; \
	done
	@echo "formal selftest: every proof failed on its bad input, as expected"

# Release 1.4 testbench on faults of STATUS and the error counters
# The top-level Makefile includes this file after tb/bench.mk and metal/metal.mk.

METAL_BENCH_DIR ?= $(R14)/bench
METAL_FAULT_DIR := $(METAL_BENCH_DIR)/faults
METAL_FAULT_JOBS ?= 4
METAL_FAULT_RUNS := registers protocol
METAL_CSR := $(R14_SRC)/rtl/leq_csr.sv
METAL_BENCH_FILES = $(BENCH_MODELS) $(R14_RTL_FILES) $(R14_SRC)/tb/leq_tb.sv $(R14_SRC)/tb/leq_macro_reads.sv

# Faults of the ERR term and the STATUS read word, each a sed script on leq_csr.sv
# left_out_N takes counter N out of the OR, and in_service_only takes out the counters of every
# source that is out. The others act on every counter or on the bit itself.
METAL_ERR_TERM := any_error || (counter\[n\] != '0)
METAL_ERR_FIELD := applied_lat, any_error, 1'd0
METAL_ERR_DECLARATION := ^  logic any_error;

metal_left_out = s/$(METAL_ERR_TERM)/any_error || (n != $(1) \&\& counter[n] != '0)/
metal_fault_stuck_0 := s/$(METAL_ERR_FIELD)/applied_lat, 1'b0, 1'd0/
metal_fault_stuck_1 := s/$(METAL_ERR_FIELD)/applied_lat, 1'b1, 1'd0/
metal_fault_inverted := s/$(METAL_ERR_FIELD)/applied_lat, !any_error, 1'd0/
metal_fault_bit_14 := s/$(METAL_ERR_FIELD)/applied_lat, 1'd0, any_error/
metal_fault_bit_23 := s/{9'd0, $(METAL_ERR_FIELD)/{8'd0, any_error, applied_lat, 2'd0/
metal_fault_all_nonzero := s/any_error = 1'b0;/any_error = 1'b1;/; s/any_error = any_error || /any_error = any_error \&\& /
metal_fault_bit_0_only := s/$(METAL_ERR_TERM)/any_error || counter[n][0]/
metal_fault_saturated_dropped := s/$(METAL_ERR_TERM)/any_error || (counter[n] != '0 \&\& counter[n] != 16'hFFFF)/
metal_fault_one_cycle_late := s/$(METAL_ERR_DECLARATION)/&\n  logic any_error_late;\n\n  always_ff @(posedge core_clk) begin\n    any_error_late <= any_error;\n  end/; \
	s/$(METAL_ERR_FIELD)/applied_lat, any_error_late, 1'd0/
metal_fault_held_to_core_reset := s/$(METAL_ERR_DECLARATION)/&\n  logic any_error_held;\n\n  always_ff @(posedge core_clk) begin\n    any_error_held <= !core_rst \&\& (any_error_held || any_error);\n  end/; \
	s/$(METAL_ERR_FIELD)/applied_lat, any_error_held, 1'd0/
metal_fault_cleared_by_cfg_reset := s/$(METAL_ERR_DECLARATION)/&\n  logic error_armed;/; \
	s/^  logic \[COUNTERS-1:0\] counter_event;/&\n\n  always_ff @(posedge core_clk) begin\n    error_armed <= !cfg_rst \&\& (error_armed || (|counter_event));\n  end/; \
	s/$(METAL_ERR_FIELD)/applied_lat, any_error \&\& error_armed, 1'd0/
metal_fault_cleared_by_any_clear := s/$(METAL_ERR_DECLARATION)/&\n  logic error_armed;/; \
	s/^  logic \[COUNTERS-1:0\] counter_event;/&\n\n  always_ff @(posedge core_clk) begin\n    error_armed <= !(|counter_clear) \&\& (error_armed || (|counter_event));\n  end/; \
	s/$(METAL_ERR_FIELD)/applied_lat, any_error \&\& error_armed, 1'd0/
metal_fault_in_service_only := s/$(METAL_ERR_TERM)/any_error || (counter[n] != '0 \&\& !src_out[n < 4 * SOURCES ? n \/ 4 : n - 4 * SOURCES])/

# Faults of the second saturation phase, the lanes' sweeps and the read timing, each caught only
# where a run reports the line given for it below. saturation_dropped_N lets counter N wrap past
# 0xFFFF, for each counter that the second saturation phase drives there.
METAL_STATUS_WORD := req_ready, change_pending}
METAL_FLAG_TERM := read_value\[n\] = (counter\[n\] != '0);
METAL_CLEAR_TERM := counter\[n\] <= {15'd0, counter_event\[n\]};
METAL_FLAGS_SEEN := s/$(METAL_ERR_DECLARATION)/&\n  logic [COUNTERS-1:0] flag_seen;\n\n  always_ff @(posedge core_clk) begin\n    for (int n = 0; n < COUNTERS; n++) flag_seen[n] <= counter[n] != '0;\n  end/

metal_saturation_dropped = s/counter_event\[n\] \&\& (counter\[n\] != 16'hFFFF)/counter_event[n] \&\& (counter[n] != 16'hFFFF || n == $(1))/
metal_fault_pending_cleared_in_reset := s/$(METAL_STATUS_WORD)/req_ready, change_pending \&\& !core_rst}/
metal_fault_out_set_in_reset := s/src_out, $(METAL_STATUS_WORD)/src_out | {2'b00, {4{core_rst}}}, $(METAL_STATUS_WORD)/
metal_fault_pending_one_cycle_late := s/$(METAL_ERR_DECLARATION)/&\n  logic pending_seen;\n\n  always_ff @(posedge core_clk) begin\n    pending_seen <= change_pending;\n  end/; \
	s/$(METAL_STATUS_WORD)/req_ready, change_pending || pending_seen}/
metal_fault_ready_one_cycle_late := s/$(METAL_ERR_DECLARATION)/&\n  logic ready_seen;\n\n  always_ff @(posedge core_clk) begin\n    ready_seen <= req_ready;\n  end/; \
	s/$(METAL_STATUS_WORD)/ready_seen, change_pending}/
metal_fault_rvalid_one_cycle_late := s/^  logic        read_wait;/&\n  logic        read_hold;/; \
	s/      read_wait <= ar_fire;/&\n      read_hold <= read_wait;/; s/^      if (read_wait) begin$$/      if (read_hold) begin/
metal_fault_latency_read_stale := s/$(METAL_ERR_DECLARATION)/&\n  logic [6:0] latency_seen;\n\n  always_ff @(posedge cfg_clk) begin\n    latency_seen <= cfg_latency;\n  end/; \
	s/read_value\[6:0\] = cfg_latency;/read_value[6:0] = latency_seen;/
metal_fault_lane_late_flag_rises_late := $(METAL_FLAGS_SEEN); \
	s/$(METAL_FLAG_TERM)/read_value[n] = (counter[n] != '0) \&\& (flag_seen[n] || n >= 16 || n % 4 != 1);/
metal_fault_lane_unexp_flag_rises_late := $(METAL_FLAGS_SEEN); \
	s/$(METAL_FLAG_TERM)/read_value[n] = (counter[n] != '0) \&\& (flag_seen[n] || n >= 16 || n % 4 != 3);/
metal_fault_lane_late_lost_at_clear := s/$(METAL_CLEAR_TERM)/counter[n] <= {15'd0, counter_event[n] \&\& (n >= 16 || n % 4 != 1)};/
metal_fault_lane_unexp_lost_at_clear := s/$(METAL_CLEAR_TERM)/counter[n] <= {15'd0, counter_event[n] \&\& (n >= 16 || n % 4 != 3)};/

METAL_SATURATION_COUNTERS := 0 1 2 4 5 6 8 9 10 12 13 14 16 19 21 22 23
METAL_COUNTER_NAMES := $(foreach source,0 1 2 3 4 5,PERR[$(source)] LATE[$(source)] MISS[$(source)] UNEXP[$(source)]) \
	$(foreach lane,0 1 2 3,OVFL[$(lane)])
$(foreach counter,$(METAL_SATURATION_COUNTERS),$(eval metal_expect_saturation_dropped_$(counter) := \
	$(word $(shell echo $$(($(counter) + 1))),$(METAL_COUNTER_NAMES)) after the second saturation phase: register))

metal_expect_pending_cleared_in_reset := edges after a core reset fell: expected 00403f01
metal_expect_out_set_in_reset := edges after a core reset fell: expected 00403f01
metal_expect_pending_one_cycle_late := STATUS 00293f03, expected 00293f00 under mask ffff7ffd
metal_expect_ready_one_cycle_late := reads 0, but req_ready was 1 in cycle
metal_expect_rvalid_one_cycle_late := axil_rvalid low in the cfg_clk cycle after the read address
metal_expect_latency_read_stale := edges after the write of 40 takes effect reads 41, expected 40
metal_expect_lane_late_flag_rises_late := LATE[0] read at edge 4 from its event: ERRORS bit 1 is 0 but the counter reads 1
metal_expect_lane_unexp_flag_rises_late := UNEXP[0] read at edge 4 from its event: ERRORS bit 3 is 0 but the counter reads 1
metal_expect_lane_late_lost_at_clear := LATE[0] reads 1, expected 2..2
metal_expect_lane_unexp_lost_at_clear := UNEXP[0] reads 1, expected 2..2

METAL_NEW_FAULTS := pending_cleared_in_reset out_set_in_reset pending_one_cycle_late ready_one_cycle_late \
	rvalid_one_cycle_late latency_read_stale lane_late_flag_rises_late lane_unexp_flag_rises_late \
	lane_late_lost_at_clear lane_unexp_lost_at_clear $(addprefix saturation_dropped_,$(METAL_SATURATION_COUNTERS))

METAL_FAULTS := $(addprefix left_out_,$(shell seq 0 27)) stuck_0 stuck_1 inverted bit_14 bit_23 all_nonzero bit_0_only \
	saturated_dropped one_cycle_late held_to_core_reset cleared_by_cfg_reset cleared_by_any_clear in_service_only \
	$(METAL_NEW_FAULTS)
METAL_FAULT_VERDICTS := $(addprefix $(METAL_FAULT_DIR)/,$(addsuffix .txt,$(METAL_FAULTS)))

# The counter that the CI case leaves out, and the mismatch that it must give
METAL_CI_COUNTER ?= 13
METAL_CI_MESSAGE ?= STATUS ERR with LATE[3] alone nonzero: reads 0, expected 1
METAL_CI_FAULT := left_out_$(METAL_CI_COUNTER)

.PHONY: metal-bench-fault metal-faults

# Copy of leq_csr.sv with one fault and its file list: fault name, sed script
metal_fault_copy = mkdir -p $(METAL_FAULT_DIR)/$(1) && \
	sed -e "$(2)" $(METAL_CSR) > $(METAL_FAULT_DIR)/$(1)/leq_csr.sv && \
	if cmp -s $(METAL_CSR) $(METAL_FAULT_DIR)/$(1)/leq_csr.sv; then echo "faults: $(1) changed nothing"; exit 1; fi && \
	printf "%s\n" $(subst $(METAL_CSR),$(METAL_FAULT_DIR)/$(1)/leq_csr.sv,$(METAL_BENCH_FILES)) > $(METAL_FAULT_DIR)/$(1)/bench.f

# The registers run, which holds the directed ERR sequence, on one counter left out of the OR
metal-bench-fault: BENCH_DIR = $(METAL_BENCH_DIR)
metal-bench-fault: $(R14_SRC)/applied
	@rm -rf $(METAL_FAULT_DIR)/$(METAL_CI_FAULT)
	@$(call metal_fault_copy,$(METAL_CI_FAULT),$(call metal_left_out,$(METAL_CI_COUNTER)))
	@echo "faults: registers run with counter $(METAL_CI_COUNTER) left out of STATUS ERR"
	@if $(call bench_one,faults/$(METAL_CI_FAULT)/registers,$(METAL_FAULT_DIR)/$(METAL_CI_FAULT)/bench.f,,+test=registers +macro_reads); then \
		echo "faults: FAIL, the run passed"; exit 1; fi; \
	if ! grep -qF "$(METAL_CI_MESSAGE)" $(METAL_FAULT_DIR)/$(METAL_CI_FAULT)/registers.log; then \
		echo "faults: FAIL, the run did not report '$(METAL_CI_MESSAGE)'"; exit 1; fi; \
	echo "faults: the run failed with '$(METAL_CI_MESSAGE)', as expected"

# Every fault in the runs that hold the ERR checks, in parallel, with a summary
metal-faults: $(R14_SRC)/applied
	@rm -rf $(METAL_FAULT_DIR) && mkdir -p $(METAL_FAULT_DIR)
	@echo "faults: $(words $(METAL_FAULTS)) faults, runs $(METAL_FAULT_RUNS), $(METAL_FAULT_JOBS) at a time"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(METAL_FAULT_JOBS) BENCH_DIR=$(METAL_BENCH_DIR) \
		$(METAL_FAULT_VERDICTS)
	@cat $(METAL_FAULT_VERDICTS) > $(METAL_BENCH_DIR)/faults.txt
	@echo "faults: ---- summary in $(METAL_BENCH_DIR)/faults.txt ----"; cat $(METAL_BENCH_DIR)/faults.txt
	@caught=$$(grep -c ": caught by " $(METAL_BENCH_DIR)/faults.txt); \
	echo "faults: $$caught of $(words $(METAL_FAULTS)) faults caught"; \
	[ "$$caught" -eq $(words $(METAL_FAULTS)) ]

# A fault is caught when a run ends with the bench's own BENCH FAIL, not by a build error, and
# where the fault has a line of its own, when a failing run reports that line
metal_fault_runs = failed=""; first=""; expected='$(metal_expect_$(1))'; \
	for run in $(METAL_FAULT_RUNS); do \
		if { $(call bench_one,faults/$(1)/$$run,$(METAL_FAULT_DIR)/$(1)/bench.f,,+test=$$run +macro_reads); } >&2; then continue; fi; \
		if ! grep -q "^BENCH FAIL" $(METAL_FAULT_DIR)/$(1)/$$run.log; then echo "$(1): ERROR, $$run ended without a verdict"; exit 0; fi; \
		if [ -n "$$expected" ]; then \
			grep -qF "$$expected" $(METAL_FAULT_DIR)/$(1)/$$run.log || continue; \
			[ -n "$$first" ] || first=$$(grep -m1 -F "$$expected" $(METAL_FAULT_DIR)/$(1)/$$run.log | sed 's/^.*MISMATCH cycle [0-9]*: //'); \
		fi; \
		failed="$$failed $$run"; \
		[ -n "$$first" ] || first=$$(grep -m1 -E "MISMATCH|BENCH FAIL" $(METAL_FAULT_DIR)/$(1)/$$run.log | sed 's/^.*MISMATCH cycle [0-9]*: //'); \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): caught by$$failed: $$first"; \
	elif [ -n "$$expected" ]; then echo "$(1): SURVIVED, no failing run reported '$$expected'"; \
	else echo "$(1): SURVIVED"; fi

$(METAL_FAULT_DIR)/left_out_%.txt: $(R14_SRC)/applied
	@$(call metal_fault_copy,left_out_$*,$(call metal_left_out,$*))
	@{ $(call metal_fault_runs,left_out_$*); } > $@

$(METAL_FAULT_DIR)/saturation_dropped_%.txt: $(R14_SRC)/applied
	@$(call metal_fault_copy,saturation_dropped_$*,$(call metal_saturation_dropped,$*))
	@{ $(call metal_fault_runs,saturation_dropped_$*); } > $@

$(METAL_FAULT_DIR)/%.txt: $(R14_SRC)/applied
	@$(call metal_fault_copy,$*,$(metal_fault_$*))
	@{ $(call metal_fault_runs,$*); } > $@

# Release 1.7: the depth-4 part with the mends of the join wait and the SLACK clear, built from its
# own sources on its own outline
# The top-level Makefile includes this file last. The part runs the 1.0 stages in a make of
# its own, with its build folder, sources, configuration and outline passed down.

D4 := $(CURDIR)/build/d4
D4_SRC := $(D4)/src
D4_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch d4/depth.patch d4/overflow.patch d4/tb.patch mend/rtl.patch mend/tb.patch
D4_CONFIG := signoff/$(TOP)_d4.toml
D4_SIGNOFF_OUT := build/signoff/$(TOP)_d4
D4_DEPTH := 4
D4_THREADS := 6
D4_RESULTS := $(D4)/flow/results/asap7/$(TOP)/eco

# Outline of the part, frozen from its first synthesis (doc/plan.rst, section Depth-4 part)
D4_OUTLINE := --die 180.468 114.48

# The 1.0 stages with the part's inputs
D4_MAKE = $(MAKE) --no-print-directory BUILD=$(D4) DESIGN_JSON=d4/design.json CONFIG=$(D4_CONFIG) \
	BENCH_TB=$(D4_SRC)/tb FLOORPLAN_ARGS="$(D4_OUTLINE)" LEQ_EB_DEPTH=$(D4_DEPTH) THREADS=$(D4_THREADS) \
	FLOW_CONFIG=$(CURDIR)/d4/config.mk OWN_POWER=$(D4_SIGNOFF_OUT)/power/instances.tsv

.PHONY: d4-sources d4-synth d4-place d4-floorplan-check d4-equiv d4-equiv-final d4-early d4-function \
	d4-model-test d4-bench d4-drop-wait d4-drop-wait-selftest d4-depth d4-depth-selftest d4-gds d4-views \
	d4-picture d4-units d4-own-checks d4-views-check d4-paths d4-phase-drift d4-ci d4-build d4-checks d4-signoff

# Patched copy of the sources, with the depth set in the top's parameter
D4_SOURCES := $(shell find rtl tb model tests -type f) $(D4_PATCHES)
$(STAMPS)/d4_sources.sha: $(D4_SOURCES)

$(D4_SRC)/applied: $(STAMPS)/d4_sources.sha
	rm -rf $(D4_SRC) && mkdir -p $(D4_SRC)
	cp -r rtl tb model tests $(D4_SRC)/
	for patch in $(D4_PATCHES); do \
		echo "d4: applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -d $(D4_SRC) < $$patch || exit 1; \
	done
	touch $@

d4-sources: $(D4_SRC)/applied

# Stages of the 1.0 flow
d4-synth d4-place d4-equiv d4-equiv-final d4-early d4-gds d4-picture d4-units d4-views-check: d4-sources
	$(D4_MAKE) $(patsubst d4-%,%,$@)

# Testbench runs of the part: those of the design file, then the drop wait run, which the design
# file has no room for and the sign-off configuration lists as a bench of its own
D4_BENCH_DIR := $(D4)/bench

d4-bench: BENCH_DIR := $(D4_BENCH_DIR)
d4-bench: d4-sources
	@status=0; \
	$(D4_MAKE) bench || status=1; \
	$(call bench_one,test-drop_wait,$(D4_BENCH_DIR)/bench.f,,+test=drop_wait +macro_reads) || status=1; \
	exit $$status

d4-drop-wait: BENCH_DIR := $(D4_BENCH_DIR)
d4-drop-wait: d4-sources
	@$(D4_MAKE) $(D4_BENCH_DIR)/bench.f
	@$(call bench_one,test-drop_wait,$(D4_BENCH_DIR)/bench.f,,+test=drop_wait +macro_reads)
	@grep -E "drop_wait: lane [0-9]+: [0-9]+ drops with core_clk stopped" $(D4_BENCH_DIR)/test-drop_wait.log

# The drop wait run on a buffer whose wait saturates at 3 drops instead of 7, where it must fail
# on the overflow count
D4_WAIT_FAULT := $(D4_BENCH_DIR)/drop_wait_selftest

d4-drop-wait-selftest: BENCH_DIR := $(D4_BENCH_DIR)
d4-drop-wait-selftest: d4-sources
	@mkdir -p $(D4_WAIT_FAULT)
	sed "s/> 4'd7) ? 3'd7 :/> 4'd3) ? 3'd3 :/" $(D4_SRC)/rtl/leq_elastic_buffer.sv > $(D4_WAIT_FAULT)/leq_elastic_buffer.sv
	grep -q "> 4'd3) ? 3'd3 :" $(D4_WAIT_FAULT)/leq_elastic_buffer.sv
	@$(D4_MAKE) $(D4_BENCH_DIR)/bench.f
	sed "s#^.*/src/rtl/leq_elastic_buffer\.sv\$$#$(D4_WAIT_FAULT)/leq_elastic_buffer.sv#" $(D4_BENCH_DIR)/bench.f > $(D4_WAIT_FAULT)/bench.f
	grep -qx "$(D4_WAIT_FAULT)/leq_elastic_buffer.sv" $(D4_WAIT_FAULT)/bench.f
	@echo "drop-wait selftest: drop_wait run with the wait saturating at 3 drops"
	@if $(call bench_one,drop_wait_selftest/drop_wait,$(D4_WAIT_FAULT)/bench.f,,+test=drop_wait); then \
		echo "drop-wait selftest: FAIL, the run passed"; exit 1; fi; \
	if ! grep -q "^BENCH FAIL drop_wait" $(D4_WAIT_FAULT)/drop_wait.log || \
		! grep -q "drops with core_clk stopped: OVFL\[[0-9]\] gained" $(D4_WAIT_FAULT)/drop_wait.log; then \
		echo "drop-wait selftest: FAIL, the run did not fail on the overflow count"; exit 1; fi; \
	grep -m 1 "MISMATCH" $(D4_WAIT_FAULT)/drop_wait.log; \
	echo "drop-wait selftest: the run failed on the overflow count, as expected"

d4-floorplan-check: d4-sources
	$(D4_MAKE) check-floorplan

d4-own-checks d4-paths: d4-sources
	$(D4_MAKE) -k $(patsubst d4-%,%,$@)

# Hand-off views, named by file, since the 1.0 views target also builds release 1.1's
d4-views: d4-sources
	$(D4_MAKE) $(D4)/flow/views/$(TOP).gds

# make views builds the part's views with those of releases 1.0 and 1.1, except in the part's own make
ifneq ($(BUILD),$(D4))
views: d4-views
endif

# Drift runs at random lane phases, written up in a record of the part's own
d4-phase-drift: d4-sources
	$(D4_MAKE) phase-drift PHASE_DRIFT_RECORD=runs/phase_drift_d4.rst PHASE_DRIFT_TARGET=d4-phase-drift

# Design, testbench, coverage and mutants of the part by the sign-off command
d4-function: d4-sources
	signoff run $(D4_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/d4_function

# Reference model cases on the patched model
d4-model-test: d4-sources
	cd $(D4_SRC) && python3 tests/test_model.py

# Lane buffer depth in the RTL as the testbench builds it, in the synthesized and final netlists,
# and the pointer bound that it gives in the written constraints
D4_POINTER_BOUND := 350
D4_POINTER_BITS := 3
D4_PROBE_FILES = rtl/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv $(1) \
	$(D4_SRC)/tb/leq_tb.sv $(D4_SRC)/tb/leq_macro_reads.sv d4/leq_depth_probe.sv
D4_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('d4/design.json'))['files']))")

d4-depth: d4-sources
	@mkdir -p $(D4)/depth
	@printf "%s\n" $(call D4_PROBE_FILES,$(D4_RTL_FILES)) > $(D4)/depth/probe.f
	@echo "depth: RTL of the part as the testbench builds it"
	@$(MAKE) --no-print-directory BENCH_DIR=$(D4)/depth bench-probe PROBE_LIST=$(D4)/depth/probe.f
	python3 scripts/netlist_depth.py --netlist $(D4)/synth/$(TOP).v --depth $(D4_DEPTH)
	python3 scripts/netlist_depth.py --netlist $(D4_RESULTS)/6_final.v --depth $(D4_DEPTH)
	python3 scripts/sdc_pointer_bound.py --sdc $(D4)/flow/views/$(TOP)_func.sdc --bound $(D4_POINTER_BOUND) --bits $(D4_POINTER_BITS)

# The same checks on release 1.1's depth-8 RTL, release 1.0's netlist and depth 8's bound, where
# each must fail
d4-depth-selftest: eco-sources
	@mkdir -p $(D4)/depth/selftest
	@printf "%s\n" $(call D4_PROBE_FILES,$(R11_RTL_FILES)) > $(D4)/depth/selftest/probe.f
	@echo "selftest: depth probe on the depth-8 RTL"
	@if $(MAKE) --no-print-directory BENCH_DIR=$(D4)/depth/selftest bench-probe PROBE_LIST=$(D4)/depth/selftest/probe.f; then \
		echo "selftest: FAIL, the probe passed"; exit 1; fi
	@echo "selftest: netlist depth check on release 1.0's synthesized netlist"
	@if python3 scripts/netlist_depth.py --netlist $(NETLIST) --depth $(D4_DEPTH); then \
		echo "selftest: FAIL, the netlist check passed"; exit 1; fi
	@echo "selftest: pointer bound check on constraints with depth 8's bound"
	@if python3 scripts/sdc_pointer_bound.py --sdc tests/cases/own/pointer_bound_600.sdc --bound $(D4_POINTER_BOUND) --bits $(D4_POINTER_BITS); then \
		echo "selftest: FAIL, the bound check passed"; exit 1; fi
	@echo "selftest: the three depth checks failed on depth 8, as expected"

# What CI runs on the part: sign-off's function checks, model cases, the flow through placement
# with its floorplan check, equivalence of the placed netlist, the early sign-off run, the proof of
# the overflow reset with its bad inputs, the drop wait run's bad input, and the depth
d4-ci: d4-function d4-model-test d4-place d4-floorplan-check d4-equiv d4-early d4-formal d4-formal-selftest \
	d4-drop-wait d4-drop-wait-selftest
	python3 scripts/netlist_depth.py --netlist $(D4)/synth/$(TOP).v --depth $(D4_DEPTH)

# Sign-off of the part: layout to GDS with its views and pictures, then the sign-off command, the
# own checks, the views read back, the final netlist's proof and the depth
D4_LOG := $(CURDIR)/build/d4_build.log

d4-build: d4-sources
	$(D4_MAKE) gds
	$(D4_MAKE) $(D4)/flow/views/$(TOP).gds picture units

d4-checks: d4-sources
	status=0; \
	echo "signoff: release 1.7, the depth-4 part"; \
	signoff run $(D4_CONFIG) $(SIGNOFF_FLAGS) $(SIGNOFF_CORES) || status=1; \
	$(D4_MAKE) -k own-checks || status=1; \
	$(D4_MAKE) views-check || status=1; \
	$(D4_MAKE) equiv-final || status=1; \
	$(MAKE) --no-print-directory d4-depth || status=1; \
	$(MAKE) --no-print-directory d4-drop-wait d4-drop-wait-selftest || status=1; \
	$(MAKE) --no-print-directory d4-phase-drift || status=1; \
	echo "signoff: depth-4 part exit status $$status"; \
	exit $$status

d4-signoff: d4-build
	$(MAKE) d4-checks

# Release 1.1 and the part side by side, from one make signoff
.PHONY: d4-figures

d4-figures:
	python3 scripts/part_figures.py --names 1.1,1.7 \
		--before-report $(R11_SIGNOFF_OUT)/report.json --before-clocks $(BUILD)/own_r11/clocks/report.txt \
		--before-gray $(BUILD)/own_r11/gray/report.txt \
		--after-report $(D4_SIGNOFF_OUT)/report.json --after-clocks $(D4)/own/clocks/report.txt \
		--after-gray $(D4)/own/gray/report.txt \
		--config $(D4_CONFIG) --run $(FIGURES_RUN) --out runs/d4_figures.rst

include d4/formal.mk

# Release 1.4: STATUS bit 15 as a metal-only change to the routed release 1.3 layout, built from
# its spare pool
# The top-level Makefile includes this file after releases 1.1's and 1.3's.

R14 := $(BUILD)/r14
R14_SRC := $(R14)/src
R14_PATCHES := eco/status_rtl.patch eco/status_model.patch eco/status_tb.patch
R14_RTL_FILES := $(addprefix $(R14_SRC)/,$(RTL_FILES))
R14_SYNTH_DIR := $(R14)/synth
R14_NETLIST := $(R14_SYNTH_DIR)/$(TOP).v
R14_RESULTS := $(FLOW_DIR)/results/asap7/$(TOP)/r14
R14_LOGS := $(FLOW_DIR)/logs/asap7/$(TOP)/r14
R14_FLOW = $(FLOW) FLOW_VARIANT=r14
R14_CONFIG := signoff/$(TOP)_metal.toml
R14_SIGNOFF_OUT := build/signoff/$(TOP)_metal
R14_VIEWS := $(FLOW_DIR)/views_r14

.PHONY: metal-sources metal-synth metal-model-test metal-function

# Patched copy of the sources: release 1.1's copy with the STATUS patches on top
R14_SOURCES := $(R11_SOURCES) $(R14_PATCHES)
$(STAMPS)/r14_sources.sha: $(R14_SOURCES)

$(R14_SRC)/applied: $(R11_SRC)/applied $(STAMPS)/r14_sources.sha
	rm -rf $(R14_SRC) && mkdir -p $(R14_SRC)
	cp -r $(R11_SRC)/rtl $(R11_SRC)/tb $(R11_SRC)/model $(R11_SRC)/tests $(R14_SRC)/
	for patch in $(R14_PATCHES); do \
		echo "metal: applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -d $(R14_SRC) < $$patch || exit 1; \
	done
	touch $@

metal-sources: $(R14_SRC)/applied

# Patched RTL through synthesis, as the sign-off reference of the change's netlist
metal-synth: $(R14_NETLIST)

$(R14_NETLIST): $(R14_SRC)/applied $(SDC_FUNC) tools/synth.tcl
	$(call synthesize,$(R14_RTL_FILES),$(R14_SYNTH_DIR))

# Reference model cases on the patched model
metal-model-test: $(R14_SRC)/applied
	cd $(R14_SRC) && python3 tests/test_model.py

# Design, testbench and coverage of the patched sources by the sign-off command
metal-function: $(R14_SRC)/applied
	signoff run $(R14_CONFIG) --only lock,design,bench,coverage --out $(BUILD)/signoff/metal_function

# Plan of the change: its logic, the taps' timing on the routed release 1.3 layout and the
# cost of each stage by the spare pool's model, compared with the committed plan figures
STATUS_CHANGE := flow/status_change.txt
STATUS_PLAN_RUN ?= L21
STATUS_PLAN = $(SPARE_PYTHON) flow/status_plan.py --change $(STATUS_CHANGE) --plan $(SPARE_GROUPS) \
	$(foreach lef,$(SPARE_LEFS),--lef $(lef))
STATUS_TAPS := $(R14)/plan/taps.txt

$(STATUS_TAPS): $(R13_RESULTS)/6_final.gds $(STATUS_CHANGE) flow/status_plan.py scripts/tap_timing.tcl scripts/timing_setup.tcl
	@mkdir -p $(@D)
	@export OWN_CORNERS=ss OWN_PINS="$$($(STATUS_PLAN) pins --def $(R13_RESULTS)/6_final.def)"; \
	$(call own_timing,scripts/tap_timing.tcl,$(R13_RESULTS)/6_final.def,$(SDC_FUNC),$@) | tail -3

.PHONY: metal-plan

metal-plan: $(STATUS_TAPS) $(SPARE_COST)
	$(STATUS_PLAN) figures --def $(R13_RESULTS)/6_final.def --taps $(STATUS_TAPS) --cost $(SPARE_COST) \
		--run $(STATUS_PLAN_RUN) --out $(R14)/plan/status_plan.rst
	@if ! cmp -s $(R14)/plan/status_plan.rst runs/status_plan.rst; then \
		echo "metal plan: MISS runs/status_plan.rst differs from the plan of this layout"; \
		diff runs/status_plan.rst $(R14)/plan/status_plan.rst | head; exit 1; fi
	@echo "metal plan: the committed plan figures equal the plan of this layout"

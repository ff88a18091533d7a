# Release 1.1: the ERRORS register as a functional ECO on the routed 1.0 layout
# The top-level Makefile includes this file after the 1.0 stages, the tool layer and the own checks.

R11 := $(BUILD)/r11
R11_SRC := $(R11)/src
R11_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
R11_RTL_FILES := $(addprefix $(R11_SRC)/,$(RTL_FILES))
R11_SYNTH_DIR := $(R11)/synth
R11_NETLIST := $(R11_SYNTH_DIR)/$(TOP).v
R11_RESULTS := $(FLOW_DIR)/results/asap7/$(TOP)/r11
R11_LOGS := $(FLOW_DIR)/logs/asap7/$(TOP)/r11
R11_FLOW = $(FLOW) FLOW_VARIANT=r11
R11_EQUIV_DIR := $(shell readlink -f $(BUILD))/r11/eqcheck
R11_SIGNOFF_OUT := build/signoff/$(TOP)_eco

.PHONY: eco-sources eco-synth eco-layout eco-equiv eco-function eco-model-test

# Patched copy of the sources
# Each patch applies to the 1.0 files, so the copy starts afresh whenever one of them changes.
R11_SOURCES := $(shell find rtl tb model tests -type f) $(R11_PATCHES)
$(STAMPS)/r11_sources.sha: $(R11_SOURCES)

$(R11_SRC)/applied: $(STAMPS)/r11_sources.sha
	rm -rf $(R11_SRC) && mkdir -p $(R11_SRC)
	cp -r rtl tb model tests $(R11_SRC)/
	for patch in $(R11_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -d $(R11_SRC) < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(R11_SRC)/applied

# Patched RTL through synthesis, as the sign-off reference of the ECO's netlist
eco-synth: $(R11_NETLIST)

$(R11_NETLIST): $(R11_SRC)/applied $(SDC_FUNC) tools/synth.tcl
	$(call synthesize,$(R11_RTL_FILES),$(R11_SYNTH_DIR))

# Reference model cases on the patched model
eco-model-test: $(R11_SRC)/applied
	cd $(R11_SRC) && python3 tests/test_model.py

# Design, testbench, coverage and mutants of the patched sources by the sign-off command
eco-function: $(R11_SRC)/applied
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco_function

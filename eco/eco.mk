# Release 1.1: the ERRORS register as a functional ECO on the routed 1.0 layout
# The top-level Makefile includes this file after the 1.0 stages, the tool layer and the own checks.

R11 := $(BUILD)/r11
R11_SRC := $(R11)/src
R11_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
R11_RTL_FILES := $(addprefix $(R11_SRC)/,$(RTL_FILES))
R11_SYNTH_DIR := $(R11)/synth
R11_NETLIST := $(R11_SYNTH_DIR)/$(TOP).v
R11_RESULTS := $(FLOW_DIR)/results/asap7/$(TOP)/r11
R11_LOGS := $(FLOW_DIR)/logs/asap7/$(TOP)/r11
R11_FLOW = $(FLOW) FLOW_VARIANT=r11
R11_SIGNOFF_OUT := build/signoff/$(TOP)_eco

.PHONY: eco-sources eco-synth eco-layout eco-equiv eco-function eco-model-test eco-abstract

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

# Design and testbench of the patched sources by the sign-off command
eco-function: $(R11_SRC)/applied
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench --out $(BUILD)/signoff/eco_function

# Functional ECO on the routed 1.0 database, saved as a flow variant of its own
# Its database takes the place of the fill step's, and the flow's final steps then run on it.
eco-layout: $(R11_RESULTS)/6_final.gds

$(STAMPS)/r11_layout.sha: flow/errors_eco.tcl

$(R11_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.gds $(STAMPS)/r11_layout.sha
	rm -rf $(R11_RESULTS) && mkdir -p $(R11_RESULTS) $(R11_LOGS)
	LEQ_BASE=$(ECO_RESULTS) LEQ_R11=$(R11_RESULTS) LEQ_VARS=$(FLOW_VARS) \
	$(PNR) flow/errors_eco.tcl 2>&1 | tee $(R11_LOGS)/6_0_errors.log; test $${PIPESTATUS[0]} -eq 0

# Both modes are then timed by the path script, whose setup agrees with sign-off's, and a
# negative slack in any group fails the stage.
$(R11_RESULTS)/6_final.gds: $(R11_RESULTS)/6_1_fill.odb
	cp $(R11_RESULTS)/6_1_fill.sdc $(R11_RESULTS)/6_final.sdc
	$(R11_FLOW) do-6_report do-gds
	$(MAKE) eco-timing

.PHONY: eco-timing

eco-timing:
	$(MAKE) -k paths OWN_DEF=$(R11_RESULTS)/6_final.def OWN_DIR=$(BUILD)/own_r11
	@if grep -H ", negative" $(BUILD)/own_r11/paths/func.txt $(BUILD)/own_r11/paths/shift.txt; then \
		echo "eco: MISS a timing group fails on the ECO's layout"; exit 1; fi
	@echo "eco: every timing group of both modes meets its constraints on the ECO's layout"

# Proof of the ECO's netlist against the patched RTL
eco-equiv: $(R11_EQUIV_DIR)/pass

$(R11_EQUIV_DIR)/pass: $(R11_RESULTS)/6_final.gds $(R11_NETLIST) tools/drop_port.py
	$(call prove_equal,$(R11_RESULTS)/6_final.v,$(R11_RTL_FILES),$(R11_SYNTH_DIR),$(R11_EQUIV_DIR))
	touch $@

# Hand-off views of release 1.1, whose abstract must equal release 1.0's
R11_VIEWS := $(FLOW_DIR)/views_r11

views: $(R11_VIEWS)/$(TOP).gds

$(R11_VIEWS)/$(TOP).gds: $(R11_RESULTS)/6_final.gds flow/views.tcl $(SDC_FUNC) constraints/shift.sdc
	$(call write_views,$(R11_RESULTS),$(R11_VIEWS))

# Abstracts of both releases compared byte for byte: release 1.0's, release 1.1's
abstract_compare = echo "views: release 1.0 abstract $$(sha256sum < $(1) | cut -c1-16), release 1.1 abstract $$(sha256sum < $(2) | cut -c1-16)"; \
	if cmp -s $(1) $(2); then echo "views: the release 1.1 abstract equals release 1.0's"; \
	else echo "MISS the release 1.1 abstract differs from release 1.0's"; diff $(1) $(2) | head -20; exit 1; fi

.PHONY: eco-abstract-selftest

eco-abstract: $(VIEWS)/$(TOP).gds $(R11_VIEWS)/$(TOP).gds
	@$(call abstract_compare,$(VIEWS)/$(TOP).lef,$(R11_VIEWS)/$(TOP).lef)

# The comparison on an abstract with the first pin shape moved by one track, where it must fail
eco-abstract-selftest: $(R11_VIEWS)/$(TOP).gds
	@mkdir -p $(R11)/selftest
	@awk '!moved && $$1 == "RECT" { $$2 = $$2 + 0.144; $$4 = $$4 + 0.144; moved = 1 } { print }' \
		$(R11_VIEWS)/$(TOP).lef > $(R11)/selftest/$(TOP).lef
	@echo "selftest: abstract comparison with one pin shape moved"
	@status=0; ( $(call abstract_compare,$(VIEWS)/$(TOP).lef,$(R11)/selftest/$(TOP).lef) ) > $(R11)/selftest/abstract.txt || status=$$?; \
	cat $(R11)/selftest/abstract.txt; \
	if [ $$status -ne 1 ] || ! grep -q "^MISS the release 1.1 abstract differs" $(R11)/selftest/abstract.txt; then \
		echo "selftest: FAIL, the comparison passed"; exit 1; fi; \
	echo "selftest: the comparison failed on the moved pin, as expected"

# Own checks on the ECO's layout and netlist, with the power of the ECO's sign-off run
R11_OWN := OWN_DIR=$(BUILD)/own_r11 OWN_DEF=$(R11_RESULTS)/6_final.def OWN_NETLIST=$(R11_RESULTS)/6_final.v \
	OWN_POWER=$(R11_SIGNOFF_OUT)/power/instances.tsv OWN_CONFIG=signoff/$(TOP)_eco.toml \
	RTL_FILES="$(R11_RTL_FILES)"

.PHONY: eco-own-checks eco-views-check

eco-own-checks:
	$(MAKE) -k own-checks $(R11_OWN)

# Read-back of the ECO's views
eco-views-check:
	$(MAKE) views-check VIEWS=$(R11_VIEWS) VIEWS_CHECK_DIR=$(BUILD)/views_check_r11

# Pictures of the ECO's layout with its new cells marked, whole and around the register block
R11_PICTURE_DIE := 0 0 189.54 120.42
R11_PICTURE_CSR := 0 55 50 115

.PHONY: eco-picture

eco-picture: $(FLOW_DIR)/final_r11.png $(FLOW_DIR)/final_r11_csr.png

r11_picture = LEQ_VARS=$(FLOW_VARS) LEQ_DEF=$(R11_RESULTS)/6_final.def LEQ_PICTURE=$(abspath $(1)) \
	LEQ_PICTURE_MARK='u_csr.errors_*_eco' $(2) \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/picture.tcl > $(basename $(1)).log 2>&1 && \
	test -f $(1)

$(FLOW_DIR)/final_r11.png: $(R11_RESULTS)/6_final.gds flow/picture.tcl
	$(call r11_picture,$@,LEQ_PICTURE_AREA="$(R11_PICTURE_DIE)")

$(FLOW_DIR)/final_r11_csr.png: $(R11_RESULTS)/6_final.gds flow/picture.tcl
	$(call r11_picture,$@,LEQ_PICTURE_AREA="$(R11_PICTURE_CSR)")

# Sign-off figures of both releases side by side, from one make signoff
FIGURES_RUN ?= unnamed

.PHONY: eco-figures

eco-figures:
	python3 scripts/compare_figures.py --before $(SIGNOFF_OUT)/report.json --after $(R11_SIGNOFF_OUT)/report.json \
		--run $(FIGURES_RUN) --out runs/release_figures.rst

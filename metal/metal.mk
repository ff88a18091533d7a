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
		--run $(STATUS_PLAN_RUN) --out $(R14)/plan/status_plan.rst --json $(R14)/plan/predicted.json
	@if ! cmp -s $(R14)/plan/status_plan.rst runs/status_plan.rst; then \
		echo "metal plan: MISS runs/status_plan.rst differs from the plan of this layout"; \
		diff runs/status_plan.rst $(R14)/plan/status_plan.rst | head; exit 1; fi
	@echo "metal plan: the committed plan figures equal the plan of this layout"

# Metal change on the routed release 1.3 database, saved as a flow variant of its own
metal-layout: $(R14_RESULTS)/6_final.gds

$(STAMPS)/r14_layout.sha: flow/status_eco.tcl $(STATUS_CHANGE)

$(R14_RESULTS)/6_1_fill.odb: $(R13_RESULTS)/6_final.gds $(STAMPS)/r14_layout.sha
	rm -rf $(R14_RESULTS) && mkdir -p $(R14_RESULTS) $(R14_LOGS)
	LEQ_BASE=$(R13_RESULTS) LEQ_R14=$(R14_RESULTS) LEQ_VARS=$(FLOW_VARS) LEQ_STATUS_CHANGE=$(CURDIR)/$(STATUS_CHANGE) \
	$(PNR) flow/status_eco.tcl 2>&1 | tee $(R14_LOGS)/6_0_status.log; test $${PIPESTATUS[0]} -eq 0

# Both modes are then timed by the path script, and a negative slack in any group fails the stage
$(R14_RESULTS)/6_final.gds: $(R14_RESULTS)/6_1_fill.odb
	cp $(R14_RESULTS)/6_1_fill.sdc $(R14_RESULTS)/6_final.sdc
	$(R14_FLOW) do-6_report do-gds
	$(MAKE) metal-timing

.PHONY: metal-timing metal-equiv metal-check metal-check-selftest metal-list metal-masks metal-masks-selftest \
	metal-views-check metal-abstract metal-abstract-selftest metal-own-checks metal-picture metal-compare \
	metal-measured metal-checks metal-figures

metal-timing:
	$(MAKE) -k paths OWN_DEF=$(R14_RESULTS)/6_final.def OWN_DIR=$(BUILD)/own_r14
	@if grep -H ", negative" $(BUILD)/own_r14/paths/func.txt $(BUILD)/own_r14/paths/shift.txt; then \
		echo "metal: MISS a timing group fails on the layout with the change"; exit 1; fi
	@echo "metal: every timing group of both modes meets its constraints on the layout with the change"

# Proof of the final netlist against the release 1.4 RTL
metal-equiv: $(R14_EQUIV_DIR)/pass

$(R14_EQUIV_DIR)/pass: $(R14_RESULTS)/6_final.gds $(R14_NETLIST) tools/drop_port.py
	$(call prove_equal,$(R14_RESULTS)/6_final.v,$(R14_RTL_FILES),$(R14_SYNTH_DIR),$(R14_EQUIV_DIR))
	touch $@

# Pool check with the change's cells taken by name, and the spare list with them marked
metal-check: $(R14_RESULTS)/6_final.gds
	@mkdir -p $(R14)/check
	$(SPARE_CHECK) --used $(STATUS_CHANGE) --def $(R14_RESULTS)/6_final.def --report $(R14)/check/spare_check.txt \
		--list $(R14)/check/spare_list.rst --csv $(R14)/check/spare_list.csv

metal-list: metal-check
	cp $(R14)/check/spare_list.rst runs/spare_list_r14.rst

# The check with one more spare in use than the change names, where it must fail
R14_SELFTEST := $(R14)/check/selftest

metal-check-selftest: $(R14_RESULTS)/6_final.gds
	@rm -rf $(R14_SELFTEST) && mkdir -p $(R14_SELFTEST)
	@echo "selftest: pool check with spare_g21_xor2/A moved onto u_csr.status_zero, a use the change does not name"
	$(SPARE_PYTHON) tests/spare_cases.py edit --plan $(SPARE_GROUPS) --def $(R14_RESULTS)/6_final.def \
		--move-pin spare_g21_xor2/A=u_csr.status_zero --out $(R14_SELFTEST)/unnamed.def
	@$(call spare_expect_miss,$(SPARE_CHECK) --used $(STATUS_CHANGE) --def $(R14_SELFTEST)/unnamed.def \
		--report $(R14_SELFTEST)/unnamed.txt,$(R14_SELFTEST)/unnamed.txt,MISS tie spare_g21_xor2/A is on u_csr.status_zero)

# GDS layers that differ between releases 1.3 and 1.4, the change's mask list
# The layers that the plan opens are given without commas, which a make call would split.
METAL_OPEN_LAYERS := M1 V1 M2 V2 M3 V3 M4
METAL_MASK_LIST = $(SPARE_PYTHON) scripts/mask_list.py --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	$(foreach layer,$(METAL_OPEN_LAYERS),--allowed $(layer))

metal-masks: $(R14_RESULTS)/6_final.gds
	@mkdir -p $(R14)/masks
	$(METAL_MASK_LIST) --before $(R13_RESULTS)/6_final.gds --after $(R14_RESULTS)/6_final.gds \
		--run $(FIGURES_RUN) --out $(R14)/masks/mask_list.rst

# The mask list of release 1.3 against release 1.1, which adds cells, where it must fail
metal-masks-selftest: $(R14_RESULTS)/6_final.gds
	@mkdir -p $(R14)/masks
	@echo "selftest: mask list of release 1.3 against release 1.1, whose pool is new base layers"
	@$(call spare_expect_miss,$(METAL_MASK_LIST) --before $(R11_RESULTS)/6_final.gds \
		--after $(R13_RESULTS)/6_final.gds --run selftest --out $(R14)/masks/selftest.rst,$(R14)/masks/selftest.rst,MISS Gate drawing (7/0) differs)

# Hand-off views of release 1.4, whose abstract must equal release 1.3's
views: $(R14_VIEWS)/$(TOP).gds

$(R14_VIEWS)/$(TOP).gds: $(R14_RESULTS)/6_final.gds flow/views.tcl $(SDC_FUNC) constraints/shift.sdc
	$(call write_views,$(R14_RESULTS),$(R14_VIEWS))

metal-views-check:
	$(MAKE) views-check VIEWS=$(R14_VIEWS) VIEWS_CHECK_DIR=$(BUILD)/views_check_r14
	python3 scripts/spare_dont_touch.py --plan $(SPARE_GROUPS) --used $(STATUS_CHANGE) --sdc $(R14_VIEWS)/$(TOP)_func.sdc --sdc $(R14_VIEWS)/$(TOP)_shift.sdc

metal_abstract_compare = echo "views: release 1.3 abstract $$(sha256sum < $(1) | cut -c1-16), release 1.4 abstract $$(sha256sum < $(2) | cut -c1-16)"; \
	if cmp -s $(1) $(2); then echo "views: the release 1.4 abstract equals release 1.3's"; \
	else echo "MISS the release 1.4 abstract differs from release 1.3's"; diff $(1) $(2) | head -20; exit 1; fi

metal-abstract: $(R13_VIEWS)/$(TOP).gds $(R14_VIEWS)/$(TOP).gds
	@$(call metal_abstract_compare,$(R13_VIEWS)/$(TOP).lef,$(R14_VIEWS)/$(TOP).lef)

# The comparison on an abstract with the first pin shape moved by one track, where it must fail
metal-abstract-selftest: $(R14_VIEWS)/$(TOP).gds
	@mkdir -p $(R14_SELFTEST)
	@awk '!moved && $$1 == "RECT" { $$2 = $$2 + 0.144; $$4 = $$4 + 0.144; moved = 1 } { print }' \
		$(R14_VIEWS)/$(TOP).lef > $(R14_SELFTEST)/$(TOP).lef
	@echo "selftest: abstract comparison with one pin shape moved"
	@status=0; ( $(call metal_abstract_compare,$(R13_VIEWS)/$(TOP).lef,$(R14_SELFTEST)/$(TOP).lef) ) > $(R14_SELFTEST)/abstract.txt || status=$$?; \
	cat $(R14_SELFTEST)/abstract.txt; \
	if [ $$status -ne 1 ] || ! grep -q "^MISS the release 1.4 abstract differs" $(R14_SELFTEST)/abstract.txt; then \
		echo "selftest: FAIL, the comparison passed"; exit 1; fi; \
	echo "selftest: the comparison failed on the moved pin, as expected"

# Own checks on the layout with the change, with the power of its sign-off run
R14_OWN := OWN_DIR=$(BUILD)/own_r14 OWN_DEF=$(R14_RESULTS)/6_final.def OWN_NETLIST=$(R14_RESULTS)/6_final.v \
	OWN_POWER=$(R14_SIGNOFF_OUT)/power/instances.tsv OWN_CONFIG=$(R14_CONFIG) \
	RTL_FILES="$(R14_RTL_FILES)"

metal-own-checks:
	$(MAKE) -k own-checks $(R14_OWN)

# Picture of the layout with the change's cells and nets marked
STATUS_CELLS = $(shell awk '/^spare_/ { print $$1 }' $(STATUS_CHANGE) | sort -u)

metal-picture: $(FLOW_DIR)/final_r14.png

$(FLOW_DIR)/final_r14.png: $(R14_RESULTS)/6_final.gds flow/picture.tcl $(STATUS_CHANGE)
	LEQ_VARS=$(FLOW_VARS) LEQ_DEF=$(R14_RESULTS)/6_final.def LEQ_PICTURE=$(abspath $@) \
	LEQ_PICTURE_MARK="$(STATUS_CELLS)" LEQ_PICTURE_NETS='u_csr.status_*' LEQ_PICTURE_AREA="$(R11_PICTURE_CSR)" \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/picture.tcl > $(basename $@).log 2>&1 && \
	test -f $@

# Every slack of release 1.4 within 2 ps of release 1.3's and every other figure within 2%, but
# the change's own counts, which each release takes from its own start
METAL_MOVED := cells_added,nets_rerouted

metal-compare:
	python3 scripts/release_compare.py --before $(R13_SIGNOFF_OUT)/report.json --after $(R14_SIGNOFF_OUT)/report.json \
		--moved $(METAL_MOVED) > $(R14)/compare.txt; status=$$?; grep -v "+0.00\|-0.00" $(R14)/compare.txt; exit $$status

# Measured timing of the change's paths beside the plan's prediction, on the routed layout
METAL_MEASURED := $(R14)/measured/taps.txt
STATUS_REGISTER := u_csr.axil_rdata[15]$$_DFFE_PP_/D

$(METAL_MEASURED): $(R14_RESULTS)/6_final.gds scripts/tap_timing.tcl $(STATUS_CHANGE)
	@mkdir -p $(@D)
	@export OWN_CORNERS=ss OWN_END='$(STATUS_REGISTER)' \
		OWN_PINS="$$($(STATUS_PLAN) pins --through --def $(R13_RESULTS)/6_final.def)"; \
	$(call own_timing,scripts/tap_timing.tcl,$(R14_RESULTS)/6_final.def,$(SDC_FUNC),$@) | tail -3

metal-measured: metal-plan $(METAL_MEASURED)
	$(STATUS_PLAN) measured --def $(R13_RESULTS)/6_final.def --taps $(METAL_MEASURED) --json $(R14)/plan/predicted.json \
		--run $(FIGURES_RUN) --out $(R14)/measured/status_measured.rst

# Everything that make signoff checks on release 1.4 after its sign-off run
metal-checks:
	status=0; \
	$(MAKE) metal-plan metal-plan-selftest || status=1; \
	$(MAKE) metal-check metal-check-selftest || status=1; \
	$(MAKE) metal-masks metal-masks-selftest || status=1; \
	$(MAKE) metal-own-checks || status=1; \
	$(MAKE) metal-views-check metal-views-selftest metal-abstract metal-abstract-selftest || status=1; \
	$(MAKE) metal-equiv || status=1; \
	$(MAKE) metal-compare || status=1; \
	$(MAKE) metal-measured || status=1; \
	$(MAKE) metal-faults || status=1; \
	exit $$status

# Sign-off figures of releases 1.3 and 1.4 side by side, from one make signoff
metal-figures:
	python3 scripts/compare_figures.py --before $(R13_SIGNOFF_OUT)/report.json --after $(R14_SIGNOFF_OUT)/report.json \
		--names 1.3,1.4 --run $(FIGURES_RUN) --out runs/release_figures_r14.rst \
		--note "Release 1.4 adds no cell: its cell figures are release 1.3's, pool included."

# What CI runs on release 1.4: design, testbench and coverage, the model cases and the fault case
.PHONY: metal-ci

metal-ci: metal-function metal-model-test metal-bench-fault

# The plan's logic check on the change with address bits 2 and 3 swapped, where it must fail
.PHONY: metal-plan-selftest

metal-plan-selftest: $(R13_RESULTS)/6_final.gds
	@mkdir -p $(R14)/plan/selftest
	sed 's/ _00787_$$/ _TMP_/; s/ _00788_$$/ _00787_/; s/ _TMP_$$/ _00788_/' $(STATUS_CHANGE) > $(R14)/plan/selftest/swapped.txt
	@! cmp -s $(STATUS_CHANGE) $(R14)/plan/selftest/swapped.txt
	@echo "selftest: plan logic with the taps of address bits 2 and 3 swapped"
	@$(call spare_expect_miss,$(SPARE_PYTHON) flow/status_plan.py logic --change $(R14)/plan/selftest/swapped.txt \
		--plan $(SPARE_GROUPS) $(foreach lef,$(SPARE_LEFS),--lef $(lef)) --def $(R13_RESULTS)/6_final.def \
		> $(R14)/plan/selftest/logic.txt,$(R14)/plan/selftest/logic.txt,MISS u_csr.status_data_15 differs from the plan's data)

# The list of spares in use checked on release 1.3's constraints, which list none, where it must fail
.PHONY: metal-views-selftest

metal-views-selftest: $(R13_VIEWS)/$(TOP).gds
	@mkdir -p $(R14_SELFTEST)
	@echo "selftest: spares in use checked on release 1.3's functional constraints"
	@$(call spare_expect_miss,python3 scripts/spare_dont_touch.py --plan $(SPARE_GROUPS) --used $(STATUS_CHANGE) \
		--sdc $(R13_VIEWS)/$(TOP)_func.sdc > $(R14_SELFTEST)/in_use.txt,$(R14_SELFTEST)/in_use.txt,MISS spare_g11_and2 is in use by the change but not listed)

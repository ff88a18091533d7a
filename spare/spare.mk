# Release 1.3: a spare cell pool in the routed release 1.1 layout
# The top-level Makefile includes this file after release 1.1's.

R13 := $(BUILD)/r13
R13_RESULTS := $(FLOW_DIR)/results/asap7/$(TOP)/r13
R13_LOGS := $(FLOW_DIR)/logs/asap7/$(TOP)/r13
R13_FLOW = $(FLOW) FLOW_VARIANT=r13
R13_CONFIG := signoff/$(TOP)_spare.toml
R13_SIGNOFF_OUT := build/signoff/$(TOP)_spare
R13_VIEWS := $(FLOW_DIR)/views_r13
SPARE_GROUPS := flow/spare_groups.json
SPARE_GROUP_COUNT := 28
SPARE_PYTHON := OPENBLAS_NUM_THREADS=1 $(or $(PYTHON_EXE),/opt/eda/bin/python3)

.PHONY: spare-plan spare-layout spare-timing spare-equiv spare-function spare-own-checks spare-views-check \
	spare-abstract spare-picture spare-check spare-check-selftest spare-list spare-checks

# Setup slack at every register input of the routed release 1.1 layout, SS, functional mode
SPARE_SLACK := $(R13)/plan/endpoint_slack.txt

$(SPARE_SLACK): $(R11_RESULTS)/6_final.gds scripts/endpoint_slack.tcl scripts/timing_setup.tcl
	@export OWN_CORNERS=ss; $(call own_timing,scripts/endpoint_slack.tcl,$(R11_RESULTS)/6_final.def,$(SDC_FUNC),$@) | tail -3

# Cost of a fix through each kind of spare at SS, with the kit's signal wire per um
SPARE_COST := $(R13)/plan/fix_cost.txt

$(SPARE_COST): scripts/fix_cost.tcl flow/spare_plan.py
	@mkdir -p $(@D)
	FIX_DIR=$(@D) FIX_REPORT=$@ FIX_KINDS="$$($(SPARE_PYTHON) flow/spare_plan.py --kinds-tcl)" FIX_DISTANCES="0 10 20 30 40" \
	FIX_WIRE_FF_PER_UM=0.173 FIX_WIRE_KOHM_PER_UM=0.0323 \
	timeout $(OWN_TIMEOUT) openroad -no_init -no_splash -exit scripts/fix_cost.tcl > $(@D)/fix_cost.log 2>&1 || \
		{ tail -5 $(@D)/fix_cost.log; exit 1; }
	@grep "^fix cost:" $(@D)/fix_cost.log

# Group plan from the routed release 1.1 layout, compared with the committed one
spare-plan: $(SPARE_SLACK) $(SPARE_COST)
	@mkdir -p $(R13)/plan
	$(SPARE_PYTHON) flow/spare_plan.py --slack $(SPARE_SLACK) --cost $(SPARE_COST) --def $(R11_RESULTS)/6_final.def \
		$(foreach lef,$(CELL_LEFS),--lef $(lef)) --groups $(SPARE_GROUP_COUNT) --run L20 \
		--json $(R13)/plan/spare_groups.json --tcl $(R13)/plan/spare_groups.tcl
	@for file in spare_groups.json spare_groups.tcl; do \
		if ! cmp -s $(R13)/plan/$$file flow/$$file; then \
			echo "spare plan: MISS flow/$$file differs from the plan of this layout"; diff flow/$$file $(R13)/plan/$$file | head; exit 1; fi; \
	done
	@echo "spare plan: the committed group plan equals the plan of this layout"

# Pool on the routed release 1.1 database, saved as a flow variant of its own
spare-layout: $(R13_RESULTS)/6_final.gds

$(STAMPS)/r13_layout.sha: flow/spare_cells.tcl flow/spare_groups.tcl

$(R13_RESULTS)/6_1_fill.odb: $(R11_RESULTS)/6_final.gds $(STAMPS)/r13_layout.sha
	rm -rf $(R13_RESULTS) && mkdir -p $(R13_RESULTS) $(R13_LOGS)
	LEQ_BASE=$(R11_RESULTS) LEQ_R13=$(R13_RESULTS) LEQ_VARS=$(FLOW_VARS) LEQ_SPARE_GROUPS=$(CURDIR)/flow/spare_groups.tcl \
	$(PNR) flow/spare_cells.tcl 2>&1 | tee $(R13_LOGS)/6_0_spare.log; test $${PIPESTATUS[0]} -eq 0

# Both modes are then timed by the path script, and a negative slack in any group fails the stage
$(R13_RESULTS)/6_final.gds: $(R13_RESULTS)/6_1_fill.odb
	cp $(R13_RESULTS)/6_1_fill.sdc $(R13_RESULTS)/6_final.sdc
	$(R13_FLOW) do-6_report do-gds
	$(MAKE) spare-timing

spare-timing:
	$(MAKE) -k paths OWN_DEF=$(R13_RESULTS)/6_final.def OWN_DIR=$(BUILD)/own_r13
	@if grep -H ", negative" $(BUILD)/own_r13/paths/func.txt $(BUILD)/own_r13/paths/shift.txt; then \
		echo "spare: MISS a timing group fails on the layout with the pool"; exit 1; fi
	@echo "spare: every timing group of both modes meets its constraints on the layout with the pool"

# Proof of the final netlist, pool included, against the release 1.1 RTL
spare-equiv: $(R13_EQUIV_DIR)/pass

$(R13_EQUIV_DIR)/pass: $(R13_RESULTS)/6_final.gds $(R11_NETLIST) tools/drop_port.py
	$(call prove_equal,$(R13_RESULTS)/6_final.v,$(R11_RTL_FILES),$(R11_SYNTH_DIR),$(R13_EQUIV_DIR))
	touch $@

# Design and testbench of the release 1.1 sources under the configuration of release 1.3
spare-function: $(R11_SRC)/applied
	signoff run $(R13_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/spare_function

# Reach, ties and open outputs of the pool on the final layout, and the spare list
# The technology LEF comes first, since the tie wiring is held to its layers by each via's definition.
SPARE_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS)
SPARE_CHECK_RUN = $(SPARE_PYTHON) scripts/spare_check.py $(foreach lef,$(SPARE_LEFS),--lef $(lef))
SPARE_CHECK = $(SPARE_CHECK_RUN) --plan $(SPARE_GROUPS)

spare-check: $(R13_RESULTS)/6_final.gds
	@mkdir -p $(R13)/check
	$(SPARE_CHECK) --def $(R13_RESULTS)/6_final.def --report $(R13)/check/spare_check.txt \
		--list $(R13)/check/spare_list.rst --csv $(R13)/check/spare_list.csv

spare-list: spare-check
	cp $(R13)/check/spare_list.rst runs/spare_list.rst

# Bad-input run that must end with a miss (exit status 1): command, report, the miss it must hold
spare_expect_miss = status=0; ( $(1) ) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "selftest: FAIL, exit status $$status where a miss (1) was expected"; exit 1; fi; \
	found=$$(grep -m1 -F -- "$(3)" $(2)); \
	if [ -z "$$found" ]; then echo "selftest: FAIL, $(2) lacks '$(3)'"; exit 1; fi; \
	echo "selftest: the check failed on the bad input, as expected: $$found"

SPARE_SELFTEST := $(R13)/check/selftest
SPARE_EDIT = $(SPARE_PYTHON) tests/spare_cases.py edit --plan $(SPARE_GROUPS) --def $(R13_RESULTS)/6_final.def

# Spare check on two bad copies of the final layout
spare-check-selftest: $(R13_RESULTS)/6_final.gds
	@rm -rf $(SPARE_SELFTEST) && mkdir -p $(SPARE_SELFTEST)
	@echo "selftest: spare check without the groups of lane 0"
	$(SPARE_EDIT) --drop-unit "lane 0" --out $(SPARE_SELFTEST)/no_lane0.def
	@$(call spare_expect_miss,$(SPARE_CHECK) --def $(SPARE_SELFTEST)/no_lane0.def --report $(SPARE_SELFTEST)/no_lane0.txt,$(SPARE_SELFTEST)/no_lane0.txt,MISS reach lane 0:)
	@echo "selftest: spare check with spare_g00_and5/E taken off its tie net"
	$(SPARE_EDIT) --float-pin spare_g00_and5/E --out $(SPARE_SELFTEST)/floating.def
	@$(call spare_expect_miss,$(SPARE_CHECK) --def $(SPARE_SELFTEST)/floating.def --report $(SPARE_SELFTEST)/floating.txt,$(SPARE_SELFTEST)/floating.txt,MISS tie spare_g00_and5/E is on no net)

.PHONY: spare-check-cases

SPARE_CASES_DIR := $(R13)/cases
spare_case = $(SPARE_CHECK_RUN) --plan $(SPARE_CASES_DIR)/plan.json --def $(SPARE_CASES_DIR)/$(1).def --report $(SPARE_CASES_DIR)/$(1).txt

# Spare check on small written layouts, one good and one bad for each rule, for CI, which has no routed layout
spare-check-cases:
	@rm -rf $(SPARE_CASES_DIR) && mkdir -p $(SPARE_CASES_DIR)
	$(SPARE_PYTHON) tests/spare_cases.py synthetic --plan $(SPARE_GROUPS) \
		$(foreach lef,$(SPARE_LEFS),--lef $(lef)) --out $(SPARE_CASES_DIR)
	@echo "cases: good layout, which must pass"
	$(call spare_case,good) --list $(SPARE_CASES_DIR)/good.rst --csv $(SPARE_CASES_DIR)/good.csv
	@echo "cases: the groups of lane 0 removed"
	@$(call spare_expect_miss,$(call spare_case,no_lane0),$(SPARE_CASES_DIR)/no_lane0.txt,MISS reach lane 0:)
	@echo "cases: spare_g00_and5/E taken off its tie net"
	@$(call spare_expect_miss,$(call spare_case,floating),$(SPARE_CASES_DIR)/floating.txt,MISS tie spare_g00_and5/E is on no net)
	@echo "cases: a spare output on a net of the function"
	@$(call spare_expect_miss,$(call spare_case,output),$(SPARE_CASES_DIR)/output.txt,MISS output spare_g01_nor2/Y is on u_csr_n0)
	@echo "cases: an input of the function on a tie net"
	@$(call spare_expect_miss,$(call spare_case,foreign),$(SPARE_CASES_DIR)/foreign.txt,MISS tie net spare_g01_low_b holds u_csr.latency_q[3])
	@echo "cases: a spare cell of the wrong master"
	@$(call spare_expect_miss,$(call spare_case,master),$(SPARE_CASES_DIR)/master.txt,MISS master: spare_g02_xor2 is XOR2xp5_ASAP7_75t_R)
	@echo "cases: a tie net routed up to M4"
	@$(call spare_expect_miss,$(call spare_case,layer),$(SPARE_CASES_DIR)/layer.txt,MISS tie wiring spare_g01_low_b uses V4)
	@echo "cases: a tie net 37 um long"
	@$(call spare_expect_miss,$(call spare_case,length),$(SPARE_CASES_DIR)/length.txt,MISS tie wiring spare_g02_low_a is )

# Hand-off views of release 1.3, whose abstract must equal release 1.1's
views: $(R13_VIEWS)/$(TOP).gds

$(R13_VIEWS)/$(TOP).gds: $(R13_RESULTS)/6_final.gds flow/views.tcl $(SDC_FUNC) constraints/shift.sdc
	$(call write_views,$(R13_RESULTS),$(R13_VIEWS))

spare-views-check:
	$(MAKE) views-check VIEWS=$(R13_VIEWS) VIEWS_CHECK_DIR=$(BUILD)/views_check_r13
	python3 scripts/spare_dont_touch.py --plan $(SPARE_GROUPS) --sdc $(R13_VIEWS)/$(TOP)_func.sdc --sdc $(R13_VIEWS)/$(TOP)_shift.sdc

# The dont_touch check on release 1.1's constraints, which keep no spare, where it must fail
.PHONY: spare-dont-touch-selftest

spare-dont-touch-selftest: $(R11_VIEWS)/$(TOP).gds
	@mkdir -p $(SPARE_SELFTEST)
	@echo "selftest: dont_touch check on release 1.1's functional constraints"
	@status=0; python3 scripts/spare_dont_touch.py --plan $(SPARE_GROUPS) --sdc $(R11_VIEWS)/$(TOP)_func.sdc \
		> $(SPARE_SELFTEST)/dont_touch.txt || status=$$?; tail -2 $(SPARE_SELFTEST)/dont_touch.txt; \
	if [ $$status -ne 1 ] || ! grep -q "spare cells or tie nets are not kept" $(SPARE_SELFTEST)/dont_touch.txt; then \
		echo "selftest: FAIL, the dont_touch check did not fail (exit status $$status)"; exit 1; fi
	@echo "selftest: the dont_touch check failed on constraints without the pool, as expected"

spare_abstract_compare = echo "views: release 1.1 abstract $$(sha256sum < $(1) | cut -c1-16), release 1.3 abstract $$(sha256sum < $(2) | cut -c1-16)"; \
	if cmp -s $(1) $(2); then echo "views: the release 1.3 abstract equals release 1.1's"; \
	else echo "MISS the release 1.3 abstract differs from release 1.1's"; diff $(1) $(2) | head -20; exit 1; fi

spare-abstract: $(R11_VIEWS)/$(TOP).gds $(R13_VIEWS)/$(TOP).gds
	@$(call spare_abstract_compare,$(R11_VIEWS)/$(TOP).lef,$(R13_VIEWS)/$(TOP).lef)

# The comparison on an abstract with the first pin shape moved by one track, where it must fail
.PHONY: spare-abstract-selftest

spare-abstract-selftest: $(R13_VIEWS)/$(TOP).gds
	@mkdir -p $(SPARE_SELFTEST)
	@awk '!moved && $$1 == "RECT" { $$2 = $$2 + 0.144; $$4 = $$4 + 0.144; moved = 1 } { print }' \
		$(R13_VIEWS)/$(TOP).lef > $(SPARE_SELFTEST)/$(TOP).lef
	@echo "selftest: abstract comparison with one pin shape moved"
	@status=0; ( $(call spare_abstract_compare,$(R11_VIEWS)/$(TOP).lef,$(SPARE_SELFTEST)/$(TOP).lef) ) > $(SPARE_SELFTEST)/abstract.txt || status=$$?; \
	cat $(SPARE_SELFTEST)/abstract.txt; \
	if [ $$status -ne 1 ] || ! grep -q "^MISS the release 1.3 abstract differs" $(SPARE_SELFTEST)/abstract.txt; then \
		echo "selftest: FAIL, the comparison passed"; exit 1; fi; \
	echo "selftest: the comparison failed on the moved pin, as expected"

# Own checks on the layout with the pool, with the power of its sign-off run
R13_OWN := OWN_DIR=$(BUILD)/own_r13 OWN_DEF=$(R13_RESULTS)/6_final.def OWN_NETLIST=$(R13_RESULTS)/6_final.v \
	OWN_POWER=$(R13_SIGNOFF_OUT)/power/instances.tsv OWN_CONFIG=$(R13_CONFIG) \
	RTL_FILES="$(R11_RTL_FILES)"

spare-own-checks:
	$(MAKE) -k own-checks $(R13_OWN)

# Picture of the layout with the groups marked
spare-picture: $(FLOW_DIR)/final_r13.png

$(FLOW_DIR)/final_r13.png: $(R13_RESULTS)/6_final.gds flow/picture.tcl
	LEQ_VARS=$(FLOW_VARS) LEQ_DEF=$(R13_RESULTS)/6_final.def LEQ_PICTURE=$(abspath $@) \
	LEQ_PICTURE_MARK='spare_g*' LEQ_PICTURE_AREA="$(R11_PICTURE_DIE)" \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/picture.tcl > $(basename $@).log 2>&1 && \
	test -f $@

# The clock check with one spare flop's clock taken off its tie, where it must fail
.PHONY: spare-clock-selftest spare-scan-selftest

spare-clock-selftest: $(R13_RESULTS)/6_final.gds
	@mkdir -p $(SPARE_SELFTEST)
	$(SPARE_EDIT) --float-pin spare_g00_flop_a/CLK --out $(SPARE_SELFTEST)/clock_floating.def
	@echo "selftest: clock check with spare_g00_flop_a/CLK off its tie"
	@$(call own_expect_miss,$(call own_timing,scripts/clock_tree.tcl,$(SPARE_SELFTEST)/clock_floating.def,$(SDC_FUNC),$(SPARE_SELFTEST)/clocks.txt),$(SPARE_SELFTEST)/clocks.txt,MISS 1 register clock pins are reached by no clock)
	@echo "selftest: the clock check failed on the spare flop off its tie, as expected"

# The scan check with one spare flop's scan enable on scan_en, where it must fail

spare-scan-selftest: $(R13_RESULTS)/6_final.gds
	@mkdir -p $(SPARE_SELFTEST)
	sed '/^ *SDFHx1_ASAP7_75t_R spare_g00_flop_a /,/;/ s/\.SE(spare_g00_low_[ab])/.SE(scan_en)/' \
		$(R13_RESULTS)/6_final.v > $(SPARE_SELFTEST)/scan_enable.v
	grep -A3 "spare_g00_flop_a " $(SPARE_SELFTEST)/scan_enable.v | grep -q "\.SE(scan_en)"
	@echo "selftest: scan check with spare_g00_flop_a's scan enable on scan_en"
	@rm -f $(SPARE_SELFTEST)/scan.txt
	@$(call own_expect_miss,timeout $(OWN_TIMEOUT) python3 scripts/scan_shift.py --netlist $(SPARE_SELFTEST)/scan_enable.v \
		--chains $(OWN_CHAINS) $(addprefix --liberty ,$(OWN_LIBERTY)) --model $(OWN_MACRO_MODEL) \
		--build $(SPARE_SELFTEST)/scan_bench --report $(SPARE_SELFTEST)/scan.txt --threads $(OWN_THREADS),$(SPARE_SELFTEST)/scan.txt,MISS spare_g00_flop_a is in no chain)
	@echo "selftest: the scan check failed on the spare flop off its tie, as expected"

# Every slack of release 1.3 within 2 ps of release 1.1's and every other figure within 2%, but
# those that the pool moves by design
SPARE_MOVED := cells_added,nets_rerouted,placed_cells,cell_area_um2,utilisation_pct,power_mw,leakage_power_mw

.PHONY: spare-compare spare-compare-selftest

spare-compare:
	python3 scripts/release_compare.py --before $(R11_SIGNOFF_OUT)/report.json --after $(R13_SIGNOFF_OUT)/report.json \
		--moved $(SPARE_MOVED) > $(R13)/compare.txt; status=$$?; grep -v "+0.00\|-0.00" $(R13)/compare.txt; exit $$status

# The comparison with release 1.3's SS setup slack made 3 ps worse, where it must fail
spare-compare-selftest:
	@mkdir -p $(SPARE_SELFTEST)
	python3 -c "import json, re, sys; r = json.load(open(sys.argv[1])); \
		item = next(i for i in r['checks']['slack']['items'] if i['name'] == 'setup/func/SS'); \
		value = float(re.match(r'\s*(-?[\d.]+)', item['text']).group(1)); \
		item['text'] = re.sub(r'^\s*-?[\d.]+', '%.6f' % (value - 0.003), item['text']); \
		json.dump(r, open(sys.argv[2], 'w'))" $(R13_SIGNOFF_OUT)/report.json $(SPARE_SELFTEST)/report_slower.json
	@echo "selftest: comparison with release 1.3's setup at SS 3 ps worse"
	@status=0; python3 scripts/release_compare.py --before $(R11_SIGNOFF_OUT)/report.json \
		--after $(SPARE_SELFTEST)/report_slower.json --moved $(SPARE_MOVED) > $(SPARE_SELFTEST)/compare.txt || status=$$?; \
	grep "MISS" $(SPARE_SELFTEST)/compare.txt; \
	if [ $$status -ne 1 ] || ! grep -q "MISS setup/func/SS: .* more than 2 ps worse" $(SPARE_SELFTEST)/compare.txt; then \
		echo "selftest: FAIL, the comparison passed (exit status $$status)"; exit 1; fi
	@echo "selftest: the comparison failed on the slower setup, as expected"

# Everything that make signoff checks on release 1.3 after its sign-off run
# The comparison with release 1.1 needs both sign-off reports, so make signoff runs it once
# every release is signed off.
spare-checks:
	status=0; \
	$(MAKE) spare-plan || status=1; \
	$(MAKE) spare-check spare-check-cases || status=1; \
	$(MAKE) spare-check-selftest spare-clock-selftest spare-scan-selftest spare-dont-touch-selftest || status=1; \
	$(MAKE) spare-own-checks || status=1; \
	$(MAKE) spare-phase-drift || status=1; \
	$(MAKE) spare-views-check spare-abstract spare-abstract-selftest || status=1; \
	$(MAKE) spare-equiv || status=1; \
	exit $$status

# Sign-off figures of releases 1.1 and 1.3 side by side, from one make signoff
.PHONY: spare-figures

spare-figures:
	python3 scripts/compare_figures.py --before $(R11_SIGNOFF_OUT)/report.json --after $(R13_SIGNOFF_OUT)/report.json \
		--names 1.1,1.3 --run $(FIGURES_RUN) --out runs/release_figures_r13.rst \
		--note "Release 1.3's placed_cells holds the 722 spare and tie cells of the pool besides the cells of the function, and cells_added counts the pool without its high ties, which connect to nothing."

# Drift runs at random lane phases on release 1.1's sources, which release 1.3 keeps
.PHONY: spare-phase-drift

spare-phase-drift: $(R11_SRC)/applied
	$(MAKE) --no-print-directory phase-drift RTL_FILES="$(R11_RTL_FILES)" BENCH_TB=$(R11_SRC)/tb BENCH_DIR=$(R13)/bench \
		PHASE_DRIFT_RECORD=runs/phase_drift_r13.rst PHASE_DRIFT_TARGET=spare-phase-drift

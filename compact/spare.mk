# Release 1.6: the spare cell pool of the compact part

C15_SPARE := $(C15)/spare
C15_SPARE_RESULTS := $(C15)/flow/results/asap7/$(TOP)/spare
C15_SPARE_LOGS := $(C15)/flow/logs/asap7/$(TOP)/spare
C15_SPARE_VIEWS ?= $(C15)/flow/views
C15_SPARE_GROUPS := compact/spare_groups.json
C15_SPARE_TCL := compact/spare_groups.tcl
C15_SPARE_RUN := K4

.PHONY: compact-spare-plan compact-spare-layout compact-spare-timing compact-spare-check compact-spare-check-selftest \
	compact-spare-list compact-spare-views compact-spare-dont-touch compact-spare-checks

# The rules below run in the top-level make on the part's paths. The steps that need the part's
# layout settings (the pool stage, the flow's report and GDS, the path check and the views) run in
# the part's own make, after the else.
ifneq ($(BUILD),$(C15))

# Setup slack at every register input of the part's routed layout, SS, functional mode
C15_SPARE_SLACK := $(C15_SPARE)/plan/endpoint_slack.txt

$(C15_SPARE_SLACK): $(C15_RESULTS)/6_final.gds scripts/endpoint_slack.tcl scripts/timing_setup.tcl
	@set -o pipefail; export OWN_CORNERS=ss; \
	$(call own_timing,scripts/endpoint_slack.tcl,$(C15_RESULTS)/6_final.def,$(SDC_FUNC),$@) | tail -3

# Cost of a fix through each kind of spare at SS, with the kit's signal wire per um
# The part's distances are read in steps of 5 um. At release 1.3's 10 um the register block
# gets 10 um, which leaves a group 5 um from its cells once its own spread is allowed for.
C15_SPARE_COST := $(C15_SPARE)/plan/fix_cost.txt

$(C15_SPARE_COST): scripts/fix_cost.tcl flow/spare_plan.py
	@mkdir -p $(@D)
	FIX_DIR=$(@D) FIX_REPORT=$@ FIX_KINDS="$$($(SPARE_PYTHON) flow/spare_plan.py --kinds-tcl)" FIX_DISTANCES="0 5 10 15 20 25 30 35 40" \
	FIX_WIRE_FF_PER_UM=0.173 FIX_WIRE_KOHM_PER_UM=0.0323 \
	timeout $(OWN_TIMEOUT) openroad -no_init -no_splash -exit scripts/fix_cost.tcl > $(@D)/fix_cost.log 2>&1 || \
		{ tail -5 $(@D)/fix_cost.log; exit 1; }
	@grep "^fix cost:" $(@D)/fix_cost.log

# Group plan from the part's routed layout, compared with the committed one
# The group count is release 1.3's, since the part carries the same function. A group added for
# reach may stand where the cells fill up to 70% of the place instead of 55%, because the part's
# logic fills 55% of the core that the macros leave, against 38% at release 1.1, and no place at
# 55% lies within reach of every cell of the register block and the slot state.
C15_SPARE_REACH_FILL := 0.70

compact-spare-plan: $(C15_SPARE_SLACK) $(C15_SPARE_COST)
	@mkdir -p $(C15_SPARE)/plan
	$(SPARE_PYTHON) flow/spare_plan.py --slack $(C15_SPARE_SLACK) --cost $(C15_SPARE_COST) --def $(C15_RESULTS)/6_final.def \
		$(foreach lef,$(CELL_LEFS),--lef $(lef)) --groups $(SPARE_GROUP_COUNT) --reach-room-fill $(C15_SPARE_REACH_FILL) \
		--layout "release 1.6" --run $(C15_SPARE_RUN) \
		--json $(C15_SPARE)/plan/spare_groups.json --tcl $(C15_SPARE)/plan/spare_groups.tcl
	@for file in spare_groups.json spare_groups.tcl; do \
		if ! cmp -s $(C15_SPARE)/plan/$$file compact/$$file; then \
			echo "spare plan: MISS compact/$$file differs from the plan of the part's layout"; \
			diff compact/$$file $(C15_SPARE)/plan/$$file | head; exit 1; fi; \
	done
	@echo "spare plan: the committed group plan of the part equals the plan of its layout"

# Pool on the part's routed database, saved as the flow variant spare
compact-spare-layout: $(C15_SPARE_RESULTS)/6_final.gds

$(C15_SPARE)/layout.sha: flow/spare_cells.tcl $(C15_SPARE_TCL) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(C15_SPARE_RESULTS)/6_1_fill.odb: $(C15_RESULTS)/6_final.gds $(C15_SPARE)/layout.sha
	$(C15_MAKE) compact-spare-insert

$(C15_SPARE_RESULTS)/6_final.gds: $(C15_SPARE_RESULTS)/6_1_fill.odb
	$(C15_MAKE) compact-spare-finish
	$(MAKE) compact-spare-timing

# Both modes timed by the path script, failing on a negative slack in any group
compact-spare-timing:
	$(C15_MAKE) -k paths OWN_DEF=$(C15_SPARE_RESULTS)/6_final.def OWN_DIR=$(C15_SPARE)/own
	@if grep -H ", negative" $(C15_SPARE)/own/paths/func.txt $(C15_SPARE)/own/paths/shift.txt; then \
		echo "spare: MISS a timing group fails on the part's layout with the pool"; exit 1; fi
	@echo "spare: every timing group of both modes meets its constraints on the part's layout with the pool"

# Reach, ties and open outputs of the pool on the part's final layout, and its spare list
C15_SPARE_CHECK = $(SPARE_CHECK_RUN) --plan $(C15_SPARE_GROUPS)

compact-spare-check: $(C15_SPARE_RESULTS)/6_final.gds
	@mkdir -p $(C15_SPARE)/check
	$(C15_SPARE_CHECK) --def $(C15_SPARE_RESULTS)/6_final.def --report $(C15_SPARE)/check/spare_check.txt \
		--list $(C15_SPARE)/check/spare_list.rst --csv $(C15_SPARE)/check/spare_list.csv

compact-spare-list: compact-spare-check
	cp $(C15_SPARE)/check/spare_list.rst runs/spare_list_compact.rst
	cp $(C15_SPARE)/check/spare_list.csv runs/spare_list_compact.csv

# Spare check on two bad copies of the part's final layout
C15_SPARE_SELFTEST := $(C15_SPARE)/check/selftest
C15_SPARE_EDIT = $(SPARE_PYTHON) tests/spare_cases.py edit --plan $(C15_SPARE_GROUPS) --def $(C15_SPARE_RESULTS)/6_final.def

compact-spare-check-selftest: $(C15_SPARE_RESULTS)/6_final.gds
	@rm -rf $(C15_SPARE_SELFTEST) && mkdir -p $(C15_SPARE_SELFTEST)
	@echo "selftest: spare check of the part without the groups of lane 0"
	$(C15_SPARE_EDIT) --drop-unit "lane 0" --out $(C15_SPARE_SELFTEST)/no_lane0.def
	@$(call spare_expect_miss,$(C15_SPARE_CHECK) --def $(C15_SPARE_SELFTEST)/no_lane0.def --report $(C15_SPARE_SELFTEST)/no_lane0.txt,$(C15_SPARE_SELFTEST)/no_lane0.txt,MISS reach lane 0:)
	@echo "selftest: spare check of the part with spare_g00_and5/E taken off its tie net"
	$(C15_SPARE_EDIT) --float-pin spare_g00_and5/E --out $(C15_SPARE_SELFTEST)/floating.def
	@$(call spare_expect_miss,$(C15_SPARE_CHECK) --def $(C15_SPARE_SELFTEST)/floating.def --report $(C15_SPARE_SELFTEST)/floating.txt,$(C15_SPARE_SELFTEST)/floating.txt,MISS tie spare_g00_and5/E is on no net)

# Hand-off views of the part, written from the layout with the pool
compact-spare-views: $(C15_SPARE_VIEWS)/$(TOP).gds

$(C15_SPARE_VIEWS)/$(TOP).gds: $(C15_SPARE_RESULTS)/6_final.gds flow/views.tcl $(SDC_FUNC) constraints/shift.sdc
	$(C15_MAKE) compact-spare-write-views C15_SPARE_VIEWS=$(C15_SPARE_VIEWS)

# Spare cells and tie nets kept dont_touch in both modes' constraints of the views
compact-spare-dont-touch: $(C15_SPARE_VIEWS)/$(TOP).gds
	python3 scripts/spare_dont_touch.py --plan $(C15_SPARE_GROUPS) \
		--sdc $(C15_SPARE_VIEWS)/$(TOP)_func.sdc --sdc $(C15_SPARE_VIEWS)/$(TOP)_shift.sdc

# Every check of the part's pool, past a miss in an earlier one
compact-spare-checks:
	status=0; \
	$(MAKE) compact-spare-plan || status=1; \
	$(MAKE) compact-spare-check compact-spare-check-selftest || status=1; \
	$(MAKE) compact-spare-dont-touch || status=1; \
	exit $$status

else

# Steps in the part's own make, with its flow settings
.PHONY: compact-spare-insert compact-spare-finish compact-spare-write-views

compact-spare-insert:
	rm -rf $(C15_SPARE_RESULTS) && mkdir -p $(C15_SPARE_RESULTS) $(C15_SPARE_LOGS)
	LEQ_BASE=$(C15_RESULTS) LEQ_R13=$(C15_SPARE_RESULTS) LEQ_VARS=$(FLOW_VARS) LEQ_SPARE_GROUPS=$(CURDIR)/$(C15_SPARE_TCL) \
	$(PNR) flow/spare_cells.tcl 2>&1 | tee $(C15_SPARE_LOGS)/6_0_spare.log; test $${PIPESTATUS[0]} -eq 0

compact-spare-finish:
	cp $(C15_SPARE_RESULTS)/6_1_fill.sdc $(C15_SPARE_RESULTS)/6_final.sdc
	$(FLOW) FLOW_VARIANT=spare do-6_report do-gds

compact-spare-write-views:
	$(call write_views,$(C15_SPARE_RESULTS),$(C15_SPARE_VIEWS))

endif

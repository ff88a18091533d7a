# Latency equalizer build

SHELL := /bin/bash
.DELETE_ON_ERROR:

TOP := leq
THREADS ?= 8
BUILD := $(CURDIR)/build
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
CONFIG ?= signoff/$(TOP).toml
SDC_FUNC := constraints/func.sdc

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_DIR := $(BUILD)/flow
PLAN_DIR := $(FLOW_DIR)/plan
RESULTS := $(FLOW_DIR)/results/asap7/$(TOP)/base
PLACED_DEF := $(FLOW_DIR)/$(TOP)_placed.def
PLACED_NETLIST := $(FLOW_DIR)/$(TOP)_placed.v

include tools/tools.mk
include murphi/murphi.mk
include scripts/own.mk
include scripts/paths.mk
include flow/handoff.mk
include tb/bench.mk
include formal/formal.mk

.PHONY: all synth plan floorplan place check-place check-floorplan equiv equiv-final early function model-test share-test ci clean \
	ci-function ci-flow \
	cts route final gds eco views picture units signoff

all: place

# Synthesis
synth: $(NETLIST)

# Floorplan from the synthesized netlist
plan: $(PLAN_DIR)/floorplan.tcl

# The plan's arguments are kept in a file that changes only with them, so that a new outline
# gives a new plan and placement.
PLAN_ARGS := $(FLOW_DIR)/stamps/plan_args.txt

$(PLAN_ARGS): FORCE
	@mkdir -p $(@D)
	@echo '$(FLOORPLAN_ARGS)' > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(PLAN_DIR)/floorplan.tcl: $(NETLIST) flow/floorplan.py $(PLAN_ARGS)
	python3 flow/floorplan.py --netlist $(NETLIST) $(foreach lef,$(CELL_LEFS),--lef $(lef)) --out $(PLAN_DIR) $(FLOORPLAN_ARGS)

# Hand the netlist and constraints to the stock flow
# The flow is told to take both as old, so its own first step is removed here by hand.
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	cp $< $@
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc

$(RESULTS)/1_2_yosys.sdc: $(SDC_FUNC)
	mkdir -p $(RESULTS)
	cp $< $@
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc

# The stock flow does not see the plan's files, so every floorplan starts afresh
floorplan: $(PLAN_DIR)/floorplan.tcl $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(FLOW) clean_floorplan clean_place
	$(FLOW) floorplan

# Placement through scan stitching and detailed placement
place: floorplan
	$(FLOW) place
	$(FLOW) vars
	$(MAKE) check-place

# Timing, size and the flow's own checks on the placed design
# The flow's settings come from its variables file, which names the constraints.
FLOW_VARS ?= $(FLOW_DIR)/objects/asap7/$(TOP)/base/vars.tcl

check-place:
	LEQ_RESULTS=$(RESULTS) LEQ_VARS=$(FLOW_VARS) \
	LEQ_DEF=$(PLACED_DEF) LEQ_VERILOG=$(PLACED_NETLIST) LEQ_REPORT=$(FLOW_DIR)/place_report.json \
	LEQ_TIMING=$(FLOW_DIR)/place_timing.rpt \
	$(PNR) flow/check_place.tcl 2>&1 | tee $(FLOW_DIR)/check_place.log; test $${PIPESTATUS[0]} -eq 0
	! grep -E "$(PNR_UNMATCHED)" $(FLOW_DIR)/check_place.log

# Floorplan and scan targets on the placed design
check-floorplan:
	python3 flow/check_floorplan.py --def $(PLACED_DEF) --plan $(PLAN_DIR)/floorplan.json \
		--config flow/config.mk $(foreach lef,$(CELL_LEFS),--lef $(lef)) $(FLOORPLAN_ARGS)

# Equivalence of the placed netlist with the RTL
equiv: $(EQUIV_DIR)/pass

# Constraints and taps of the placed design
early:
	signoff run $(CONFIG) --early $(PLACED_DEF)

# What CI runs on every landing
# Design, testbench, coverage and mutants by the sign-off command
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Reference model cases
model-test:
	python3 tests/test_model.py

# Cases of the share of the machine that make signoff gives its lanes
share-test:
	python3 tests/test_machine_share.py

# Five groups side by side, each with its own log: the simulator and proofs, the 1.0 flow with
# release 1.1's ECO on it, the depth-4 part, release 1.4's function and the compact part.
CI_GROUPS := ci-function ci-flow d4-ci metal-ci compact-ci
CI_DIR := $(BUILD)/ci

ci-function: function model-test bench bench-selftest depth4 formal eco-function eco-model-test d4-depth-selftest \
	spare-function spare-check-cases own-pending-selftest share-test

ci-flow: place check-floorplan equiv early eco-layout eco-equiv

# The sources and netlist that several groups read are made first, so that no group rebuilds them
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory eco-sources metal-sources d4-sources compact-sources synth
	@start=$$(date +%s); status=0; \
	for group in $(CI_GROUPS); do \
		( begin=$$(date +%s); $(MAKE) --no-print-directory $$group > $(CI_DIR)/$$group.log 2>&1; \
		  echo "$$? $$(( $$(date +%s) - begin ))" > $(CI_DIR)/$$group.status ) & \
	done; \
	wait; \
	for group in $(CI_GROUPS); do \
		echo "ci: ---- $$group ----"; cat $(CI_DIR)/$$group.log; \
		set -- $$(cat $(CI_DIR)/$$group.status); \
		echo "ci: $$group: exit status $$1, $$2 s"; [ "$$1" = 0 ] || status=1; \
	done; \
	echo "ci: every group done in $$(( $$(date +%s) - start )) s, exit status $$status"; \
	exit $$status

# Stage inputs by content
# Each stage lists its inputs' checksums in a file that is rewritten only when one of them
# changes, so that a stage is redone when an input's content changes, not its date.
STAMPS := $(FLOW_DIR)/stamps
FORCE:
# Each make writes its own temporary file, since CI's groups check the same stamps side by side.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

PLACE_INPUTS := $(NETLIST) $(SDC_FUNC) flow/config.mk $(filter-out $(CURDIR)/flow/config.mk,$(FLOW_CONFIG)) flow/floorplan.py flow/pins.tcl flow/macros.tcl \
	flow/pdn.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/gray_groups.tcl $(PLAN_ARGS)
CTS_INPUTS := flow/cts_prepare.tcl flow/cts_finish.tcl constraints/layout.sdc
FINAL_INPUTS := flow/final.tcl
ECO_INPUTS := flow/eco.tcl
$(STAMPS)/place.sha: $(PLACE_INPUTS)
$(STAMPS)/cts.sha: $(CTS_INPUTS)
$(STAMPS)/final.sha: $(FINAL_INPUTS)
$(STAMPS)/eco.sha: $(ECO_INPUTS)

# Placement, as the place target builds it
$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(MAKE) place

# Clock trees, with the bank gates hung on the register tree and timing repaired
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(FLOW) clean_cts
	$(FLOW) cts

# Global and detailed routing
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb
	$(FLOW) clean_route
	$(FLOW) route

# Final report, DEF, netlist and merged GDS of the routed design
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.sha
	rm -f $(RESULTS)/6_*
	$(FLOW) finish

# ECO on the routed database, saved as a flow variant of its own
# Its database takes the place of the fill step's, and the flow's final steps then run on it.
ECO_RESULTS := $(FLOW_DIR)/results/asap7/$(TOP)/eco
ECO_FLOW = $(FLOW) FLOW_VARIANT=eco

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.gds $(STAMPS)/eco.sha
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) $(FLOW_DIR)/logs/asap7/$(TOP)/eco
	LEQ_BASE=$(RESULTS) LEQ_ECO=$(ECO_RESULTS) LEQ_VARS=$(FLOW_VARS) \
	$(PNR) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/asap7/$(TOP)/eco/6_0_eco.log; test $${PIPESTATUS[0]} -eq 0

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report do-gds

# The hand-off GDS is the ECO's
gds: eco

# Equivalence of the final netlist with the RTL
equiv-final: $(FINAL_EQUIV_DIR)/pass

$(FINAL_EQUIV_DIR)/pass: $(ECO_RESULTS)/6_final.gds $(NETLIST) tools/drop_port.py
	$(call prove_equal,$(ECO_RESULTS)/6_final.v,$(RTL_FILES),$(SYNTH_DIR),$(FINAL_EQUIV_DIR))
	touch $@

# Hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF and both modes' constraints
# Each view is written in a session of its own, with one corner's Liberty loaded.
VIEWS := $(FLOW_DIR)/views
VIEW_RUNS := constraints:slow:func constraints:slow:shift model:slow:func model:typical:func model:fast:func

# Views of a final layout: its results folder, the views folder
write_views = rm -rf $(2) && mkdir -p $(2) && \
	for run in $(VIEW_RUNS); do \
		set -- $$(echo $$run | tr : ' '); \
		LEQ_DESIGN=$(1) LEQ_VARS=$(FLOW_VARS) LEQ_VIEWS=$(2) LEQ_VIEW=$$1 LEQ_CORNER=$$2 \
		LEQ_MODE=$$3 LEQ_VIEW_SDC=$(CURDIR)/constraints/$$3.sdc \
		$(PNR) flow/views.tcl > $(2)/$$1_$$2_$$3.log 2>&1 || { tail -20 $(2)/$$1_$$2_$$3.log; exit 1; }; \
	done && \
	cp $(1)/6_final.gds $(2)/$(TOP).gds

views: $(VIEWS)/$(TOP).gds

$(VIEWS)/$(TOP).gds: $(ECO_RESULTS)/6_final.gds flow/views.tcl $(SDC_FUNC) constraints/shift.sdc
	$(call write_views,$(ECO_RESULTS),$(VIEWS))

# Picture of the final layout
picture: $(FLOW_DIR)/final.png

$(FLOW_DIR)/final.png: $(ECO_RESULTS)/6_final.gds flow/picture.tcl
	LEQ_VARS=$(FLOW_VARS) LEQ_DEF=$(ECO_RESULTS)/6_final.def LEQ_PICTURE=$(shell readlink -f $(FLOW_DIR))/final.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# Placement picture by unit, with each unit's cell area by floorplan band
units: $(FLOW_DIR)/units.png

$(FLOW_DIR)/units.png: $(ECO_RESULTS)/6_final.gds flow/unit_picture.py
	$(or $(PYTHON_EXE),/opt/eda/bin/python3) flow/unit_picture.py --def $(ECO_RESULTS)/6_final.def \
		$(foreach lef,$(CELL_LEFS),--lef $(lef)) --plan $(PLAN_DIR)/floorplan.json \
		--out $@ --summary $(FLOW_DIR)/units.txt

# Sign-off from a clean build: every release to GDS, the sign-off command on each, then the
# project's own checks on each layout, and the release bars of releases 1.4 and 1.6
# Release 1.1 is the ECO of release 1.0, release 1.3 adds spare cells to release 1.1's layout and
# release 1.4 reconnects some of them, so one build gives all four. The depth-4 part (release 1.7)
# and the compact part (release 1.6) are built beside them, each with threads of its own. Once
# every layout is built, the lanes run in two rounds, each lane with its own log: first releases
# 1.0 and 1.1, releases 1.3 and 1.4, and the depth-4 part, then the compact part and the two
# release runs. The comparison of release 1.3 with release 1.1 reads two lanes' reports of the
# first round, so it runs between the rounds.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures; the
# lanes then run one after the other, since each recording run rewrites that file.
SIGNOFF_OUT := build/signoff/$(TOP)
SIGNOFF_FLAGS ?=
SIGNOFF_LOG := $(BUILD)/signoff_lanes
# In a round, as many lanes go side by side as the free memory holds at SIGNOFF_LANE_GB each, and
# each sign-off run in a lane takes an equal share of the cores, at most SIGNOFF_LANE_MAX_CORES.
# SIGNOFF_LANE_GB is a lane's peak, its sign-off run and own checks together, at up to that many
# cores, with a margin. A sign-off run outside the lanes takes every core.
SIGNOFF_LANE_GB ?= 17
SIGNOFF_LANE_MAX_CORES ?= 8
SIGNOFF_SHARE = python3 scripts/machine_share.py --run-gb $(SIGNOFF_LANE_GB) --max-cores $(SIGNOFF_LANE_MAX_CORES)
SIGNOFF_JOBS ?=
SIGNOFF_CORES = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
SIGNOFF_FIRST := signoff-lane-1.0 signoff-lane-1.3 signoff-lane-1.7
SIGNOFF_SECOND := signoff-lane-1.6 signoff-release-1.4 signoff-release-1.6

.PHONY: $(SIGNOFF_FIRST) $(SIGNOFF_SECOND)

# The lanes of a round, as many at a time as the machine's share gives, each with its own log,
# then each log in turn; a failed lane sets status
signoff_lanes = set -- $$($(SIGNOFF_SHARE) --runs $(if $(SIGNOFF_FLAGS),1,$(words $(1)))); \
	if [ $$\# != 4 ]; then echo "signoff: MISS no share of the machine for the lanes"; status=1; \
		set -- 1 $(SIGNOFF_LANE_MAX_CORES) 0 0; fi; \
	echo "signoff: $$3 GB of memory free and $$4 cores: $$1 lane(s) at a time, each sign-off run with -j $$2"; \
	rm -f $(foreach lane,$(1),$(SIGNOFF_LOG)/$(lane).status); \
	printf '%s\n' $(1) | xargs -P $$1 -I LANE bash -c \
		'$(MAKE) --no-print-directory LANE SIGNOFF_JOBS='$$2' > $(SIGNOFF_LOG)/LANE.log 2>&1; echo $$? > $(SIGNOFF_LOG)/LANE.status'; \
	for lane in $(1); do \
		echo "signoff: ---- $$lane ----"; cat $(SIGNOFF_LOG)/$$lane.log; \
		echo "signoff: $$lane: exit status $$(cat $(SIGNOFF_LOG)/$$lane.status)"; \
		[ "$$(cat $(SIGNOFF_LOG)/$$lane.status)" = 0 ] || status=1; \
	done

# Final DEFs of releases 1.0, 1.1, 1.3 and 1.4 against those of run L23, which signed them off
# A change to a shared script or setting must leave every earlier release's layout as it was.
# The list's line for the depth-4 part stands for release 1.2, which release 1.7 replaces in the build.
RELEASE_DEFS := runs/final_defs_L23.sha256
RELEASE_DEF_FILES = $(patsubst $(CURDIR)/%,%,$(ECO_RESULTS)/6_final.def $(R11_RESULTS)/6_final.def \
	$(R13_RESULTS)/6_final.def $(R14_RESULTS)/6_final.def)
DEFS_SELFTEST := $(BUILD)/defs_selftest

.PHONY: defs-check defs-check-selftest defs-list

defs-check:
	grep -v " build/d4/" $(RELEASE_DEFS) | sha256sum --check --strict

# The comparison with one DEF changed by a line, where it must fail
defs-check-selftest:
	@rm -rf $(DEFS_SELFTEST) && mkdir -p $(DEFS_SELFTEST)
	@set -- $$(grep -v "^#" $(RELEASE_DEFS) | head -1); \
	cp $$2 $(DEFS_SELFTEST)/changed.def && echo "# changed" >> $(DEFS_SELFTEST)/changed.def && \
	echo "$$1  $(DEFS_SELFTEST)/changed.def" > $(DEFS_SELFTEST)/list.sha256
	@echo "selftest: DEF comparison with a line added to $$(grep -v '^#' $(RELEASE_DEFS) | head -1 | cut -d' ' -f3)"
	@if sha256sum --check --strict $(DEFS_SELFTEST)/list.sha256; then \
		echo "selftest: FAIL, the comparison passed"; exit 1; fi
	@echo "selftest: the DEF comparison failed on the changed DEF, as expected"

# The list of this build's final DEFs, for a run that becomes the reference
DEFS_RUN ?= L23 (make signoff of e906ca9)

defs-list:
	@echo "# Final DEFs of run $(DEFS_RUN), written by make defs-list from that run's build; do not edit"
	@for def in $(RELEASE_DEF_FILES); do echo "$$(sha256sum < $$def | cut -d' ' -f1)  $$def"; done

signoff-lane-1.0:
	status=0; \
	echo "signoff: release 1.0"; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) $(SIGNOFF_CORES) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) views-check || status=1; \
	echo "signoff: release 1.1"; \
	signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_FLAGS) $(SIGNOFF_CORES) || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) eco-views-check eco-abstract || status=1; \
	exit $$status

signoff-lane-1.3:
	status=0; \
	echo "signoff: release 1.3"; \
	signoff run $(R13_CONFIG) $(SIGNOFF_FLAGS) $(SIGNOFF_CORES) || status=1; \
	$(MAKE) spare-checks || status=1; \
	echo "signoff: release 1.4"; \
	signoff run $(R14_CONFIG) $(SIGNOFF_FLAGS) $(SIGNOFF_CORES) || status=1; \
	$(MAKE) metal-checks || status=1; \
	exit $$status

signoff-lane-1.7:
	$(MAKE) d4-checks

signoff-lane-1.6:
	$(MAKE) compact-checks

signoff-release-1.4:
	signoff run $(R14_CONFIG) --release $(SIGNOFF_CORES) --out build/signoff/release_metal

signoff-release-1.6:
	signoff run $(C15_CONFIG) --release $(SIGNOFF_CORES) --out build/signoff/release_compact

# A clean checkout has no build folder: the part builds' logs need it before they start.
signoff:
	$(MAKE) clean
	@mkdir -p $(dir $(D4_LOG)) $(dir $(C15_LOG))
	@echo "signoff: building releases 1.0, 1.1, 1.3 and 1.4, and beside them the depth-4 part ($(D4_LOG)) and the compact part ($(C15_LOG))"
	status=0; \
	( $(MAKE) d4-build > $(D4_LOG) 2>&1; echo $$? > $(D4_LOG).status ) & \
	( $(MAKE) compact-build > $(C15_LOG) 2>&1; echo $$? > $(C15_LOG).status ) & \
	$(MAKE) $(VIEWS)/$(TOP).gds $(R11_VIEWS)/$(TOP).gds $(R13_VIEWS)/$(TOP).gds $(R14_VIEWS)/$(TOP).gds \
		picture units eco-synth eco-picture spare-picture metal-synth metal-picture || status=1; \
	wait; \
	for log in $(D4_LOG) $(C15_LOG); do \
		tail -5 $$log; \
		if [ "$$(cat $$log.status)" != 0 ]; then echo "signoff: MISS the build in $$log did not end with exit status 0"; status=1; fi; \
	done; \
	echo "signoff: final DEFs of releases 1.0, 1.1, 1.3 and 1.4 against run L23's"; \
	$(MAKE) defs-check defs-check-selftest || status=1; \
	mkdir -p $(SIGNOFF_LOG); \
	$(call signoff_lanes,$(SIGNOFF_FIRST)); \
	echo "signoff: release 1.3 against release 1.1"; \
	$(MAKE) spare-compare spare-compare-selftest || status=1; \
	echo "signoff: the compact part, and the release bars of releases 1.4 and 1.6"; \
	$(call signoff_lanes,$(SIGNOFF_SECOND)); \
	echo "signoff: exit status $$status"; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects \
		$(PLAN_DIR) $(PLACED_DEF) $(PLACED_NETLIST) $(EQUIV_DIR) $(FINAL_EQUIV_DIR) $(STAMPS) $(VIEWS) \
		$(R11) $(R11_VIEWS) $(R13) $(R13_VIEWS) $(R14) $(R14_VIEWS) $(D4) $(D4_LOG) $(D4_LOG).status \
		$(C15) $(C15_LOG) $(C15_LOG).status $(SIGNOFF_LOG)

include eco/eco.mk
include spare/spare.mk
include metal/metal.mk
include metal/bench.mk
include d4/d4.mk
include compact/compact.mk
include mend/bench.mk

# Latency equalizer build

SHELL := /bin/bash
.DELETE_ON_ERROR:

TOP := leq
THREADS ?= 8
BUILD := $(CURDIR)/build
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FUNC := constraints/func.sdc

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_DIR := $(BUILD)/flow
PLAN_DIR := $(FLOW_DIR)/plan
RESULTS := $(FLOW_DIR)/results/asap7/$(TOP)/base
PLACED_DEF := $(FLOW_DIR)/$(TOP)_placed.def
PLACED_NETLIST := $(FLOW_DIR)/$(TOP)_placed.v

include tools/tools.mk

.PHONY: all synth plan floorplan place check-place check-floorplan equiv early ci clean

all: place

# Synthesis
synth: $(NETLIST)

# Floorplan from the synthesized netlist
plan: $(PLAN_DIR)/floorplan.tcl

$(PLAN_DIR)/floorplan.tcl: $(NETLIST) flow/floorplan.py
	python3 flow/floorplan.py --netlist $(NETLIST) $(foreach lef,$(CELL_LEFS),--lef $(lef)) --out $(PLAN_DIR)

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
		--config flow/config.mk $(foreach lef,$(CELL_LEFS),--lef $(lef))

# Equivalence of the placed netlist with the RTL
equiv: $(EQUIV_DIR)/pass

# Constraints and taps of the placed design
early:
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

# What CI runs on every landing
ci: place check-floorplan equiv early

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects \
		$(PLAN_DIR) $(PLACED_DEF) $(PLACED_NETLIST) $(EQUIV_DIR)

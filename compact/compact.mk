# Release 1.6: the compact part, release 1.4's function with the mends of the join wait and the
# SLACK clear, at EB_DEPTH 8 on a smaller outline
# The top-level Makefile includes this file last. The part runs the 1.0 stages in a make of
# its own, with its build folder, sources, configuration, layout settings and outline passed down.

C15 := $(CURDIR)/build/compact
C15_SRC := $(C15)/src
C15_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/status_rtl.patch eco/status_model.patch \
	eco/status_tb.patch mend/rtl.patch mend/tb.patch
C15_CONFIG := signoff/$(TOP)_compact.toml
C15_SIGNOFF_OUT := build/signoff/$(TOP)_compact
C15_THREADS ?= 6
C15_RESULTS := $(C15)/flow/results/asap7/$(TOP)/eco
C15_FINAL := $(C15)/flow/results/asap7/$(TOP)/spare
C15_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('compact/design.json'))['files']))")
C15_FINAL_EQUIV := $(shell readlink -f $(BUILD))/compact/equiv_final
C15_FLOW_CONFIG := $(CURDIR)/compact/config.mk

# Outline and bands of the part (Plan of the latency equalizer, section Release 1.5)
C15_OUTLINE := --die 169.344 107.46 --band-density 0.75 --min-north 7.0 --min-channel 8.6 \
	--utilization-range 0.63 0.73

# The 1.0 stages with the part's inputs
C15_MAKE = $(MAKE) --no-print-directory BUILD=$(C15) DESIGN_JSON=compact/design.json CONFIG=$(C15_CONFIG) \
	BENCH_TB=$(C15_SRC)/tb FLOORPLAN_ARGS="$(C15_OUTLINE)" FLOW_CONFIG=$(C15_FLOW_CONFIG) \
	THREADS=$(C15_THREADS) OWN_POWER=$(C15_SIGNOFF_OUT)/power/instances.tsv

.PHONY: compact-sources compact-synth compact-place compact-floorplan-check compact-equiv compact-equiv-final \
	compact-early compact-function compact-model-test compact-bench compact-gds compact-views compact-picture \
	compact-units compact-own-checks compact-views-check compact-paths compact-phase-drift compact-ci \
	compact-build compact-checks compact-signoff compact-cts compact-route

# Patched copy of the sources: the 1.0 files with release 1.1's and release 1.4's patches and the
# mends, at the top's default EB_DEPTH of 8
C15_SOURCES := $(shell find rtl tb model tests -type f) $(C15_PATCHES)
$(STAMPS)/c15_sources.sha: $(C15_SOURCES)

$(C15_SRC)/applied: $(STAMPS)/c15_sources.sha
	rm -rf $(C15_SRC) && mkdir -p $(C15_SRC)
	cp -r rtl tb model tests $(C15_SRC)/
	for patch in $(C15_PATCHES); do \
		echo "compact: applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -d $(C15_SRC) < $$patch || exit 1; \
	done
	touch $@

compact-sources: $(C15_SRC)/applied

# Stages of the 1.0 flow, to the routed layout before the spare pool
compact-synth compact-place compact-cts compact-route compact-equiv compact-early compact-gds compact-views-check \
	compact-bench: compact-sources
	$(C15_MAKE) $(patsubst compact-%,%,$@)

compact-floorplan-check: compact-sources
	$(C15_MAKE) check-floorplan

# Own checks on the final layout, the pool included
C15_OWN = OWN_DEF=$(C15_FINAL)/6_final.def OWN_NETLIST=$(C15_FINAL)/6_final.v

compact-own-checks compact-paths: compact-sources
	$(C15_MAKE) -k $(patsubst compact-%,%,$@) $(C15_OWN)

# Equivalence of the final netlist, the pool included, with the part's RTL
compact-equiv-final: $(C15_FINAL_EQUIV)/pass

$(C15_FINAL_EQUIV)/pass: $(C15_FINAL)/6_final.gds tools/drop_port.py
	$(call prove_equal,$(C15_FINAL)/6_final.v,$(C15_RTL_FILES),$(C15)/synth,$(C15_FINAL_EQUIV))
	touch $@

# Pictures of the final layout and of the cells by unit
C15_VARS = $(C15)/flow/objects/asap7/$(TOP)/base/vars.tcl
C15_PICTURE := $(C15)/picture/final.png

compact-picture: $(C15_PICTURE)

$(C15_PICTURE): $(C15_FINAL)/6_final.gds flow/picture.tcl
	mkdir -p $(@D)
	LEQ_VARS=$(C15_VARS) LEQ_DEF=$(C15_FINAL)/6_final.def LEQ_PICTURE=$$(readlink -f $(@D))/$(@F) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(basename $@).log 2>&1 && \
	test -f $@

compact-units: $(C15)/picture/units.png

$(C15)/picture/units.png: $(C15_FINAL)/6_final.gds flow/unit_picture.py
	$(or $(PYTHON_EXE),/opt/eda/bin/python3) flow/unit_picture.py --def $(C15_FINAL)/6_final.def \
		$(foreach lef,$(CELL_LEFS),--lef $(lef)) --plan $(C15)/flow/plan/floorplan.json \
		--out $@ --summary $(C15)/picture/units.txt

# Hand-off views, written from the final layout
compact-views: compact-spare-views

# make views builds the part's views with the others, except in the part's own make
ifneq ($(BUILD),$(C15))
views: compact-views
endif

# Drift runs at random lane phases, written up in a record of the part's own
compact-phase-drift: compact-sources
	$(C15_MAKE) phase-drift PHASE_DRIFT_RECORD=runs/phase_drift_compact.rst PHASE_DRIFT_TARGET=compact-phase-drift

# Design, testbench, coverage and mutants of the part by the sign-off command
compact-function: compact-sources
	signoff run $(C15_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/compact_function

# Reference model cases on the patched model
compact-model-test: compact-sources
	cd $(C15_SRC) && python3 tests/test_model.py

# What CI runs on the part: sign-off's design and bench checks, its early run on the placed
# design, the flow through global placement with the floorplan check, the placed netlist's proof,
# and the new bench runs on the RTL without the mends, where each must fail
compact-ci: compact-function compact-model-test compact-place compact-floorplan-check compact-equiv compact-early \
	mend-selftest

# Sign-off of the part: layout to GDS with its views and pictures, then the sign-off command, the
# own checks, the views read back and the final netlist's proof
C15_LOG := $(CURDIR)/build/compact_build.log

compact-build: compact-sources
	$(C15_MAKE) gds
	$(MAKE) compact-spare-layout
	$(MAKE) compact-views compact-picture compact-units

compact-checks: compact-sources
	status=0; \
	echo "signoff: release 1.6, the compact part"; \
	signoff run $(C15_CONFIG) $(SIGNOFF_FLAGS) $(SIGNOFF_CORES) || status=1; \
	$(C15_MAKE) check-floorplan || status=1; \
	$(MAKE) compact-own-checks || status=1; \
	$(MAKE) compact-spare-checks || status=1; \
	$(C15_MAKE) views-check || status=1; \
	$(MAKE) compact-equiv-final || status=1; \
	$(MAKE) compact-phase-drift || status=1; \
	echo "signoff: compact part exit status $$status"; \
	exit $$status

compact-signoff: compact-build
	$(MAKE) compact-checks
include compact/spare.mk

# Release 1.4 and the part side by side, from one make signoff
.PHONY: compact-figures

compact-figures:
	python3 scripts/part_figures.py --names 1.4,1.6 \
		--before-report $(R14_SIGNOFF_OUT)/report.json --before-clocks $(BUILD)/own_r14/clocks/report.txt \
		--before-gray $(BUILD)/own_r14/gray/report.txt --before-route $(FLOW_DIR)/logs/asap7/$(TOP)/base/5_1_grt.log \
		--before-spare $(R14)/check/spare_check.txt \
		--after-report $(C15_SIGNOFF_OUT)/report.json --after-clocks $(C15)/own/clocks/report.txt \
		--after-gray $(C15)/own/gray/report.txt --after-route $(C15)/flow/logs/asap7/$(TOP)/base/5_1_grt.log \
		--after-spare $(C15_SPARE)/check/spare_check.txt \
		--config $(C15_CONFIG) --run $(FIGURES_RUN) --out runs/compact_figures.rst

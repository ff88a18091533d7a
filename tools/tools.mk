# Tool commands and their rules
# The top-level Makefile includes this file and names no tool itself.

comma := ,
SYNTH_TOOL ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_TOOL ?= eqcheck

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
MACRO_LIB := $(ASAP7_LIB)/fakeregfile_128x64.lib
MACRO_LEF := $(ASAP7_LEF)/fakeregfile_128x64.lef

# Slow corner cells in both thresholds, macro view last since the first file sets the units
SLOW_LIBS := $(foreach vt,RVT LVT,\
	$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(MACRO_LIB)
CELL_LEFS := $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(MACRO_LEF)

# Cells barred in synthesis: weak sizes, scan flops (swapped in after the floorplan),
# and DFFHQx4, which has no scan twin
# The full adder is barred too: mapped as a three-input XOR in the byte parity trees
# behind the macros, its 230 ps output slews cost 170 ps at placement.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* SDF* DFFHQx4* DFFLQ*
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis of an RTL file list into a folder
synthesize = mkdir -p $(2) && \
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(2) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_FILES="$(abspath $(1))" SYNTH_SDC=$(abspath $(SDC_FUNC)) SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_TOOL) --run-record $(2)/run.json tools/synth.tcl 2>&1 | tee $(2)/synth.log; \
	test $${PIPESTATUS[0]} -eq 0

$(NETLIST): $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
	$(call synthesize,$(RTL_FILES),$(SYNTH_DIR))

# Stock layout flow on the place-and-route tool
# A part with settings of its own names its configuration, which includes release 1.0's.
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_DIR) \
	LEQ_ROOT=$(CURDIR) LEQ_NETLIST=$(NETLIST) LEQ_PLAN=$(PLAN_DIR) LEQ_SDC=$(abspath $(SDC_FUNC)) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
PNR = $(PNR_EXE) -threads $(THREADS) -exit -no_splash

# Warning of a constraint whose name matches nothing, which the check of the placed design fails on
PNR_UNMATCHED := \[WARNING STA-[0-9]+\].*(not found|matched nothing)

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through links, so it runs in the build folder's real path.
# Scan is held off, and the scan outputs, which the RTL ties low, are compared on neither side.
EQUIV_DIR := $(shell readlink -f $(BUILD))/eqcheck
R11_EQUIV_DIR := $(shell readlink -f $(BUILD))/r11/eqcheck
R13_EQUIV_DIR := $(shell readlink -f $(BUILD))/r13/eqcheck
R14_EQUIV_DIR := $(shell readlink -f $(BUILD))/r14/eqcheck
FINAL_EQUIV_DIR := $(shell readlink -f $(BUILD))/eqcheck_final
EQUIV_CLOCKS := core_clk, cfg_clk, qdr_rclk0, qdr_rclk1, rld_rclk0, rld_rclk1
EQUIV_WALL := 3600

# Proof of a netlist against RTL: netlist, RTL files, synthesis folder, work folder
prove_equal = rm -rf $(4) && mkdir -p $(4)/in && \
	$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
		--threads $(THREADS) --findings $(4)/in/findings.txt -o $(4)/in/ref.v $(abspath $(2)) && \
	python3 tools/drop_port.py scan_out $(1) $(4)/in/net.v && \
	cp -r $(3)/stages $(4)/in/stages && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SLOW_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; } > $(4)/job.yaml && \
	cd $(4) && $(EQUIV_TOOL) --config job.yaml 2>&1 | tee run.log; test $${PIPESTATUS[0]} -eq 0

$(EQUIV_DIR)/pass: $(PLACED_NETLIST) $(RTL_FILES) tools/drop_port.py
	$(call prove_equal,$(PLACED_NETLIST),$(RTL_FILES),$(SYNTH_DIR),$(EQUIV_DIR))
	touch $@

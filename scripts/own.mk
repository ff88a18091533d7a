# Own checks of the layout and netlist
# The top-level Makefile includes this file after setting BUILD, RESULTS, TOP, RTL_FILES,
# SDC_FUNC, PLACED_DEF and PLACED_NETLIST.

include tools/own_sim.mk

OWN_DIR := $(BUILD)/own
OWN_THREADS ?= 4
OWN_TIMEOUT ?= 1800
OWN_PLATFORM := $(FLOW_HOME)/platforms/asap7
OWN_CASES := tests/cases/own

# Take the final layout and netlist, the ECO's first, then the routed ones, then the placed ones
OWN_ECO_RESULTS := $(FLOW_DIR)/results/asap7/$(TOP)/eco
OWN_DEF ?= $(firstword $(wildcard $(OWN_ECO_RESULTS)/6_final.def $(RESULTS)/6_final.def) $(PLACED_DEF))
OWN_NETLIST ?= $(firstword $(wildcard $(OWN_ECO_RESULTS)/6_final.v $(RESULTS)/6_final.v) $(PLACED_NETLIST))
OWN_CHAINS ?= $(RESULTS)/scan_chains.txt
OWN_POWER ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv
OWN_SDC ?= $(SDC_FUNC)
OWN_CONFIG ?= $(CONFIG)

OWN_LEFS := $(OWN_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(OWN_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(OWN_PLATFORM)/lef/fakeregfile_128x64.lef
OWN_LIBERTY := $(foreach flavor,RVT LVT SLVT,\
	$(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
	$(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
	$(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz \
	$(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz \
	$(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib)
OWN_KIT_MODELS := $(addprefix $(OWN_PLATFORM)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
OWN_CLOCK_GATE_MODEL := tb/models/ICGx1_ASAP7_75t_R.sv
OWN_MACRO_MODEL := rtl/models/fakeregfile_128x64.sv

# Timing session: script, layout, constraints, report
own_timing = mkdir -p $(dir $(4)) && rm -f $(4) && OWN_DEF=$(2) OWN_SDC="$(3)" OWN_REPORT=$(4) \
	timeout $(OWN_TIMEOUT) openroad -no_init -no_splash -threads $(OWN_THREADS) -exit $(1) > $(basename $(4)).log 2>&1; \
	status=$$?; grep -E "^check: " $(basename $(4)).log; if [ -f $(4) ]; then cat $(4); fi; \
	echo "check: exit status $$status, log in $(basename $(4)).log"; exit $$status

# Bad-input run that must end with a miss (exit status 1) and report the given line
own_expect_miss = status=0; ( $(1) ) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "selftest: FAIL, exit status $$status where a miss (1) was expected"; exit 1; fi; \
	if ! grep -qF -- "$(3)" $(2); then echo "selftest: FAIL, $(2) lacks '$(3)'"; exit 1; fi; \
	echo "selftest: the check failed on the bad input, as expected: $(3)"

.PHONY: own-checks own-clocks own-gray own-cells own-scan own-reset own-reset-rtl own-reset-netlist
.PHONY: own-selftest own-selftest-clocks own-selftest-gray own-selftest-cells own-selftest-scan own-selftest-reset

# Every check; make -k runs all of them past the first miss
own-checks: own-clocks own-gray own-cells own-scan own-reset

# Insertion delay and skew of every clock, in the functional and shift modes
# A skew miss passes as open only while signoff/pending holds it under the release's row.
OWN_SHIFT_SDC ?= constraints/shift.sdc
OWN_NAME = $(basename $(notdir $(OWN_CONFIG)))
OWN_PENDING ?= signoff/pending

own-clocks:
	@echo "clocks: $(OWN_DEF) with $(OWN_SDC), then with $(OWN_SHIFT_SDC)"
	@( $(call own_timing,scripts/clock_tree.tcl,$(OWN_DEF),$(OWN_SDC),$(OWN_DIR)/clocks/report.txt) ); \
	func=$$?; \
	( $(call own_timing,scripts/clock_tree.tcl,$(OWN_DEF),$(OWN_SHIFT_SDC),$(OWN_DIR)/clocks/shift.txt) ); \
	shift=$$?; \
	python3 scripts/own_pending.py --pending $(OWN_PENDING) --key own:clocks:$(OWN_NAME):skew --match "domain skew" \
		--report $(OWN_DIR)/clocks/report.txt:$$func --report $(OWN_DIR)/clocks/shift.txt:$$shift

# Gray pointer bits and buffer data at the lane crossings
own-gray:
	@echo "gray: $(OWN_DEF) with $(OWN_SDC)"
	@$(call own_timing,scripts/gray_bus.tcl,$(OWN_DEF),$(OWN_SDC),$(OWN_DIR)/gray/report.txt)

# SLVT share, utilization and SRAM power
own-cells:
	@mkdir -p $(OWN_DIR)/cells
	@rm -f $(OWN_DIR)/cells/report.txt
	timeout $(OWN_TIMEOUT) python3 scripts/cell_usage.py --def $(OWN_DEF) $(addprefix --lef ,$(OWN_LEFS)) \
		--power $(OWN_POWER) --config $(OWN_CONFIG) --report $(OWN_DIR)/cells/report.txt

# Scan shift through every chain
own-scan:
	@mkdir -p $(OWN_DIR)/scan
	@rm -f $(OWN_DIR)/scan/report.txt
	timeout $(OWN_TIMEOUT) python3 scripts/scan_shift.py --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) \
		$(addprefix --liberty ,$(OWN_LIBERTY)) --model $(OWN_MACRO_MODEL) \
		--build $(OWN_DIR)/scan/bench --report $(OWN_DIR)/scan/report.txt --threads $(OWN_THREADS)

# Outputs known after the minimum reset, on the RTL and on the netlist
own-reset: own-reset-rtl own-reset-netlist

own-reset-rtl:
	@mkdir -p $(OWN_DIR)/reset
	@printf "%s\n" $(RTL_FILES) $(OWN_MACRO_MODEL) $(OWN_CLOCK_GATE_MODEL) scripts/reset_x_tb.sv > $(OWN_DIR)/reset/rtl.f
	@rm -f $(OWN_DIR)/reset/rtl_report.txt
	@echo "reset: RTL"
	@timeout $(OWN_TIMEOUT) $(call own_reset_run,$(OWN_DIR)/reset/rtl.f,$(OWN_DIR)/reset/rtl_report.txt) \
		> $(OWN_DIR)/reset/rtl.log 2>&1; status=$$?; grep -E "^reset-x: " $(OWN_DIR)/reset/rtl.log | head -30; \
		cat $(OWN_DIR)/reset/rtl_report.txt; echo "reset: exit status $$status"; exit $$status

own-reset-netlist:
	@mkdir -p $(OWN_DIR)/reset
	python3 scripts/kit_models.py --out $(OWN_DIR)/reset/kit_cells.v $(OWN_KIT_MODELS)
	@printf "%s\n" $(OWN_DIR)/reset/kit_cells.v $(OWN_MACRO_MODEL) $(OWN_NETLIST) scripts/reset_x_tb.sv > $(OWN_DIR)/reset/netlist.f
	@rm -f $(OWN_DIR)/reset/netlist_report.txt
	@echo "reset: netlist $(OWN_NETLIST)"
	@timeout $(OWN_TIMEOUT) $(call own_reset_run,$(OWN_DIR)/reset/netlist.f,$(OWN_DIR)/reset/netlist_report.txt,$(own_reset_netlist_options)) \
		> $(OWN_DIR)/reset/netlist.log 2>&1; status=$$?; grep -E "^reset-x: " $(OWN_DIR)/reset/netlist.log | head -30; \
		cat $(OWN_DIR)/reset/netlist_report.txt; echo "reset: exit status $$status"; exit $$status

# Each check on a bad input, where it must fail
own-selftest: own-selftest-clocks own-selftest-gray own-selftest-gray-bit own-selftest-gray-data own-selftest-cells own-selftest-scan own-selftest-reset

own-selftest-clocks:
	@echo "selftest: clock check with core_clk at a wrong period"
	@$(call own_expect_miss,$(call own_timing,scripts/clock_tree.tcl,$(OWN_DEF),$(OWN_SDC) $(OWN_CASES)/clock_wrong_period.sdc,$(OWN_DIR)/selftest/clocks.txt),$(OWN_DIR)/selftest/clocks.txt,MISS clock core_clk has a period of 1000)

# The pending verdict on case reports: a held skew miss is open, and a stale row, a miss that the
# row does not hold, a miss without a row and a cut report each fail
.PHONY: own-pending-selftest

own_pending_case = python3 scripts/own_pending.py --pending $(1) --key own:clocks:leq_case:skew --match "domain skew" \
	--report $(OWN_CASES)/$(2)

own-pending-selftest:
	@echo "selftest: pending verdict with the skew miss held by its row"
	@$(call own_pending_case,$(OWN_CASES)/pending_list.txt,clocks_skew_miss.txt:1) | tee /dev/stderr | grep -q "^pending: OPEN"
	@for case in "pending_list.txt clocks_pass.txt:0 nothing fails under it" \
		"pending_list.txt clocks_insertion_miss.txt:1 1 of 2 misses not on the list" \
		"/dev/null clocks_skew_miss.txt:1 1 of 1 misses not on the list" \
		"pending_list.txt clocks_cut.txt:1 has no result line" \
		"pending_list.txt clocks_skew_miss.txt:0 with exit status 0"; do \
		set -- $$case; list=$$1; run=$$2; shift 2; \
		case $$list in /*) ;; *) list=$(OWN_CASES)/$$list ;; esac; \
		echo "selftest: pending verdict on $$run with $$list"; \
		if $(call own_pending_case,$$list,$$run) > $(BUILD)/pending_selftest.txt; then \
			cat $(BUILD)/pending_selftest.txt; echo "selftest: FAIL, the verdict passed"; exit 1; fi; \
		grep -F -- "$$*" $(BUILD)/pending_selftest.txt || { echo "selftest: FAIL, no '$$*'"; exit 1; }; \
	done
	@echo "selftest: the pending verdict failed on every bad case, as expected"

# Bad Gray bus layout from the routed one: case, DEF to write
own_gray_fault = mkdir -p $(dir $(2)) && rm -f $(2) && \
	OWN_DEF=$(OWN_DEF) OWN_FAULT_CASE=$(1) OWN_FAULT_DEF=$(2) timeout $(OWN_TIMEOUT) \
	$(PNR_EXE) -threads $(OWN_THREADS) -exit -no_splash scripts/gray_fault.tcl > $(basename $(2)).log 2>&1; \
	status=$$?; grep -E "^fault: " $(basename $(2)).log; \
	if [ $$status -ne 0 ] || [ ! -f $(2) ]; then \
	echo "selftest: FAIL, no bad layout (exit status $$status), log in $(basename $(2)).log"; exit 1; fi

# Hold a bad-input report to one miss: report, the miss in words
own_only_miss = misses=$$(grep -c "^MISS " $(1)); \
	if [ $$misses -ne 1 ]; then echo "selftest: FAIL, $$misses misses where only $(2) was expected"; exit 1; fi; \
	echo "selftest: $(2) is the only miss"

.PHONY: own-selftest-gray-bit own-selftest-gray-data

# Each bad layout must miss its own limit at SS and nothing else, so every limit is seen to fail on its own
own-selftest-gray:
	@echo "selftest: Gray bus check with two delay cells routed in front of one write pointer bit of lane 0"
	@$(call own_gray_fault,spread,$(OWN_DIR)/selftest/gray_fault.def)
	@$(call own_expect_miss,$(call own_timing,scripts/gray_bus.tcl,$(OWN_DIR)/selftest/gray_fault.def,$(OWN_SDC),$(OWN_DIR)/selftest/gray.txt),$(OWN_DIR)/selftest/gray.txt,MISS lane 0 write pointer at ss: spread)
	@$(call own_only_miss,$(OWN_DIR)/selftest/gray.txt,the spread of lane 0's write pointer at ss)

own-selftest-gray-bit:
	@echo "selftest: Gray bus check with delay cells routed in front of every read pointer bit of lane 0"
	@$(call own_gray_fault,bit,$(OWN_DIR)/selftest/gray_fault_bit.def)
	@$(call own_expect_miss,$(call own_timing,scripts/gray_bus.tcl,$(OWN_DIR)/selftest/gray_fault_bit.def,$(OWN_SDC),$(OWN_DIR)/selftest/gray_bit.txt),$(OWN_DIR)/selftest/gray_bit.txt,MISS lane 0 read pointer at ss: g_lane[0].u_lane_rx.u_buffer.u_read_code_sync.sync_stage1)
	@$(call own_only_miss,$(OWN_DIR)/selftest/gray_bit.txt,one bit of lane 0's read pointer at ss)

own-selftest-gray-data:
	@echo "selftest: Gray bus check with delay cells routed in front of one data bit of lane 0's core read flop"
	@$(call own_gray_fault,data,$(OWN_DIR)/selftest/gray_fault_data.def)
	@$(call own_expect_miss,$(call own_timing,scripts/gray_bus.tcl,$(OWN_DIR)/selftest/gray_fault_data.def,$(OWN_SDC),$(OWN_DIR)/selftest/gray_data.txt),$(OWN_DIR)/selftest/gray_data.txt,MISS lane 0 buffer data at ss: g_lane[0].u_lane_rx.u_buffer.read_data)
	@$(call own_only_miss,$(OWN_DIR)/selftest/gray_data.txt,the buffer data of lane 0 at ss)

own-selftest-cells:
	@mkdir -p $(OWN_DIR)/selftest
	@rm -f $(OWN_DIR)/selftest/cells.txt
	@echo "selftest: cell check with one SRAM under its power"
	@$(call own_expect_miss,python3 scripts/cell_usage.py --def $(OWN_DEF) $(addprefix --lef ,$(OWN_LEFS)) \
		--power $(OWN_CASES)/sram_power_low.tsv --config $(OWN_CONFIG) --report $(OWN_DIR)/selftest/cells.txt,$(OWN_DIR)/selftest/cells.txt,MISS SRAM g_source[2].u_bank.g_macro[1].u_sram.u_macro draws 2.100 mW, with 0.500 mW added 2.600 mW)

own-selftest-scan:
	@mkdir -p $(OWN_DIR)/selftest
	@rm -f $(OWN_DIR)/selftest/scan.txt
	@echo "selftest: scan check with two flops swapped in the chain order"
	python3 scripts/chain_edit.py --chains $(OWN_CHAINS) --case $(OWN_CASES)/chain_swap.txt --out $(OWN_DIR)/selftest/chains.txt
	@$(call own_expect_miss,timeout $(OWN_TIMEOUT) python3 scripts/scan_shift.py --netlist $(OWN_NETLIST) --chains $(OWN_DIR)/selftest/chains.txt \
		$(addprefix --liberty ,$(OWN_LIBERTY)) --model $(OWN_MACRO_MODEL) \
		--build $(OWN_DIR)/scan/bench --report $(OWN_DIR)/selftest/scan.txt --threads $(OWN_THREADS),$(OWN_DIR)/selftest/scan.txt,MISS chain 3: position 10)

own-selftest-reset:
	@mkdir -p $(OWN_DIR)/selftest
	@echo "selftest: reset check with a reset synchronizer that never asserts"
	@printf "%s\n" $(subst rtl/leq_reset_sync.sv,$(OWN_CASES)/reset_sync_released.sv,$(RTL_FILES)) \
		$(OWN_MACRO_MODEL) $(OWN_CLOCK_GATE_MODEL) scripts/reset_x_tb.sv > $(OWN_DIR)/selftest/reset.f
	@rm -f $(OWN_DIR)/selftest/reset.txt
	@$(call own_expect_miss,timeout $(OWN_TIMEOUT) $(call own_reset_run,$(OWN_DIR)/selftest/reset.f,$(OWN_DIR)/selftest/reset.txt) \
		> $(OWN_DIR)/selftest/reset.log 2>&1,$(OWN_DIR)/selftest/reset.txt,MISS req_ready is unknown)

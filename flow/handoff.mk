# Hand-off views read back
# The top-level Makefile includes this file. It reads BUILD, FLOW_DIR, VIEWS, TOP, SDC_FUNC and FLOW_VARS,
# and the tool layer's PNR and PNR_UNMATCHED, when a recipe runs.

VIEWS_CHECK_DIR = $(BUILD)/views_check
VIEWS_CHECK_TIMEOUT ?= 900
VIEWS_BAD_PIN := tests/cases/own/abstract_pin_moved.txt

# Read-back session of one part, with its abstract, work folder and log
views_read = mkdir -p $(3) && LEQ_READ=$(1) LEQ_ABSTRACT=$(2) LEQ_READ_DIR=$(3) LEQ_VIEWS=$(VIEWS) \
	LEQ_VARS=$(or $(FLOW_VARS),$(FLOW_DIR)/objects/asap7/$(TOP)/base/vars.tcl) \
	LEQ_VIEW_SDC=$(abspath $(SDC_FUNC)) \
	timeout $(VIEWS_CHECK_TIMEOUT) $(PNR) flow/read_views.tcl 2>&1 | tee $(3)/$(1).log | grep --line-buffered -E "^(views|MISS|Error)"; \
	test $${PIPESTATUS[0]} -eq 0

.PHONY: views-check views-check-selftest

# Pins against the plan, the netlist's link, and the slow model against the port budgets
# The model part takes the mean clock arrival that the abstract part measures on the netlist.
views-check:
	@rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	echo "views: abstract, netlist and parasitics in $(VIEWS)"; \
	( $(call views_read,abstract,$(VIEWS)/$(TOP).lef,$(VIEWS_CHECK_DIR)) ) || status=1; \
	if grep -E "$(PNR_UNMATCHED)" $(VIEWS_CHECK_DIR)/abstract.log; then \
		echo "MISS the functional constraints of the views name objects that their netlist lacks"; status=1; fi; \
	echo "views: slow timing model in $(VIEWS)"; \
	( $(call views_read,model,$(VIEWS)/$(TOP).lef,$(VIEWS_CHECK_DIR)) ) || status=1; \
	echo "views: exit status $$status, logs in $(VIEWS_CHECK_DIR)"; \
	exit $$status

# The abstract part on an abstract with one pin moved to another edge, where it must fail
views-check-selftest:
	@rm -rf $(VIEWS_CHECK_DIR)/selftest && mkdir -p $(VIEWS_CHECK_DIR)/selftest
	@set -- $$(grep -v '^#' $(VIEWS_BAD_PIN)); \
	echo "selftest: abstract with pin $$1 moved to the $$2 edge"; \
	awk -v pin="$$1" -v side="$$2" ' \
		$$1 == "SIZE" { width = $$2; height = $$4 } \
		$$1 == "PIN" { inside = ($$2 == pin) } \
		inside && $$1 == "RECT" { \
			across = $$4 - $$2; up = $$5 - $$3; \
			if (side == "south") { $$3 = 0; $$5 = up } \
			if (side == "north") { $$3 = height - up; $$5 = height } \
			if (side == "west") { $$2 = 0; $$4 = across } \
			if (side == "east") { $$2 = width - across; $$4 = width } } \
		{ print }' $(VIEWS)/$(TOP).lef > $(VIEWS_CHECK_DIR)/selftest/$(TOP).lef; \
	status=0; \
	( $(call views_read,abstract,$(VIEWS_CHECK_DIR)/selftest/$(TOP).lef,$(VIEWS_CHECK_DIR)/selftest) ) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "selftest: FAIL, exit status $$status where a miss (1) was expected"; exit 1; fi; \
	if ! grep -qF "MISS pin $$1 is on the $$2 edge" $(VIEWS_CHECK_DIR)/selftest/abstract.log; then \
		echo "selftest: FAIL, no miss for pin $$1 on the $$2 edge"; exit 1; fi; \
	echo "selftest: the read-back failed on the bad abstract, as expected"

# Worst paths by timing group

PATHS_DIR := $(OWN_DIR)/paths
PATHS_SHIFT_SDC ?= constraints/shift.sdc

.PHONY: paths paths-func paths-shift paths-selftest

# Setup at SS, then hold at FF, each corner in a session of its own as in sign-off
# A port budget counts from the register nearest the mean clock arrival of the session's
# corners, so a session of both would move the reference register. The second session adds
# the first one's results to the mode's report, and the worse exit status is kept.
paths_mode = rm -f $(PATHS_DIR)/$(1)_setup.data; \
	( export OWN_CORNERS=ss; $(call own_timing,scripts/worst_paths.tcl,$(OWN_DEF),$(2),$(PATHS_DIR)/$(1)_setup.txt) ); \
	setup=$$?; \
	( export OWN_CORNERS=ff OWN_PATHS_EARLIER=$(PATHS_DIR)/$(1)_setup.data; \
	$(call own_timing,scripts/worst_paths.tcl,$(OWN_DEF),$(2),$(PATHS_DIR)/$(1).txt) ); \
	hold=$$?; exit $$(( setup > hold ? setup : hold ))

# Both modes, the second also past a miss in the first under make -k
paths: paths-func paths-shift

paths-func:
	@echo "paths: func mode, $(OWN_DEF) with $(OWN_SDC)"
	@$(call paths_mode,func,$(OWN_SDC))

paths-shift:
	@echo "paths: shift mode, $(OWN_DEF) with $(PATHS_SHIFT_SDC)"
	@$(call paths_mode,shift,$(PATHS_SHIFT_SDC))

# Table inputs made false, where the setup search at SS must miss the group
paths-selftest:
	@echo "selftest: worst paths with every table input path false"
	@export OWN_CORNERS=ss; $(call own_expect_miss,$(call own_timing,scripts/worst_paths.tcl,$(OWN_DEF),$(OWN_SDC) $(OWN_CASES)/table_paths_false.sdc,$(OWN_DIR)/selftest/paths.txt),$(OWN_DIR)/selftest/paths.txt,MISS table inputs: no setup path at SS)

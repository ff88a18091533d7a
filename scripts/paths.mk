# Worst paths by timing group

PATHS_DIR := $(OWN_DIR)/paths
PATHS_SHIFT_SDC ?= constraints/shift.sdc

.PHONY: paths paths-func paths-shift paths-selftest

# Both modes, the second also past a miss in the first under make -k
paths: paths-func paths-shift

paths-func:
	@echo "paths: func mode, $(OWN_DEF) with $(OWN_SDC)"
	@$(call own_timing,scripts/worst_paths.tcl,$(OWN_DEF),$(OWN_SDC),$(PATHS_DIR)/func.txt)

paths-shift:
	@echo "paths: shift mode, $(OWN_DEF) with $(PATHS_SHIFT_SDC)"
	@$(call own_timing,scripts/worst_paths.tcl,$(OWN_DEF),$(PATHS_SHIFT_SDC),$(PATHS_DIR)/shift.txt)

# Table inputs made false, where the search must miss the group
paths-selftest:
	@echo "selftest: worst paths with every table input path false"
	@$(call own_expect_miss,$(call own_timing,scripts/worst_paths.tcl,$(OWN_DEF),$(OWN_SDC) $(OWN_CASES)/table_paths_false.sdc,$(OWN_DIR)/selftest/paths.txt),$(OWN_DIR)/selftest/paths.txt,MISS table inputs: no setup path at SS)

# Layout settings for the latency equalizer
# Paths come from the top-level Makefile: LEQ_ROOT, LEQ_NETLIST and LEQ_PLAN.

export DESIGN_NAME = leq
export DESIGN_NICKNAME = leq
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(LEQ_NETLIST)
export VERILOG_FILES = $(LEQ_NETLIST)
export SDC_FILE = $(LEQ_SDC)

# Libraries at both corners, macros in each
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export LEQ_MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export LEQ_MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(LEQ_MACRO_LEF)
export ADDITIONAL_LIBS = $(LEQ_MACRO_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LEQ_MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LEQ_MACRO_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*

# Floorplan from flow/floorplan.py
include $(LEQ_PLAN)/floorplan.mk
export LEQ_FLOORPLAN = $(LEQ_PLAN)/floorplan.tcl
export FOOTPRINT_TCL = $(LEQ_ROOT)/flow/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_FLOORPLAN_TCL = $(LEQ_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEQ_ROOT)/flow/macros.tcl
# Keep the macro placer's halo to the plan's. At its default of 10 um, once the lane band had
# grown, it blocked the channels between the lane macros and packed the logic into the west half.
export MACRO_PLACE_HALO = 1.08 1.08
export PDN_TCL = $(LEQ_ROOT)/flow/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEQ_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(LEQ_ROOT)/flow/gray_groups.tcl
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100

# Clock tree
# The tree builder spends skew on timing unless -max_skew bounds it. LVT buffers keep
# insertion low, and clock wires go on M4 and above, as the tree's wire estimate assumes.
export PRE_CTS_TCL = $(LEQ_ROOT)/flow/cts_prepare.tcl
export CTS_ARGS = -max_skew 40 -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER = M4

# Timing repair after the tree
# Port budgets follow the finished tree, so the stock repair is skipped and the hook reads the
# constraints again before it repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEQ_ROOT)/flow/cts_finish.tcl
export LEQ_LAYOUT_SDC = $(LEQ_ROOT)/constraints/layout.sdc
export HOLD_SLACK_MARGIN = 10

# Macro clocks lead their input registers by 60 ps, with bank gates hung on any net of the
# core_clk tree, the port's included (cts_finish.tcl). A layout may bound how far ahead of the
# core_clk registers a macro may stand (floor, ps below their mean) and delay each lane tree to
# within a gap (ps) of them; both are off here.
export LEQ_MACRO_LEAD = 60
export LEQ_MACRO_PORT_NET = 1
export LEQ_MACRO_FLOOR =
export LEQ_LANE_GAP =

# Final report
export PRE_FINAL_REPORT_TCL = $(LEQ_ROOT)/flow/final.tcl

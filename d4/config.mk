# Layout settings of release 1.7, the depth-4 part
# Release 1.0's settings hold, with the clock changes below.
include $(LEQ_ROOT)/flow/config.mk

# Macro clocks and lane trees within the skew limit of the core_clk registers
# Every clock pin of a domain counts, the macros' included, and in shift mode one scan clock
# drives every tree. The lane trees of this part are about 85 ps shorter than the core_clk tree.
export LEQ_MACRO_LEAD = 30
export LEQ_MACRO_PORT_NET = 0
export LEQ_MACRO_FLOOR = 50
export LEQ_LANE_GAP = 50

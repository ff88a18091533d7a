# Layout settings of release 1.6, the compact part
# Release 1.0's settings hold, with the changes below for the smaller outline (Plan of the
# latency equalizer, section Release 1.5).
include $(LEQ_ROOT)/flow/config.mk

# Global placement spreads the cells to this density. The part's logic fills about 55% of the
# core that the macros and their halos leave, against 38% at release 1.0, so the target rises
# from 0.60 to 0.70.
export PLACE_DENSITY = 0.70

# M8 and M9 straps at twice release 1.0's density: the same 20 pads feed a die that draws 25%
# more current per area, so each strap carries more.
export LEQ_TOP_STRAP_PITCH = 5.4

# Macro clocks and lane trees within the skew limit of the core_clk registers
# Every clock pin of a domain counts, the macros' included, and in shift mode one scan clock
# drives every tree.
export LEQ_MACRO_LEAD = 30
export LEQ_MACRO_PORT_NET = 0
export LEQ_MACRO_FLOOR = 50
export LEQ_LANE_GAP = 50

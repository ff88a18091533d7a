# Layout settings of release 1.5, the compact part
# Release 1.0's settings hold, with the changes below for the smaller outline (Plan of the
# latency equalizer, section Release 1.5).
include $(LEQ_ROOT)/flow/config.mk

# Global placement spreads the cells to this density. The part's logic fills about 55% of the
# core that the macros and their halos leave, against 38% at release 1.0, so the target rises
# from 0.60 to 0.70.
export PLACE_DENSITY = 0.70

# M8 and M9 straps at twice release 1.0's density: the same current comes from a quarter less
# area through 15 pads of the bump array instead of 20.
export LEQ_TOP_STRAP_PITCH = 5.4

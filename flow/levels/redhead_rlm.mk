# =============================================================================
# redhead_rlm.mk    Layout settings of level redhead_rlm
# =============================================================================

# Outline of release 1.0, frozen for every later release. The FFT bus runs
# west to east, APB and results leave on the north edge.
LEVEL_FLOW_DIR   := $(BUILD)/flow
FLOW_PLAN        := west_east
FLOW_UTILIZATION := 0.46
FLOW_ASPECT      := 1.25
FLOW_CORRIDOR    := 19.44
FLOW_OUTLINE     := 202.5x162.0
GRID_MACRO       := fakeram_256x64

# Power grid
# M9 runs out to the north and south die edges, where no neighbour abuts.
# M6 is left to the pass-through over the bank block.
PDN_EDGE_LAYER   := M9
PDN_CLEAR_LAYER  := M6
PDN_M8_STRAPS    := -width 1.600 -spacing 3.800 -pitch 10.80 -offset 2.013

# =============================================================================
# Top trial
# =============================================================================
# The top's M9 straps abut the block's at the south and north edges. The die
# is 237.06 x 196.56 um with the block at (17.28, 17.28) um, and each DRC
# strip runs 5 um either side of one of those edges. The bad pin,
# fft_in_data[0] on the west edge, moves 5 um east into the block.
TOP_TRIAL_EDGES    := south north
TOP_TRIAL_STRIPS   := 0,12.28,237.06,22.28 0,174.28,237.06,184.28
TOP_TRIAL_PIN_MOVE := 5 0

# =============================================================================
# Release reference
# =============================================================================
# The routed DEF must stay that of release 2.4 byte for byte.
DEF_DIGEST_REFERENCE := tests/layout/redhead_rlm_2.4.sha256

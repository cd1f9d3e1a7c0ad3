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

# Power grid
# M9 runs out to the north and south die edges, where no neighbour abuts.
# M6 is left to the pass-through over the bank block.
PDN_EDGE_LAYER   := M9
PDN_CLEAR_LAYER  := M6
PDN_M8_STRAPS    := -width 1.600 -spacing 3.800 -pitch 10.80 -offset 2.013

# =============================================================================
# redhead_rlm_ns.mk    Layout settings of level redhead_rlm_ns
# =============================================================================

# The outline of redhead_rlm turned, long side south to north, with the same
# core area. The FFT bus runs south to north, APB, clocks and results leave
# on the east edge, scan on the west edge.
LEVEL_FLOW_DIR   := $(BUILD)/flow_ns
FLOW_PLAN        := south_north
FLOW_UTILIZATION := 0.46
FLOW_ASPECT      := 0.80
FLOW_CORRIDOR    := 38.88
FLOW_OUTLINE     := 162.0x202.5

# Power grid
# M8 runs out to the west and east die edges, where the parent feeds the
# supplies, at twice the straps of redhead_rlm. The pass-through crosses the
# bank block on M7, which the grid leaves off the banks.
PDN_EDGE_LAYER   := M8
PDN_CLEAR_LAYER  := none
PDN_M8_STRAPS    := -width 1.700 -spacing 1.000 -pitch 5.40 -offset 1.400

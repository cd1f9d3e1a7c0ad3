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
GRID_MACRO       := fakeram_256x64

# Power grid
# M8 runs out to the west and east die edges, where the parent feeds the
# supplies, at twice the straps of redhead_rlm. The pass-through crosses the
# bank block on M7, which the grid leaves off the banks.
PDN_EDGE_LAYER   := M8
PDN_CLEAR_LAYER  := none
PDN_M8_STRAPS    := -width 1.700 -spacing 1.000 -pitch 5.40 -offset 1.400

# =============================================================================
# Top trial
# =============================================================================
# The top's M8 straps abut the block's at the west and east edges. The die
# is 196.56 x 237.06 um with the block at (17.28, 17.28) um, and each DRC
# strip runs 5 um either side of one of those edges. The bad pin,
# fft_in_data[0] on the south edge, moves 5 um north into the block.
TOP_TRIAL_EDGES    := west east
TOP_TRIAL_STRIPS   := 12.28,0,22.28,237.06 174.28,0,184.28,237.06
TOP_TRIAL_PIN_MOVE := 0 5

# =============================================================================
# Release reference
# =============================================================================
# The routed DEF must stay that of release 2.4 byte for byte.
DEF_DIGEST_REFERENCE := tests/layout/redhead_rlm_ns_2.4.sha256

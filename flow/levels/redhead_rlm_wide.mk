# =============================================================================
# redhead_rlm_wide.mk    Layout settings of level redhead_rlm_wide
# =============================================================================

# The function, outline, pins and grid of redhead_rlm, with the grid built on
# four fakeram_256x128 banks by its own design file.
DESIGN_FILE      := design_wide.json
DESIGN_SUFFIX    := _wide
GRID_MACRO       := fakeram_256x128

# Bank w holds read-data slots 2w and 2w+1 in the two halves of its word.
GRID_BANKS          := 4
GRID_SLOTS_PER_BANK := 2

# Proofs of the sign-off survivors of design_wide.json. The five survivors sit
# in modules that both design files share, and no harness reads a grid file.
MUTANT_PROOFS    ?= lane_magnitude_bit11 candidate_word_select capture_queue_valid grid_write_snapshot \
                    candidate_flags_load

LEVEL_FLOW_DIR   := $(BUILD)/flow_wide
FLOW_PLAN        := west_east
FLOW_UTILIZATION := 0.46
FLOW_ASPECT      := 1.25
FLOW_CORRIDOR    := 19.44
FLOW_OUTLINE     := 202.5x162.0
FLOW_BANK_ORIENT ?= flipped

# Power grid
PDN_EDGE_LAYER   := M9
PDN_CLEAR_LAYER  := M6
PDN_M8_STRAPS    := -width 1.600 -spacing 3.800 -pitch 10.80 -offset 2.013

# =============================================================================
# Top trial
# =============================================================================
# As for redhead_rlm
TOP_TRIAL_EDGES    := south north
TOP_TRIAL_STRIPS   := 0,12.28,237.06,22.28 0,174.28,237.06,184.28
TOP_TRIAL_PIN_MOVE := 5 0

# =============================================================================
# Release reference
# =============================================================================
# The routed DEF must stay that of release 2.4 byte for byte.
DEF_DIGEST_REFERENCE := tests/layout/redhead_rlm_wide_2.4.sha256

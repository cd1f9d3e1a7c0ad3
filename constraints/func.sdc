# =============================================================================
# func.sdc    Functional-mode constraints
# =============================================================================

set constraint_mode func
set clk_period      833
set pclk_period     5000

source [file join [file dirname [info script]] common.sdc]

# ------------------------------------------------------------------------------
# redhead_rlm_wide.toml    Sign-off configuration of the wide-bank level
# ------------------------------------------------------------------------------

include = ["signoff/redhead_rlm_wide.limits.toml", "signoff/redhead_rlm_common.toml"]
design  = "design_wide.json"

[vars]
build = "build"                    # make passes its BUILD folder

[files]
synth = "$build/synth_wide/redhead_rlm.v"
def   = "$build/flow_wide/6_final.def"
gds   = "$build/flow_wide/6_final.gds"

# ------------------------------------------------------------------------------
# Grid macro
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/redhead_rlm_wide.lef"
built     = "$build/flow_wide/views/redhead_rlm.lef"

[[rebuilt]]
committed = "views/redhead_rlm_wide_slow.lib"
built     = "$build/flow_wide/views/redhead_rlm_slow.lib"

[[rebuilt]]
committed = "views/redhead_rlm_wide_fast.lib"
built     = "$build/flow_wide/views/redhead_rlm_fast.lib"

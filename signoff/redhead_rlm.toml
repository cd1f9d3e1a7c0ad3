# ------------------------------------------------------------------------------
# redhead_rlm.toml    Sign-off configuration of the implementation
# ------------------------------------------------------------------------------

include = ["signoff/redhead_rlm.limits.toml", "signoff/redhead_rlm_common.toml"]
design  = "design.json"

[vars]
build = "build"                    # make passes its BUILD folder

[files]
synth = "$build/synth/redhead_rlm.v"
def   = "$build/flow/6_final.def"
gds   = "$build/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Grid macro
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/redhead_rlm.lef"
built     = "$build/flow/views/redhead_rlm.lef"

[[rebuilt]]
committed = "views/redhead_rlm_slow.lib"
built     = "$build/flow/views/redhead_rlm_slow.lib"

[[rebuilt]]
committed = "views/redhead_rlm_fast.lib"
built     = "$build/flow/views/redhead_rlm_fast.lib"

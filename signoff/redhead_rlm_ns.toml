# ------------------------------------------------------------------------------
# redhead_rlm_ns.toml    Sign-off configuration of the north-south level
# ------------------------------------------------------------------------------

include = ["signoff/redhead_rlm_ns.limits.toml", "signoff/redhead_rlm_common.toml"]
design  = "design.json"

[vars]
build = "build"                    # make passes its BUILD folder

[files]
synth = "$build/synth/redhead_rlm.v"
def   = "$build/flow_ns/6_final.def"
gds   = "$build/flow_ns/6_final.gds"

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
committed = "views/redhead_rlm_ns.lef"
built     = "$build/flow_ns/views/redhead_rlm.lef"

[[rebuilt]]
committed = "views/redhead_rlm_ns_slow.lib"
built     = "$build/flow_ns/views/redhead_rlm_slow.lib"

[[rebuilt]]
committed = "views/redhead_rlm_ns_fast.lib"
built     = "$build/flow_ns/views/redhead_rlm_fast.lib"

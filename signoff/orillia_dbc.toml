# ----------------------------------------------------------------------------
# orillia_dbc.toml : sign-off of release 1.0
# ----------------------------------------------------------------------------
include = ["signoff/orillia_dbc.limits.toml", "signoff/orillia_dbc.common.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/orillia_dbc.v"
def   = "build/flow/final/orillia_dbc.def"
gds   = "build/flow/final/orillia_dbc.gds"

# Release 1.0 views: the abstract and the four timing models of
# views/release_1_0 equal those that make handoff-1.0 builds from this layout
[[rebuilt]]
committed = "views/release_1_0/orillia_dbc.lef"
built     = "build/handoff_1_0/orillia_dbc.lef"

[[rebuilt]]
committed = "views/release_1_0/orillia_dbc_*.lib"
built     = "build/handoff_1_0/orillia_dbc_*.lib"

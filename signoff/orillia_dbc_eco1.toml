# ----------------------------------------------------------------------------
# orillia_dbc_eco1.toml : sign-off of release 1.1, the ECO on release 1.0
# ----------------------------------------------------------------------------
include = ["signoff/orillia_dbc.limits.toml", "signoff/orillia_dbc.common.toml"]
name    = "orillia_dbc-eco1"
design  = "design.json"

# The netlist of synthesis is release 1.0's: the ECO adds buffers and moves
# one gate, and changes no function
[files]
synth = "build/flow/synth/orillia_dbc.v"
def   = "build/eco1/final/orillia_dbc.def"
gds   = "build/eco1/final/orillia_dbc.gds"

# Placement is kept but for one gate: the AND2 in front of
# u_req.debug_credits[0] is moved beside its register, to bring the debug
# request credit within the bus plan. The hold buffers are new cells.
[frozen]
start  = "build/eco1/start/orillia_dbc.def"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["_072644_"]
reason = "the debug request credit gate is moved beside its register"

# Release 1.1 views, built by make handoff from the ECO layout
[[rebuilt]]
committed = "views/orillia_dbc.lef"
built     = "build/handoff/orillia_dbc.lef"

[[rebuilt]]
committed = "views/orillia_dbc_*.lib"
built     = "build/handoff/orillia_dbc_*.lib"

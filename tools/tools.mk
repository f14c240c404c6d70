# ----------------------------------------------------------------------------
# tools.mk : command lines of synthesis, layout and equivalence
# ----------------------------------------------------------------------------

# Synthesis: gatesyn script, eight threads pinned inside it
SYNTHESIZE       = gatesyn tools/synth.tcl $(SYNTH_DIR) $(SDC_FUNC) $(RTL)

# Sizing: the same script with the units kept apart for counting; the tag
# count comes from SYNTH_TAGS and the output folder is the first word
SYNTHESIZE_UNITS = SYNTH_BY_UNIT=1 gatesyn tools/synth.tcl

# Layout and timing: laypnr runs the OpenROAD scripts of flow/, eight threads
# pinned by flow/setup.tcl. Its own commands stand in the hooks of
# tools/hooks, which the flow sources by name.
ROUTER           = FLOW_HOOKS=tools/hooks laypnr -exit

# A constraint that names nothing is only a warning in laypnr: fail on it
ROUTER_LOG_CHECK = tools/check_log.sh

# Equivalence: gatesyn's reference of the RTL against a netlist, by eqcheck
EQUIVALENCE      = tools/equiv.sh

# Four-state simulation of the bench's runs
FOUR_STATE_SIM   = poppy sim

# Floorplan check, threshold share, spoiled layout and view read-back:
# laypnr runs their OpenROAD scripts, without the flow's hooks
ROUTER_REPORT    = laypnr -exit -no_init

# ----------------------------------------------------------------------------
# synth_1g2.tcl : gatesyn settings of the 1.2 GHz grade
# ----------------------------------------------------------------------------

# Core reset at the last gate before each register's data pin, so that
# rst_n leaves the data cones and reaches every register through one AND
# or OR behind its own tree. presetn, with its 5 ns budget, keeps its
# reset in the logic: gates on the APB registers too took the starting
# utilization to 53.55% in the fixed outline.
set_reset_inputs {rst_n}
set_reset_gates

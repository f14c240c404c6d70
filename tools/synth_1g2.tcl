# ----------------------------------------------------------------------------
# synth_1g2.tcl : gatesyn settings of the 1.2 GHz grade
# ----------------------------------------------------------------------------

# Core reset at the last gate before each register's data pin, so that
# rst_n leaves the data cones and reaches every register through one AND
# or OR behind its own tree. presetn is named too, so that reset detection
# stays as in release 1.1's netlist for the APB registers.
set_reset_inputs {rst_n presetn}
set_reset_gates

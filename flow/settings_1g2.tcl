# ----------------------------------------------------------------------------
# settings_1g2.tcl : layout settings of the 1.2 GHz grade
# ----------------------------------------------------------------------------

# ============================================================================
# Placement
# ============================================================================

# Core reset tree from the north pin: LVT buffers, leaves of 16 reset gates,
# branches of 8
set reset_tree_port         rst_n
set reset_tree_leaf_fanout  16
set reset_tree_branch_fanout 8
set reset_tree_top_fanout   4
set reset_tree_leaf_cell    BUFx8_ASAP7_75t_L
set reset_tree_branch_cell  BUFx12f_ASAP7_75t_L
set reset_tree_inverter_cell INVx4_ASAP7_75t_L

# ============================================================================
# Clock trees, routing and ECO
# ============================================================================

# Hold is repaired for an ideal clock edge at clk and pclk as well as for the
# specification's BUFx2 driver, from the clock tree on
set hold_ideal_edges 1

# ----------------------------------------------------------------------------
# settings_1g2.tcl : layout settings of the 1.2 GHz grade
# ----------------------------------------------------------------------------

# ============================================================================
# Floorplan
# ============================================================================

# The grade drops into release 1.1's place in the chip: every pin as in its
# abstract (run 058 let the pin placer follow the grade's netlist, and 1,041
# of 1,159 pins moved)
set pins_from_abstract views/orillia_dbc.lef

# ============================================================================
# Placement
# ============================================================================

# The scan_en tree is frozen from placement on, and run 054's routed tree
# broke the 320 ps slew limit in shift at SS by 8% on a net that placement
# had estimated at 291 ps. Twice the releases' share of each limit is held
# back for the routed wires.
set place_slew_margin 40

# The same INVx1 over eight SE pins broke it again in run 055 at 348 ps. The
# stages' multi-corner timer reads 30 ps on that net under the case analysis
# of scan_en, so no later repair can see it. Every inverter of the tree is
# therefore built at drive 2 at least, about half the resistance of INVx1.
set scan_tree_inverter INVx2_ASAP7_75t_R

# Core reset tree from the north pin: LVT buffers, leaves of 16 reset gates,
# branches of 8
set reset_tree_port         rst_n
set reset_tree_leaf_fanout  16
set reset_tree_branch_fanout 8
set reset_tree_top_fanout   4
set reset_tree_leaf_cell    BUFx8_ASAP7_75t_L
set reset_tree_branch_cell  BUFx12f_ASAP7_75t_L
set reset_tree_inverter_cell INVx4_ASAP7_75t_L

# East outputs: the port buffer and the inverter behind the register's QN
# at the drives of the grade's bus plan
set east_output_buffer   BUFx4_ASAP7_75t_L
set east_output_inverter INVx2_ASAP7_75t_L

# ============================================================================
# Clock trees, routing and ECO
# ============================================================================

# Repair at 833 ps strings inverter pairs between a column register and its
# loads, and left free the first of a pair stood up to 30 um out in the band
# (run 052). The column groups are drawn again after each repair round, as
# after placement.
set columns_after_repair 1

# Hold is repaired for an ideal clock edge at clk and pclk as well as for the
# specification's BUFx2 driver, from the clock tree on
set hold_ideal_edges 1

# Hold for an ideal edge strung five BUFx2 on some east inputs in three
# repair rounds (run 056), where the grade's bus plan allows four. Hold
# repair may use the kit's delay cells as well, which give the same delay
# in fewer cells.
set hold_delay_cells [list HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R]

# Delay cells are slow at SS (an HB4xp67 took 120 ps on fab_cpl_data[39]).
# With release 1.1's pins (run 059) repair at global route left setup at
# +2.0 ps on the router's estimate, the extracted wires took 19 ps more, and
# 24 east input endpoints behind delay cells missed by up to 18.9 ps at
# sign-off. Hold repair keeps 20 ps of setup on every path it pads.
set hold_repair_options {-setup_margin 20}

# ============================================================================
# ECO
# ============================================================================

# Host-path driver sizes from the grade's bus plan. Nets that the ECO's own
# repair adds join the buses before drivers are sized: three bus nets of
# run 056 ended 1% to 5% over their BUFx2's longest unrepeated length. With
# a quarter in hand in place of the tenth (run 057) the stage resized 305
# drivers where it had resized 136, and eleven west-to-centre bits then ran
# over their length from cell to cell, each through an inverter 17 to 31 um
# east of the west column, so the tenth stays.
set ::env(BUS_GRADE) 1g2
set bus_nets_after_repair 1

# Repair does not size locked cells, so run 060's last setup miss (-0.6 ps
# at sign-off behind a delay cell on fab_cpl_data[96]) stood through the
# ECO. Start cells are locked only after repair, and those it resized are
# legalized as before.
set eco_lock_after_repair 1

# That was not enough: run 061 still missed by 0.6 ps at sign-off, on
# fab_cpl_data[109], whose hold at FF had +60 ps against an HB4xp67 of 51 ps
# put in at the clock tree stage. Delay cells on paths under 5 ps of setup
# at SS are stepped down while the endpoint keeps 8 ps of hold at every fast
# scene.
set delay_trim_slow_scenes  {func_slow func_ideal_slow}
set delay_trim_fast_scenes  {func_fast func_ideal_fast shift_fast shift_ideal_fast}
set delay_trim_setup_aim    5.0
set delay_trim_hold_margin  8.0

.. ----------------------------------------------------------------------------
.. 025_eco2.rst : release 2.1's ECO on release 2.0, runs 070 to 072
.. ----------------------------------------------------------------------------

==============================================
ECO of release 2.1: runs 070 to 072
==============================================

1 Change
========

Release 2.1 adds DBGCTL (0x04C, GAP in bits 1:0) to the 1.2 GHz grade. The
RTL, model and testbench changes are patches in eco/eco2/, which make
applies to copies in build/eco2/src. The layout change is flow/eco2.tcl on a
copy of release 2.0's routed database (final DEF c9b0d17bb6ecd95d).

The ECO compares the synthesis of the patched RTL with release 2.0's
endpoint by endpoint (register data and clock pins, macro and clock-gate
inputs, output ports), by random simulation and then a solver proof of every
endpoint left equal. A synthesis of a one-line change remaps the whole
design, so matching gates by structure found little. A new net is joined to
an existing net of the database only where a proof shows them equal, and
every other gate is copied in. New registers are SDFHx1 with QN kept,
clocked from their nearest neighbour's leaf and stitched into its chain in
front of it. Their SE pins go to ``scan_en`` leaf inverters of drive 2 or
more within 32 loads (design review LC-3). Start cells are locked around
legalization, and logic left without loads stays in place, since the frozen
placement counts a removed cell. The spare cells of the design plan's
section 6.5 come in the same stage.

2 Runs
======

A first draft of the RTL patch, which sent a DBGCTL write through the APB
write path, took 263 gates, 145 of them to rebuild 32 ``write_data_q`` muxes.
The committed patch (13312e3) sends the write as a step of the register
replay instead, and changes 50 endpoints' logic to 12 in the APB registers.

Run 070 ran ``make eco2`` on commit 8534be1 (patch 13312e3), and then the
full sign-off on the layout (final DEF e90ad62247bb101d) into a folder of
its own, with eight threads in 17 min 45 s.

Run 071 ran ``make eco2`` after commit e73fb06, which places the new
``u_req`` cells in the centre column's group, the core copy of GAP on the
core copy of PORTSEL, and new reset-gate pins on a BUFx2 of their own where
more than two would land on one net of the reset tree. Sign-off's parasitics
of the layout gave the path classes against release 2.0's, and the bus
report and the scan shift check ran on it.

Run 072 ran, on the layout of run 071 in the working build, ``make
handoff-eco2``, ``make views-eco2``, ``make check-pins-eco2``, ``make
read-views-eco2`` and their fault runs, and the project's checks with the
variables of ``make signoff-eco2``.

3 Results
=========

The next table gives what the ECO added in runs 070 and 071.

=============================  ===========================  ===========================
Item                           Run 070                      Run 071
=============================  ===========================  ===========================
Logic gates                    128                          128
Registers                      9                            9
Reset-tree buffers             0                            2
Repair cells                   45                           44
Spare cells                    710 in 71 groups             710 in 71 groups
Start cells moved, removed     0, 0, 0                      0, 0, 0
or resized
Start cells left without load  not counted                  52
Final DEF                      e90ad62247bb101d             fa14a23ea7be63df
=============================  ===========================  ===========================

Run 070's sign-off passed 29 checks and failed only the record, which needs
a recorded run. Setup in ``func`` at SS was +28.2 ps, hold at FF +9.2 ps,
and power 103.95 mW over the GAP = 0 window. Equivalence with the fresh
synthesis proved 10,744 registers' next states and 556 outputs, and the
frozen check passed with the nine new registers and the spare flops
excepted from the clock trees. Its mutants left survivor 93 (the replay
sending without the echo), which release 2.0's bench caught. The bench's
DCE writes across the replay (1770b6c) catch it again.

In run 070 one spacing register stood 4 um east of the centre column, and
the core copy of GAP 21 um from PORTSEL's. Run 071 placed them as the plan
asks. The next table gives its path classes against release 2.0, on
sign-off's parasitics of each layout (worst slack, endpoints under 50 ps in
brackets).

===========================  ====================  ====================
Class                        Release 2.0           Run 071
===========================  ====================  ====================
Setup, ``func`` at SS        +32.5 ps              +31.8 ps
Host (east inputs)           +32.5 ps (14)         +31.8 ps (14)
Reset                        +38.6 ps (473)        +37.4 ps (586)
South                        +48.1 ps              +47.4 ps
Setup, ``shift`` at SS       +549.7 ps             +549.2 ps
Hold at FF, both modes       +9.1 ps               +9.2 ps
Hold at FF, east inputs      +23.7 ps              +23.7 ps
Hold at FF, reset            +45.0 ps              +29.1 ps
===========================  ====================  ====================

The east inputs' paths are unchanged. Their 0.7 ps comes from the port
budgets' reference register, which the new clock sinks moved from
``u_dma.u_tags.entry[57][7]`` (224.78 ps) to ``busy[45]`` (225.51 ps). The
reset class lost 1.2 ps to the BUFx2 and the rerouted ``rst_n`` net, and its
hold fell to +29.1 ps on the spacing registers, whose reset comes early from
that buffer.

In run 071 the bus report gave 27 of 27 segments as planned, and the scan
shift check passed on all 8 chains with 10,704 flops on chains and 71 spare
flops counted apart. In run 072 all 1,159 pins of the abstract equalled
release 2.0's, and the 16 read-back comparisons lay within 0.5 ps of
sign-off's port slack (hold at most 0.2 ps optimistic). Both fault runs
failed as they must.

The project's checks of run 072 passed all eleven on the ECO's layout: scan
shift through all 8 chains, the four-state run after reset on the patched
RTL (37 control outputs known in each of 2,000 cycles) and on the final
netlist with the kit's cell models (29 control outputs known, none unknown
from X-pessimism alone, with two-state runs from 5 start states beside the
four-state run), the clock report, hold across
clock edges with the register files in ``shift``, the bus report, the reset
report, the SLVT share, utilization, the floorplan and layout check and the
spare cells (71 groups, every point of the rows within 22.87 um of one,
against 25 um). All nine fault runs failed as they must. The reset report
gives ``rst_n`` +43.4 ps of setup at SS (186.9 ps from the pin to its latest
register of the 230.4 ps left) and +28.8 ps of hold at FF, at
``u_req.debug_spacing[0]``.

4 Open items and weaknesses
===========================

* The flow's timer still cannot see the ``scan_en`` slews under case
  analysis. The new SE pins were connected by the LC-3 rule (16 to 24 loads
  a net), and sign-off's electrical check passed in run 070 (worst slew in
  ``shift`` at SS 279.1 ps of 320 ps, on a hold buffer).
* 52 start cells are left without loads in the ECO's layout.
* The four-state run on the final netlist does not judge the eight scan
  outputs. In ``func`` chains 0 to 6 end on registers that no reset clears,
  so ``scan_out[0]`` to ``scan_out[6]`` stay unknown, where the RTL ties them
  to 0. The run lists them with their driving registers.
* The two-state runs from random start states are a sample. An unknown
  control output fails unless a cause traced in the netlist is listed.
* ``flow/delay_trim.tcl`` was not used by the ECO and is unchanged, so it
  still checks hold at the setup path's endpoint alone.

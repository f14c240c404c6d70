.. ----------------------------------------------------------------------------
.. 006_grid_mesh.rst : M8 and M9 mesh over M7 risers
.. ----------------------------------------------------------------------------

=====================================
Run 009: the M8 and M9 supply mesh
=====================================

1 Cause
=======

Run 003 left M8 without straps, because a stack from an M9 strap down to a
rail must pass the M8 layer right above the rail. M8 runs east-west like the
rails, so a 1.6 um M8 strap covers about six rails over the whole width of the
core, and the grid generator builds no stack through it, whichever net it
carries. Every rail under an M8 strap was left without a stack.

2 Fix
=====

The rails now rise to upright M7 straps instead of to M9. A stack from a rail
to M7 passes only M3 to M6, which carry no supply, so no rail is ever under a
blocking strap. The M7 straps cross every M8 strap and join it there, and M8
joins M9 at every crossing of the mesh. The register files' M4 supply bars
reach the same M7 straps by stacks through M5 and M6. The next table gives
the grid.

=============  =========  ==============================  ========================
Layer          Width      Pitch and spacing               Connection
=============  =========  ==============================  ========================
M1, M2         0.018 um   every row boundary              M1 to M2 at every rail
M7 (upright)   0.288 um   VDD and VSS every 5.504 um,     stacks of two cut columns
                          2.752 um apart                  to each rail; eight cut
                                                          columns to each macro bar
M8 (across)    1.6 um     VDD and VSS every 5.4 um        to M7 at each crossing
M9 (upright)   1.6 um     VDD and VSS every 5.4 um        to M8 at each crossing;
                                                          block supply pins
=============  =========  ==============================  ========================

The M7 width is one of the layer's wide-wire widths (0.032, 0.16, 0.288, 0.416
and 0.544 um). The 5.4 um pitch that the script asks for is snapped to the
M7 tracks, and leaves at least one strap of each net across every 8.36 um
macro. The straps take 16% of the M7 tracks. Every cut pitch is
0.114 um, wider than the V6 spacing rule asks; the grid generator widens the
V6 cuts to 0.322 by 0.114 um on its own.

The floorplan stage reports every VDD and VSS shape connected, and the
floorplan check now allows supply straps on M7 to M9. The block's supply pins
are the M9 straps, so that sign-off and the chip's grid feed the block there.

3 Drop
======

Sign-off of the routed design (run 017, record 009) read a static drop of
0.97% (6.8 mV) at 92.7 mW, fed at the M9 pins, with 3 mW added to each
register file. That is within the specification's 3%. The M7 straps give each
register file one or two straps of each net, and the stacks from them to the
M4 bars carry the macro current; that is where the drop lies.

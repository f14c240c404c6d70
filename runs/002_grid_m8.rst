.. ----------------------------------------------------------------------------
.. 002_grid_m8.rst : M8 straps in the power grid
.. ----------------------------------------------------------------------------

==================================
Run 003: M8 straps in the grid
==================================

1 Result
========

The grid was first built as an M8 and M9 mesh over the M1 and M2 rails, with
stacks from M9 down to the rails. On the floorplan of the full netlist neither
form of M8 strap gave a connected grid, as the table below gives.

=========================================  ===============================================
M8 straps                                  Result
=========================================  ===============================================
1.6 um, every 5.4 um for each net          the grid generator stopped: unrepaired channels
                                           on M2 for both nets
0.2 um over a rail of the own net, with a  82 VDD and 77 VSS rail pieces cut off from the
stack from each such rail to the strap     grid (405 and 379 tap cells on them)
none                                       every supply pin connected
=========================================  ===============================================

2 Cause and fix
===============

M8 runs east-west, parallel to the rails. A stack from an M9 strap to a rail
must pass the M8 layer at the rail, and the generator neither lands one beside
an M8 strap of the other net nor passes one through a strap of its own net. So
each rail under or beside an M8 strap is left without a stack along its whole
length. M8 now carries no strap: the grid is the rails, M9 straps of 1.6 um with
one of each net every 5.4 um, stacks of two cut columns to the rails, and stacks
from the M9 straps to the macros' M4 supply bars.

3 Open
======

Static IR drop has not been computed. Without M8 the M9 straps alone carry the
current across the block, and the drop must be judged with the real supply
sources before the grid is frozen.

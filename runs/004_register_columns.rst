.. ----------------------------------------------------------------------------
.. 004_register_columns.rst : host-path register columns
.. ----------------------------------------------------------------------------

=====================================
Run 006: host-path register columns
=====================================

1 Result
========

In run 005 the placer met timing but spread each host-path stage over the whole
host band: the request stage 1 registers (``u_req.west_*``) lay anywhere from
0.5 um to 206 um from the west core edge, with a median of 72 um, against the
west column of the bus plan. The host path is a pure pipeline, so wire length
alone does not pull its registers to the edges and the centre.

2 Fix
=====

The floorplan now makes the three columns of the bus plan placement regions of
the host band and puts each host-path register into its column's group. The
floorplan check fails a register outside its window. The table below gives the
placement of the first stage of each channel and of the merge and divert
registers, in um from the west core edge, before and after.

===========================  ====================  ====================
Registers                    Run 005, range        Run 006, range
===========================  ====================  ====================
``u_req.west_*`` (210)       0.5 to 206.1          1.5 to 10.6
``u_req.merge_*`` (210)      4.7 to 207.6          92.3 to 115.9
``u_req.fab_req_*`` (210)    12.8 to 208.1         197.5 to 206.3
``u_cpl.east_*`` (141)       8.3 to 208.1          197.6 to 208.0
``u_cpl.dbg_cpl_*`` (132)    6.5 to 205.5          92.3 to 115.9
``u_cpl.hc_cpl_*`` (140)     1.3 to 186.8          1.9 to 10.6
===========================  ====================  ====================

Run 006 also took the RTL of the fully wired top level. Its figures are the ones
of the flow through placement.

======================================  ======================================
Figure                                  Run 006
======================================  ======================================
Synthesized cells                       36,992, 9,311 registers
Core and die                            209.52 x 104.76 um, 218.16 x 109.08 um
Utilization at the floorplan            53.1%
Utilization after placement             55.2%
Placed cells (taps aside)               43,334
SLVT share                              4.1% (1,772 cells)
Setup WNS and TNS, func, SS             +32.0 ps, 0 ps
Setup WNS and TNS, shift, SS            +562.0 ps, 0 ps
Hold WNS, both modes                    +0.6 ps
Scan chains on clk                      7, 1,274 to 1,278 flops
Scan chain on pclk                      1, 386 flops
Equivalence, placed netlist to RTL      proved, scan_en held at 0
======================================  ======================================

Timing is at SS with 5% OCV, 30 ps setup and 8 ps hold uncertainty, ideal
clocks and placement parasitics. The macros' views are typical only, so every
figure that rests on them is an estimate.

3 Open
======

The routed design has not been reported against the bus plan yet, and no
layer is assigned to the buses. Hold is judged before the clock tree.

.. ----------------------------------------------------------------------------
.. 007_clock_tree.rst : clock trees and the register-file clock gates
.. ----------------------------------------------------------------------------

=================================================
Runs 010 to 012: clock trees and the macro clocks
=================================================

1 Result
========

The first tree (run 010) was built on the placed design of run 009 (TAGS = 32,
the grid of record 006) with the register-file clock pins taken off their
nets, so that the tree builder would not balance them as a separate macro
tree, and put back after it. Each of these pins is driven by the ICGx1 of its
wrapper, and the pins came out late and slow, as the report of one of them
shows.

::

   u_txbuf.u_ram0.u_macro/rclk    slew 286.7 ps   arrival 428.4 ps
   u_txbuf.u_ram0.u_rgate.u_icg/CLK slew 37.1 ps  arrival 233.3 ps

The flops of ``clk`` arrived between 207 and 227 ps, so every register file
was clocked some 200 ps after the logic around it. Hold repair then put
5,477 buffers on the macro inputs, and the pins broke the 60 ps clock-pin
slew limit by a factor of five.

2 Cause and fix
===============

A register-file clock pin loads its gate with 25 fF, which an ICGx1 drives
with a 290 ps edge at SS. The clock stage now gives each of the 40 wrapper
gates four times the drive (ICGx4, the same pins and function) before the
tree is built. With the stronger gates, leaving the macro pins on their nets
was better than taking them off: the builder balances each gate as a leaf
gate of the register tree, so no macro tree is built, and the macro clocks
arrive with the flops. The table below compares the three trees on the same
placed netlist, at SS and FF with 5% OCV and propagated clocks.

=====  =================================  ===========  ===========  ============  ============
Run    Register-file clocks               Pin slew     Pin arrival  Hold buffers  Setup WNS
=====  =================================  ===========  ===========  ============  ============
010    ICGx1, pins off during the tree    287 ps       428 ps       5,664         +5.0 ps
011    ICGx4, pins off during the tree    (not read)   (not read)   1,887         +19.9 ps
012    ICGx4, pins on their gates         22 to 28 ps  236-247 ps   1,131         +28.5 ps
=====  =================================  ===========  ===========  ============  ============

In run 012 the ``clk`` flops arrive between 208 and 235 ps at SS, and the
register-file clock pins between 236 and 247 ps. Hold is met by 8.0 ps at FF
in both modes after repair.

3 Open
======

The reported setup skew of ``clk`` is 111 ps in the final design, between a
clock gate's clock pin (early, because the gate and its macro pin follow it)
and a flop. It is the gating check of the gate's enable, which meets setup.
The clock-pin slew at the typical corner is judged by sign-off.

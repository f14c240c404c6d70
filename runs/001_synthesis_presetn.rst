.. ----------------------------------------------------------------------------
.. 001_synthesis_presetn.rst : first synthesis of the full RTL
.. ----------------------------------------------------------------------------

=====================================
Run 001 and 002: first synthesis
=====================================

1 Result
========

The first synthesis of the full RTL gave 37,079 cells, 9,295 of them
registers, and 10,827 um2 with the macros. Its own estimate of the layout missed
the 1.0 GHz clock by 3.9 ns, all of it on one path: from ``presetn`` to the first
stage of the synchronizer that carries it into ``clk``
(``u_core_regs.u_presetn_sync.stage1_q``). The timing report of the netlist
showed the cause.

::

   5000.0 5005.9 ^ input external delay
      0.0 5005.9 ^ presetn (in)
     19.0 5024.9 ^ _65534_/Y (AND2x2_ASAP7_75t_SL)
      0.0 5024.9 ^ u_core_regs.u_presetn_sync.stage1_q$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)
   1000.0 1000.0   max_delay
          -4054.9   slack (VIOLATED)

2 Cause and fix
===============

``presetn`` had the APB input budget of 5 ns on ``pclk``, and the crossing
bound of one core period from ``pclk`` to ``clk`` then counted from the start of
that budget. No layout can meet it, and synthesis relaxes a whole clock when one
path misses it by far. ``presetn`` is now an asynchronous input in both modes:
it has no input delay, and a bound of one core period from the pin to every
register, with no hold check. That is tighter than its APB budget on the
``pclk`` registers that it resets. The early sign-off run on the placed design
of run 006 passed its constraint checks with ``presetn`` noted as timed by its
bound alone.

The table below gives the figures before and after, from the synthesis estimate.

=====  ===========  ========  ================================
Run    Cells        Area      Clock estimate
=====  ===========  ========  ================================
001    37,079       10,827.2  missed by 3,893 ps
002    36,663       10,855.4  missed by 130 ps
=====  ===========  ========  ================================

3 Open
======

The 130 ps left in the estimate lie on the same bound, from ``presetn`` to the
APB read data registers, before any buffering. Placement meets it (run 004).

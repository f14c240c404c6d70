.. ----------------------------------------------------------------------------
.. 003_placement_resets_ports.rst : first placement of the full netlist
.. ----------------------------------------------------------------------------

==============================================
Run 004 and 005: first placement
==============================================

1 Result
========

The first placement of the full netlist (run 004) met setup in the functional
mode at SS with ideal clocks, but missed it by 2.1 ns in the shift mode, and
hold by 3.5 ps in both. The shift miss was one path, from ``rst_n`` to the first
stage of its synchronizer into ``pclk``.

::

   3000.0 3010.5 ^ input external delay
      0.0 3010.5 ^ rst_n (in)
     13.1 3023.6 v rebuffer4213/Y (INVx4_ASAP7_75t_SL)
     18.8 3042.4 ^ _64922_/Y (NOR2x1_ASAP7_75t_SL)
      0.0 3042.4 ^ u_regs.u_rst_sync.stage1_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
   1000.0 1000.0   max_delay
          -2084.8   slack (VIOLATED)

The hold misses were inputs wired straight to their registers, such as
``fab_cpl_data[105]`` to ``u_cpl.east_data[105]``, with 4.4 ps of delay
against the 8 ps hold uncertainty.

2 Cause and fix
===============

In the shift mode every port has a 3 ns budget, and ``rst_n`` crosses into
``pclk`` as ``presetn`` crosses into ``clk`` (run 001). Both resets are now
asynchronous inputs in the shift mode, bounded to one core period from the pin.

The inputs had no cell of their own between pin and register. Placement now puts
a buffer on every port before global placement, as sign-off also asks, and the
input paths gained the delay of that cell.

The table below gives the figures at SS, with 5% OCV and 30 ps setup
uncertainty, before the clock tree.

=====  ==============  ==============  ===========  ===========
Run    Setup, func     Setup, shift    Hold         Utilization
=====  ==============  ==============  ===========  ===========
004    +24.3 ps        -2,084.8 ps     -3.5 ps      54.9%
005    +31.2 ps        +523.0 ps       +11.9 ps     55.2%
=====  ==============  ==============  ===========  ===========

3 Open
======

Hold is judged here with ideal clocks. The margins are a few picoseconds, and
hold repair belongs to the clock tree stage.

.. ----------------------------------------------------------------------------
.. 005_grid_macro_stacks.rst : supply stacks to the macros
.. ----------------------------------------------------------------------------

=====================================
Run 007: supply stacks to the macros
=====================================

1 Result
========

A static drop estimate on the placed design of run 006 gave a worst drop of
2.71% of 0.7 V on VDD, against the specification's 3%. The estimate fed the net
at every M9 strap (the block's own pins) and took the power of the typical
corner at an activity of 0.2 with ungated macro clocks, 136 mW in all, 111 mW
of it in the macros. Every node under 0.2% of drop was a standard-cell rail;
the worst were the macros, the TRB cache first.

==========================  =========  ==========
Instance                    Voltage    Drop
==========================  =========  ==========
``u_trbc.u_ram3.u_macro``   0.6811 V   2.71%
``u_trbc.u_ram1.u_macro``   0.6812 V   2.69%
``u_trbc.u_ram2.u_macro``   0.6865 V   1.93%
``u_txbuf.u_ram7.u_macro``  0.6921 V   1.13%
==========================  =========  ==========

2 Cause and fix
===============

The stacks from the M9 straps to the macros' M4 bars had two columns of cuts,
like the stacks to the rails, so each macro drew its current through a few
narrow stacks. The macro stacks now have eight columns. Over the macros this
closes more of M5 and M7 under the straps, which the bus plan does not use
there. The table below gives the estimate for each width.

=================  ==============
Columns of cuts    Worst drop
=================  ==============
2 (run 006)        2.71%
4                  2.13%
8 (run 007)        1.87%
=================  ==============

Run 007 placed the same netlist on the new grid. Setup at SS is +14.7 ps in
the functional mode and +560.6 ps in the shift mode, hold +0.7 ps, with ideal
clocks, and 4.2% of the 43,762 placed cells are SLVT. ``doc/layout.png`` is the
placed design of this run.

3 Open
======

This is an estimate, not the sign-off figure. Sign-off adds 3 mW to every macro,
takes the activity of the workload run, the gated macro clocks and its own
resistances, and feeds the net at the sources that the configuration names.
At 3 mW more a macro, the drop at the TRB cache would scale to about 3%, so the
grid must be judged by sign-off with the real sources before it is frozen.

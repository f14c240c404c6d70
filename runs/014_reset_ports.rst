.. ----------------------------------------------------------------------------
.. 014_reset_ports.rst : reset ports timed at their own clocks, run 027
.. ----------------------------------------------------------------------------

==================================================
Run 027: reset ports with their own budgets
==================================================

1 Finding
=========

The interface specification makes ``presetn`` synchronous to ``pclk`` and
``rst_n`` synchronous to ``clk``, and the register files use each as a
synchronous reset. Both SDCs still timed ``presetn`` as an asynchronous input,
with a bound of one core period from its pin and a false hold path, and the
shift SDC did the same for ``rst_n``. The hold of these ports at the registers
of their own clocks was never checked. Record 001 gives the reason for the old
constraint: the crossing bound of one core period counted from the start of
the 5 ns APB budget, since the port itself fed the other clock's synchronizer.

2 Fix
=====

The cause is in the RTL, not the SDC. A bound on the path from the port into
the other clock's synchronizer counts the port's input delay, so no SDC can
give ``presetn`` its 5 ns APB budget and bound that path to one core period.
Each reset is now retimed by one register of its own clock before the other
clock's synchronizer (``u_regs.presetn_retimed`` on ``pclk``,
``u_core_regs.rst_n_retimed`` on ``clk``, commit 287a8aa). The crossing then
starts at a register, like every other crossing, and falls under the clock to
clock bound. Both ports have input delays on their own clocks in both modes,
and the port exceptions are gone. A reset reaches the other clock one cycle of
its own clock later than before, which the 40 ns minimum reset length covers.

3 Result
========

Run 027 rebuilt the design from synthesis to GDS in 5 minutes (8 threads), and
sign-off ran its structure, crossings, electrical, slack, clocks, constrained,
exceptions and sdc checks on it (16 minutes, 4 threads). All 124 items passed.
The table below compares the figures with run 026.

==============================  ================  ================
Figure                          Run 026           Run 027
==============================  ================  ================
Synthesized cells               42,792            42,924
Placed and routed cells         52,442            52,365
Setup slack, func, SS           +56.94 ps         +98.12 ps
Hold slack, FF                  +10.56 ps         +10.34 ps
Exceptions                      14                10
Endpoints under an exception    3,558             352
==============================  ================  ================

The project's reset report (``make report-resets``, scripts/reset_paths.tcl,
on the SPEF that the project's clock check extracts) gives the worst slack of
each reset at the registers of its own clock, and of each retimed copy into
the other clock's synchronizer. The table below lists them in functional mode;
the shift mode gives the same hold figures.

===========================================  ==========  ===========  ===========
Path                                         Setup SS    Hold SS      Hold FF
===========================================  ==========  ===========  ===========
``rst_n`` to ``clk`` registers               +106.6 ps   +38.7 ps     +24.8 ps
``presetn`` to ``pclk`` registers            +3980.6 ps  +166.2 ps    +73.3 ps
``rst_n_retimed`` to ``pclk`` synchronizer   +844.5 ps   not checked  not checked
``presetn_retimed`` to ``clk`` synchronizer  +847.2 ps   not checked  not checked
===========================================  ==========  ===========  ===========

The two crossing paths have a setup bound of one core period and no hold
check, as every crossing between the unrelated clocks. With the SDC of commit
5b80b15 the same report fails at FF: it finds no timed hold path from
``presetn`` to the ``pclk`` registers.

4 Not run
=========

Bench, coverage, mutants, gate-level simulation, equivalence, power, IR drop,
DRC and LVS were not run on this layout. The bench passed on the changed RTL
in 9.1 s.

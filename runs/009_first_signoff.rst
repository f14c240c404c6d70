.. ----------------------------------------------------------------------------
.. 009_first_signoff.rst : first full sign-off of the routed design
.. ----------------------------------------------------------------------------

===========================================
Run 017: first full sign-off of run 016
===========================================

1 Result
========

The routed and streamed design of run 016 (TAGS = 64) went through every
check of sign-off in 19 minutes 21 seconds on 8 threads. The verdict was
SIGNOFF FAIL, with 21 checks passed. Every check of the layout passed: timing
in both modes at the three corners, clocks, electrical limits, constraints,
placement, grid, routing, DRC, LVS, equivalence with the synthesized netlist
and with the RTL, and the gate-level runs of the bench. The next table gives
the main figures.

==============================  =====================  ==========================
Figure                          Value                  Limit
==============================  =====================  ==========================
Setup slack, func, SS           +77.9 ps
Setup slack, shift, SS          +531.6 ps
Hold slack, func and shift, FF  +10.1 ps
Clock latency of ``clk``, SS    222 ps
Clock skew                      15.5 ps
Port skew                       7.3 ps                 30 ps
Clock-pin slew, TT              32.0 ps                60 ps
Router and DRC violations       0 and 0
Placed cells                    51,525
Utilization                     56.8%
Wire length                     591,160 um
==============================  =====================  ==========================

2 Failing checks
================

The checks below failed, each with its figure. Only the crossings lay within
the layout's scope, and they pass now.

=============  ================================================================
Check          Figure and cause
=============  ================================================================
crossings      434 crossings with no entry. The configuration now lists the two
               handshakes, the doorbell toggles, both reset synchronizers and
               ``presetn`` into the ``pclk`` registers; a run of the check alone
               then passed 8 of 8 items.
power, ir      The workload named in the configuration (``test=workload``) is no
               run of the bench, so neither check ran. With the run named as
               ``test=workload,seed=1`` in a copy of the configuration, power
               came to 92.7 mW (67.0 mW of it in the register files, 3 mW each
               of that added) and the static drop to 0.97% (6.8 mV), against 3%.
structure      ``apb_paddr[0]`` and ``apb_paddr[1]`` are never read.
bench          ``test=credits``: debug requests take 0.221 of the slots with
               8 KB of OUT data waiting, against 0.225.
mutants        83.3% caught, against 85%.
goals          ``bench_in_gbps`` is 24.06 against 28.8.
record         ``runs/signoff.csv`` has no row yet.
=============  ================================================================

3 Supply sources
================

Sign-off fed each net over the block's own supply pins, the 40 VDD and 41 VSS
straps of M9, with no bump pattern. The block hands its M9 straps to the
chip's grid, which lands on every one of them, so the chip's own drop comes on
top of the block's 0.97%. A static estimate of the routed design at an
activity of 0.2 with free-running register-file clocks (199 mW, 170 mW of it
in the register files) read 4.3%, at the TRB cache, with the same 4.3% fed
from bumps on a 50 um pitch. The drop there lies in the stacks from the M7
straps down to the macros' M4 bars, not in the mesh, so a larger margin would
come from more M7 straps over the register files.

4 Not run
=========

The routed design has not been reported against the bus plan yet, and the
scan chains have not been shifted in simulation.

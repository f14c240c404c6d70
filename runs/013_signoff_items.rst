.. ----------------------------------------------------------------------------
.. 013_signoff_items.rst : sign-off items of the layout after runs 019 to 025
.. ----------------------------------------------------------------------------

=============================================
Runs 022, 024 and 026: layout sign-off items
=============================================

1 Result
========

After each rebuild to GDS, sign-off ran the items that the layout changes
touch: electrical, slack, clocks, routing, DRC and LVS, on 8 threads. Run 026
is that of the final design of run 025, on the RTL with the event writer
change, and took 12 minutes 36 seconds. Every item of these checks passed but
one, a row of ``signoff/pending``::

   fail pending/port_buffers: nothing fails under the pending row
   orillia_dbc:electrical:port_buffers: remove the row

The port buffer miss of run 018 is mended (record 011), and the row is to be
removed from the pending list. The next table compares run 026 with the full
sign-off of run 018.

==============================  ================  ================  ==========
Figure                          Run 018           Run 026           Limit
==============================  ================  ================  ==========
Ports with no buffer            28                0                 0
Worst slew at SS                293 ps            270 ps            320 ps
Setup slack, func, SS           +43.96 ps         +56.94 ps
Setup slack, shift, SS          +541.9 ps         +564.3 ps
Hold slack, FF                  +10.24 ps         +10.56 ps
Clock latency of ``clk``, SS    208 ps            216 ps
Clock skew                      17.2 ps           21.4 ps
Port skew, ``clk``, SS          8.8 ps            12.9 ps           50 ps
Clock-pin slew, TT              31.8 ps           28.9 ps           60 ps
Router and DRC violations       0 and 0           0 and 0
Stock-rule DRC markers          39,344            54,640            not judged
Wire length                     589,920 um        627,346 um
Vias                            646,767           722,071
==============================  ================  ================  ==========

Runs 022 and 024 on the designs of runs 021 and 023 gave the same verdicts,
with setup slacks of +42.95 and +50.30 ps and hold slacks of +8.37 and
+10.56 ps. The electrical check of run 019 alone (before the ``scan_en`` tree
took its slew margin) failed on 9 pins of that tree at SS, as record 011
gives.

2 Not run
=========

The full sign-off was not run: the crossings, equivalence, gate-level
simulation, power, IR drop, grid and placement checks were not run on the new
layout, nor were the bench, mutants and coverage.

.. ----------------------------------------------------------------------------
.. 010_signoff_frozen_rtl.rst : full sign-off of the frozen RTL
.. ----------------------------------------------------------------------------

=====================================
Run 018: sign-off of the frozen RTL
=====================================

1 Run
=====

The RTL of commit 8620943 (ring manager with lane-aware commands) was taken
through the flow to GDS (synthesis to stream in 4 min 16 s on eight threads)
and signed off with ``signoff run signoff/orillia_dbc.toml -j 8 --record`` in
24 min 56 s. The bench and mutants of commit 43984bc were used. The figures were
written to runs/signoff.csv.

2 Result
========

The verdict was SIGNOFF FAIL, with 27 checks passed and two failed. The failing
lines of the report are below.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 516 s
           fail port_buffers: 28 ports meet logic with no buffer or pad between:
           rp0_rx_data[0], rp0_rx_data[10], rp0_rx_data[11], rp0_rx_data[13],
           rp0_rx_data[14] and 23 more
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row
           orillia_dbc:record:run: remove the row

The record row was removed, since this run wrote the record. The port buffers
are a flow fault. The first full run (run 017) had them, so a later repair step
removed or bypassed them.

The main figures of the run are compared with the first full sign-off below.

===========================  ===============  ===============
Figure                       Run 017          Run 018
===========================  ===============  ===============
Setup slack, func, SS        +77.9 ps         +44.0 ps
Hold slack, FF               +10.1 ps         +10.2 ps
Setup slack, shift, SS       +531.6 ps        +541.9 ps
Clock skew                   15.5 ps          17.2 ps
Placed cells                 51,525           51,996
Utilization                  56.8%            56.9%
Power, workload              not run          93.7 mW
Static IR drop               not run          0.97%
in_gbps                      24.06            30.46
Mutants caught               83.3%            96.7%
Checks failed                8                2
===========================  ===============  ===============

3 Not checked here
==================

The project's own checks ran on the layout of 16:17 (runs/checks_001.rst), not
on this one. The bus report failed there and is pending.

.. ----------------------------------------------------------------------------
.. 020_eco1.rst : release 1.1 ECO on the released database, runs 042 to 049
.. ----------------------------------------------------------------------------

==============================================
ECO 1 on release 1.0: runs 042 to 049
==============================================

1 Cause
=======

Release 1.0 (commit 54ccf59, run 039) passed sign-off, but the project's bus
report failed on one bit. The debug request credit runs from
``u_req.debug_credit_in`` in the east column to ``u_req.debug_credits[0]`` in
the centre column through two inverters, an OAI21 and the AND2 ``_072644_``
that drives the register's data pin. The AND2 stood at (101.09, 66.02) um, on
the centre column's west edge and 19.5 um west of its register at
(120.56, 66.28) um. Its second input is the net ``net11255``, whose other ten
loads lie between x = 74 and 84 um, and the placer had pulled the gate toward
them. The bit therefore ran 133.2 um from cell to cell where the bus plan
allows 128.2 um, with +178.6 ps of setup slack. Three attempts in the full
flow (registers placed in columns, column logic bound to regions, gates
moved onto their registers) each left this bit or others over their length.

Release 1.0's integration notes also limited the chip's clock driver. They
said that with an ideal edge at ``clk`` a path misses hold at FF by 1.5 ps.

2 ECO
=====

The ECO runs on a copy of the released routed database with the RTL,
constraints and scripts of release 1.0 left as they are (``make eco1``,
flow/eco1.tcl, then release 1.0's finish stage into build/eco1/final). Every
start cell is locked. The AND2 alone is placed beside its register and
legalized, and only the nets whose pins moved or changed have their wires
destroyed and routed again. The same session defines each mode again with
an ideal edge at ``clk`` and ``pclk``, with the clock ports left out of the
driving cell, and repairs hold at FF with 5 ps of margin for both the
specified driver and the ideal edge. Release 1.0's finish stage then fills
the rows and writes the final DEF and netlist.

The router found no hold miss at either edge (worst FF hold +9.2 ps with the
driver, +9.9 ps with the ideal edge, in its own extraction). It padded ten
scan-input paths that met hold by less than its coupling allowance with
BUFx2 cells. The detailed router redrew 1,005 nets around the 23 whose wires
were destroyed, as sign-off's frozen check counts them.

3 Results
=========

Run 042 ran the ECO on commit c4ded69 in 5 minutes on eight threads. Run 043
built the views from its layout with ``make handoff`` and ran sign-off on it.
The frozen check failed there only because its exception list named the
fillers, which it does not count as placed cells, so commit 38e6921 listed
the moved gate alone. Run 044 ran ``signoff run signoff/orillia_dbc_eco1.toml
--record`` with the committed views of 5183680 and gave SIGNOFF PASS, 30
checks passed, frozen 8 of 8. Run 049 ran the project's checks and their
fault runs on the ECO layout. The next table compares release 1.0 with the
ECO layout.

===================================  ==============================  ==============================
Figure                               Release 1.0, run 039            ECO, runs 044 and 049
===================================  ==============================  ==============================
Bus report                           FAIL, 26 of 27 segments         PASS, 27 of 27 segments
Debug request credit, cell to cell   133.2 um (128.2 allowed)        95.9 um
Debug request credit, routed wire    144.4 um                        107.0 um
Debug request credit, setup slack    +178.6 ps                       +185.1 ps
Setup slack, ``func``, SS            +44.9 ps                        +44.4 ps
Setup slack, ``shift``, SS           +720.2 ps                       +720.2 ps
Hold slack, SS, both modes           +25.1 ps                        +25.1 ps
Hold slack, FF, both modes           +9.9 ps                         +9.9 ps
Output hold, FF                      +53.7 ps                        +53.8 ps
Hold at FF, ideal clock edge         +10.1 ps (``clk``), run 048     +10.1 ps (``clk``), run 049
Cells placed                         52,905                          52,915
Cells added, moved, resized          (none)                          10, 1, 0
Nets routed again                    (none)                          1,005 (23 wires destroyed)
Wire                                 622,096 um, 724,104 vias        622,191 um, 724,228 vias
DRC, LVS                             0, 0 opens and shorts           0, 0 opens and shorts
Power, workload                      94.26 mW (estimate)             94.26 mW (estimate)
Static drop, worst rail              0.97% (estimate)                0.97% (estimate)
===================================  ==============================  ==============================

The moved gate lengthens ``net11255`` by about 20 um. Every other segment of
the bus report kept its distances and cell-to-cell paths, and its routed wire
moved by 3.0 um at most and its slack by 1.1 ps at most, since the router
redrew neighbouring nets. Sign-off's frozen check
found no change in ports, logic, clock trees, placement (the AND2 excepted),
pins, pin order or outline.

4 Hold at every clock edge
==========================

The project's hold check across clock edges (``check-hold-edges``) times hold
at FF in both modes with the specification's driver on ``clk`` and ``pclk``,
with an ideal edge, and with ramps of a quarter to the whole of the driver's
transition (12.3 ps at ``clk``, 13.2 ps at ``pclk``). On release 1.0's layout
(run 048) the worst hold was +10.1 ps at ``clk`` for every edge, and +20.0 ps
(ideal) to +18.0 ps (driver) at ``pclk``. No edge from ideal to the driver
misses hold there, and no ramp between the two ends is worse than both.

The 1.5 ps of the release 1.0 notes came from the FF timing model's session,
which leaves out the driving cell of every input, data inputs too. An
OpenROAD session with the hand-off SPEF and that session's constraints gave
-1.6 ps on ``hc_req_data[73]`` to ``u_req.west_data[73]`` (run 048). With the
driving cell left out at the clock ports alone, the worst hold does not
change. The miss is therefore an input driven by an ideal data edge, which
the specification excludes, since each input is driven by
BUFx2_ASAP7_75t_R inside its budget. The integration notes now drop the
restriction on the clock driver and give the ideal-edge figures.

The check fails on the release 1.0 layout timed with an ideal edge and
11 ps more hold uncertainty (``check-hold-edges-fault``), which gives -0.9 ps
at ``u_ring.u_in_walker.dequeue_pointer[18]``.

5 Other runs
============

Run 045 ran ``make bench-tags16`` on the RTL of release 1.0: IN 11.52 Gb/s,
OUT 13.46 Gb/s, latency 3 cycles with spread 0, all checks of the run passed.
These equal run 029's figures, so the IN packet queue fix of commit c55423b
did not move the 16-tag workload. Run 046 ran ``make bench-gate
GATE_FINAL=build/eco1/final`` on the ECO's final netlist: IN 30.46 Gb/s,
OUT 17.42 Gb/s, host-path latency 3 cycles with spread 0 (RTL in run 044:
30.46, 17.36, 3, 0).

Run 047 read the views back with propagated clocks (``make read-views`` and
``make read-views-1.0``): every port of both releases lies within 0.9 ps of
the block's own slack, against a tolerance of 2 ps, and the driver fault
fails as it must (integration notes, section 7).

6 Not run
=========

The ECO was not tried with an ideal data edge at the inputs, which the
specification does not allow. The hold check across clock edges does not time
the register files in shift mode, where the case analysis on ``scan_en``
leaves their clock pins without an edge. They are timed in ``func``.

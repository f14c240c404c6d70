.. ----------------------------------------------------------------------------
.. 033_release_2_5.rst : release 2.5 by the grade's flow, runs 105 to 117
.. ----------------------------------------------------------------------------

=================================================
Release 2.5 by the grade's flow: runs 105 to 117
=================================================

1 Change
========

Release 2.5 mends erratum E-7 of the integration notes, present since
release 1.0. An OUT TD that a packet shorter than 1024 bytes ended exactly
at the end of a TRB got no Transfer event, even where that TRB had ISP,
because ``short_event`` in the OUT transfer unit counted ISP only while the
TRB had bytes left. The RTL patch eco/eco6/rtl.patch (91a85b9) adds
``packet_short`` to that term, so the TRB where a short packet ends the TD
gets its event with residual 0 and code 1. The interface specification's
section 6.5 gives the rule (076e5e1). Synthesis reports 44,797 cells and
10,837 registers, against release 2.4's 44,837 and 10,837.

The model and testbench patches (41c8311, 5d5973a) were written from the
specification by an engineer who did not write the RTL patch. They add nine
cases to out_align and steer every third of its random short packets onto
the end of a TD's first TRB (test plan, section 13). Run 106 ran ``make
bench-eco6``: the twelve runs pass with all 24 cases, release 2.4's 15
among them. ``make bench-eco6-faults`` fails each of the six new cases on
release 2.4's RTL and passes the three that keep release 2.4's endings.
Twelve of thirteen single changes of the new line fail out_align, and the
thirteenth, which drops ``!trb_empty``, was proved equal to the line at the
unit's registers by the equivalence checker. Run 106 also ran release
2.4's workload on release 2.3's and release 2.4's RTL, which give the same
figures (test plan, section 12.4).

2 Layout
========

Release 2.4 has no spare cells, and a functional ECO on release 2.3's
routed database missed setup in all five of its runs (031_eco5.rst), so
release 2.5 is a new run of the grade's flow on the RTL with the five
patches, as release 2.4 was. Run 105 ran ``make eco6`` in the working
build at eight threads in 16 min 51 s. Its figures are given below beside
release 2.4's of run 098.

=============================================  ==================  ==================
Stage, worst slack at SS / FF                  Release 2.4         Release 2.5
=============================================  ==================  ==================
Floorplan utilization                          53.97%              53.95%
After the clock tree, setup / hold             +24.5 / +8.7 ps     +14.0 / +8.4 ps
Global route, repaired                         +7.1 / +9.2 ps      +21.6 / +9.4 ps
Final, setup / hold                            +26.5 / +10.5 ps    +26.1 / +10.5 ps
=============================================  ==================  ==================

Run 105's floorplan check fails on the floorplan's utilization alone,
53.95% against a window of 52.5 to 53.5%, as release 2.4's did at 53.97%.
The outline is fixed and releases 2.1 to 2.5 add 128.4 um2 of synthesized
cells to release 2.0's 7,153.2 um2. The miss stands in signoff/pending. The
placed layout passes the check: eight chains, utilization 56.3%, SLVT 5.5%.

3 Bus departures and the bus stage
==================================

Run 107 wrote the views from run 105's layout and read them back (within
0.5 ps). Run 108 ran the project's checks on it: eight of ten passed, and
the bus report failed with four departures on three bits, besides the
listed utilization miss. Run 109, sign-off with ``--record`` on the same
layout, was stopped after 1,408 s once the bus report had failed, with
every check it had finished passing.

::

    DEPART: Request data, pins-west: 1 of 128 bits run over 66.7 um from cell to cell
    DEPART: Request control, west-centre: 1 of 82 bits run over 128.2 um from cell to cell
    DEPART: Request control, west-centre: 1 of 82 bits have a net over the longest unrepeated
            length (net15292: 124.0 um from BUFx2_ASAP7_75t_R, over 119 um)
    DEPART: Host request credit, east-centre: 1 of 1 bits run over 128.2 um from cell to cell

Each long bit has a cell off the line between its neighbours. The input
buffer of ``hc_req_data[102]`` stands 21.7 um below its pin. The AND gate
in front of ``u_req.credit_centre`` stands 13.6 um west of its register,
past it from the east side that feeds it. On ``u_req.west_valid`` to
``u_req.merge_valid`` the OR3 and the AND gate stand below the register's
row and the inverter between the OR3 and the OR2 2.1 um west of the OR3.
Placement and repair left them there in this run, while release 2.4's run
of the same flow left every bit on its line. The fourth departure is a load
buffer that repair left at BUFx2 on 124 um of M4.

The departures were mended by a stage of release 2.5's own between the ECO
and the fillers, ``flow/eco6_buses.tcl`` (b4fe470), a scripted ECO on the
routed database. It finds the named cells, stops unless each is connected
as on that bit, moves the five cells onto their bits' lines with every
other cell locked, sizes the buffer to BUFx3, and routes the touched nets
again. The legalizer found no free site for the inverter east of the OR3
among the routed wires there and put it back within a micron of its place,
so the OR3 was moved west of it instead. Run 110 ran the stage, the
fillers and the GDS in 5 min 53 s, and the bus report then passed.

=====================================  ==================  ==================
Bit, from cell to cell                 Run 105             Run 110
=====================================  ==================  ==================
``hc_req_data[102]``, pins to west     69.7 um (66.7)      30.8 um
``u_req.west_valid`` to merge valid    134.6 um (128.2)    125.3 um
``u_req.credit_east`` to centre        133.2 um (128.2)    105.9 um
net15292, BUFx2 then BUFx3             124.0 um (119)      124.0 um (149)
Setup / hold, flow's timing            +26.1 / +10.5 ps    +26.0 / +10.5 ps
=====================================  ==================  ==================

The final layout has the DEF ``c207d18be91ec346`` and the netlist
``fc406551a3ac688d``. Run 114 built it again from a clean clone of 15388c1
with an empty build folder and an empty HOME, ``make gds-eco6`` with four
flow threads in 39 min 22 s, and gave the same two files, so the stage and
the flow repeat at four and at eight threads.

4 Sign-off, run 113
===================

Run 111 wrote the views again from the final layout (22 min 7 s at seven
threads) and read them back within 0.5 ps of sign-off's port slack, and the
pin check, the read-back and their fault runs behaved as they must. The
abstract is release 2.4's byte for byte. Run 113 ran ``signoff run
signoff/orillia_dbc_1g2_eco6.toml -j 8 --record`` on that build at commit
3d9cbf5: SIGNOFF PASS with 30 checks passed (antenna, levels, faults and
record not applicable) in 51 min 54 s, and 39 figures of
``orillia_dbc_1g2-eco6`` in runs/signoff.csv. The frozen check kept ports,
pins, pin order and outline against release 2.0's final DEF, and the 22
goals passed. The next table gives the main figures beside release 2.4's of
run 099.

=============================================  ========================  ========================
Item                                           Release 2.4, run 099      Release 2.5, run 113
=============================================  ========================  ========================
Setup, ``func`` at SS, 833 ps                  +19.6 ps                  +26.7 ps
Hold at FF                                     +10.2 ps                  +10.0 ps
Setup, ``shift`` at SS                         +577.5 ps                 +549.1 ps
``clk`` arrival at SS                          224.0 ps                  218.6 ps
Port registers' clock skew                     10.5 ps of 41.7 ps        7.3 ps of 41.7 ps
``rst_n`` setup at SS, hold at FF              +25.3, +38.6 ps           +33.4, +40.2 ps (run 112)
Cells                                          44,817 synthesized,       44,777 synthesized,
                                               54,388 placed             54,551 placed
Registers                                      10,837 scan flops         10,837 scan flops
Utilization, final                             57.8%                     57.7%
SLVT share                                     5.0%                      7.0% (run 112)
Power and static drop (TT, workload)           104.28 mW, 1.01% worst    104.05 mW, 0.98% worst
Coverage                                       98.8% lines,              98.8% lines,
                                               98.5% branches            98.5% branches
Mutants                                        30 of 30, 19 of 20        30 of 30, 19 of 20
Bench in sign-off                              37.4 s of 40 s            46 s, over 40 s
=============================================  ========================  ========================

The bench check passed with the note that its twelve runs took 46 s against
the 40 s above which gate-level and mutant runs grow slow. The machine was
loaded by the project's checks and a clean build beside it. The patch adds
about 0.16 s of CPU time to out_align, and release 2.4's own bench took
41.8 s of CPU under like load in this session (test plan, section 13.4).

Run 112 ran the project's checks on the final layout in 58 min 34 s: nine of
the ten pass (scan shift through eight chains of 390 to 1,496 flops, the
four-state run on the RTL with 37 control outputs known and on the final
netlist with 29, clocks, hold across clock edges at +10.5 ps on ``clk`` and
+11.8 ps on ``pclk`` with the register files at +16.6 ps, the bus report
with every segment as planned, SLVT share, layout, resets with ``rst_n`` at
+33.4 ps at SS), and check-utilization fails on the floorplan's 53.95%, the
listed miss. All seven fault runs failed as they must.

5 CI and release bars
=====================

Run 115 ran the CI command on a clean clone of 3d9cbf5 with an empty HOME
and the system's PATH, beside run 116 at eight threads, and ended without
error in 26 min 8 s. Its floorplan target for release 2.5 printed the listed
miss (53.95%) and passed the placed layout's checks, and its function lane
passed release 2.5's lock, design, bench (47 s of runs), coverage and
mutants.

Run 117 ran the CI command again on a clean clone of d8b9c0f, which holds
this record's first form, with an empty HOME and the system's PATH, on an
otherwise idle machine: exit 0 in 19 min 1 s, with 43 s of bench runs.

Run 116 ran ``signoff run signoff/orillia_dbc_1g2_eco6.toml -j 8 --release``
on run 110's build at commit 25419a7, which holds run 113's record: SIGNOFF
PASS with 31 checks passed (antenna, levels and faults not applicable), the
record's 41 items among them, in 49 min 46 s.

6 Not run or open
=================

The specification's starting utilization of 53% is missed at 53.95%
(signoff/pending), with no attempt to shrink the logic. Release 2.5 places
no spare cells. Its ``clk`` insertion differs from release 2.4's, so the
chip balances to the new views. The bench's runs took 42 to 47 s in the
sign-off and CI runs of this session, over the 40 s
that sign-off notes. The bus stage is written for run 105's routed
database and stops on any other. Releases 2.1 to 2.4 were not signed off
again, and the protocol models were not run, since no message or pipeline
that they model changed.

.. ----------------------------------------------------------------------------
.. 032_release_2_4.rst : release 2.4 by the grade's flow, runs 097 to 101
.. ----------------------------------------------------------------------------

================================================
Release 2.4 by the grade's flow: runs 097 to 101
================================================

1 Change
========

Release 2.4 mends five faults of release 2.3, E-2 to E-6 of the integration
notes, all present since release 1.0. The RTL patch eco/eco5/rtl.patch
(13a43e3) changes three modules. In the IN transfer unit a failed slot is
dropped, and HIT set, only once every earlier packet has been sent
(``do_drop`` waits for ``free_pending``), and a new register,
``td_has_packet``, keeps a record made before the TD has a packet of its own
from failing with the last packet of the TD before it. The port mux gives
the bulk receive ready and the transmit queue's enable a PED term, and the
control endpoint clears DCR and the device address at a disconnect and
answers GET_STATUS and GET_INTERFACE to interface 0 while configured. The
synthesis grows from 44,685 to 44,837 cells and from 10,836 to 10,837
registers. The model and testbench patches (4add97a, b445953) were written
from the specification by an engineer who did not write the RTL patch. The
commit message of 13a43e3 says that the fifth fault is not present in
release 1.0, which is wrong: release 1.0's decode is the same.

2 Functional ECO on release 2.3
===============================

Runs 092 to 096 tried the change as a functional ECO on release 2.3's
routed database, with the flow of commits 08e82b7 to 53dc2f6 (record
031_eco5.rst). All five missed setup at SS in ``func``, by 4.1 ps (run 092)
and 3.6 ps (run 095) at best in sign-off's timing, on the reset and packet
position paths of the IN unit, whose +18.8 ps in release 2.3 every way of
joining the new logic used up. The commit messages of 53dc2f6 and 6f41bdc
call run 096 the fourth attempt and give -21.8 ps as the best figure; run
096 was the fifth, and the best figures are sign-off's of runs 092 and 095.
The release is therefore made by the grade's full flow, as the plan
foresaw for release 2.3 (design review, IE-5).

3 The grade's flow on the new RTL
=================================

Run 097 ran the grade's flow, the one that made release 2.0, on the RTL
with the four patches, in a scratch folder at six threads, in 22 minutes.
It also ran ``make function-eco5`` on the patched sources and ``make model``
on the protocol models (MD-15 and the credit timing of section 3.3 of the
interface specification). Run 098 ran ``make eco5`` in the working build
at eight threads, which gave the same final DEF as run 097, then ``make
views-eco5`` (20 min 18 s), ``make ci-flow-eco5``, ``make equiv-eco5`` and
``make early-eco5``. Run 099 ran ``make signoff-eco5 SIGNOFF_ARGS=--record``
on run 098's build at commit 05c197d. Run 100 cloned commit 561a2ea with an
empty build folder and an empty HOME and ran ``make gds-eco5`` with six flow
threads in 22 min 30 s. Run 101 ran the project's checks again, the views'
read-back and ``make bench-eco5-faults`` on run 098's build. Run 102 ran the
CI command on a clean clone of ba1cd4a with an empty HOME.

The flow's own figures of run 098 are given below beside release 2.0's,
which the same machine rebuilt in this session.

=============================================  ==================  ==================
Stage, worst slack at SS / FF                  Release 2.0         Release 2.4
=============================================  ==================  ==================
Floorplan utilization                          53.4%               54.0% (53.97%)
After the clock tree, setup / hold             +17.7 / +8.0 ps     +24.5 / +8.7 ps
Global route, repaired                         +17.9 / +8.6 ps     +7.1 / +9.2 ps
Final, setup / hold                            +27.6 / +10.2 ps    +26.5 / +10.5 ps
=============================================  ==================  ==================

Runs 097, 098 and 100 gave the same final DEF (``58f34fd65a2e0fb7``) and
final netlist (``f85846a33035ceb7``), at six and at eight threads. The
abstract written by run 098 equals release 2.3's byte for byte (1,159
pins), and the block's port slack in its own timing equalled sign-off's
within 0.01 ps at both corners and modes.

The floorplan check fails on the floorplan's utilization, 53.97% against a
window of 52.5 to 53.5%. The outline is fixed, and releases 2.1 to 2.4
added 132.1 um2 of synthesized cells to release 2.0's 7,153.2 um2. The miss
stands in signoff/pending, and CI's floorplan target for release 2.4
passes on it only while the row stands. The placed layout passes every
other check: eight chains, utilization 56.26%, SLVT 5.1%.

4 Sign-off, run 099
===================

Sign-off gave SIGNOFF PASS on signoff/orillia_dbc_1g2_eco5.toml with 30
checks passed (antenna, levels, faults and record not applicable), its last
check ending 2,110 s after its start, and wrote 39 figures of
``orillia_dbc_1g2-eco5`` to runs/signoff.csv. The frozen check kept ports,
pins, pin order and outline against release 2.0's final DEF, and the 22
goals passed. The pin check held the abstract to release 2.3's (1,159 of
1,159 pins) and its fault run failed as it must. The next table gives the
main figures beside release 2.3's of run 088.

=============================================  ========================  ========================
Item                                           Release 2.3, run 088      Release 2.4, run 099
=============================================  ========================  ========================
Setup, ``func`` at SS, 833 ps                  +18.8 ps                  +19.6 ps
Hold at FF                                     +9.3 ps                   +10.2 ps
Setup, ``shift`` at SS                         +548.5 ps                 +577.5 ps
``clk`` arrival at SS                          212.4 ps                  224.0 ps
Port registers' clock skew                     11.9 ps of 41.7 ps        10.5 ps of 41.7 ps
``rst_n`` setup at SS, hold at FF              +28.8, +29.5 ps           +25.3, +38.6 ps (run 101)
Cells                                          44,665 synthesized,       44,817 synthesized,
                                               55,239 placed             54,388 placed
Registers                                      10,836 scan flops         10,837 scan flops
Utilization, final                             58.0%                     57.8%
SLVT share                                     7.1%                      5.0% (run 101)
Power and static drop (TT, workload)           104.37 mW, 0.98% VDD      104.28 mW, 1.01% worst
Coverage                                       98.8% lines,              98.8% lines,
                                               98.5% branches            98.5% branches
Mutants                                        30 of 30, 19 of 20        30 of 30, 19 of 20
Bench in sign-off                                                        37.4 s of 40 s
=============================================  ========================  ========================

The project's checks of run 099 stopped, since their hold check's fault
runs named release 1.1's layout, which the working build did not hold.
Release 2.4's checks now name release 2.0's layout, as the ECO releases'
did, and run 101 ran them: nine of the ten pass (scan shift through eight
chains, the four-state run on the RTL with 37 control outputs known and on
the final netlist with 29, clocks, hold across clock edges at +11.0 ps on
``clk`` and +17.0 ps on ``pclk``, buses, SLVT share, layout, resets, and the
four-state run on gates), and check-utilization fails on the floorplan's
53.97%, the miss that signoff/pending lists. All seven fault runs failed as
they must (scan, four-state on RTL and gates, clocks, hold across edges,
buses, resets), in 38 min 31 s with the checks. Run 101 read the
views back within 0.6 ps of sign-off's port slack (limit 2.0 ps), and both
fault runs failed as they must. ``make bench-eco5-faults`` failed every one
of the fifteen cases on release 2.3's RTL, as it must.

Run 102, the CI command on a clean clone of ba1cd4a, ended with exit 0 in
16 min 38 s. Run 103 ran it again on a clean clone of f0a95a8, which holds
this record's first form, with an empty HOME and the system's PATH, and
ended with exit 0 in 21 min 29 s. Its floorplan target for release 2.4
printed the listed miss (53.97%) and passed the placed layout's checks.

Run 104 ran ``signoff run signoff/orillia_dbc_1g2_eco5.toml -j 8 --release``
on run 098's build at commit 9c2174e: SIGNOFF PASS with 31 checks passed
(antenna, levels and faults not applicable), the record's 41 items among
them, in 41 min.

5 Not run or open
=================

The specification's starting utilization of 53% is missed at 53.97%
(signoff/pending), with no attempt to shrink the logic. Release 2.4 places
no spare cells. Its ``clk`` insertion differs from release 2.3's, so the
chip balances to the new views. Releases 2.1 to 2.3 were not signed off
again. The ECO's views, picture, frozen and full sign-off were not run on
any of its layouts, since none met setup.

.. ----------------------------------------------------------------------------
.. 028_release_2_2.rst : release 2.2, DBGCTL.PAUSE in metal only, runs 080 to 083
.. ----------------------------------------------------------------------------

==============================================
Release 2.2: runs 080 to 083
==============================================

1 Release
=========

Release 2.2 is commit 062fa56: release 2.1 with DBGCTL.PAUSE, by the
patches in eco/eco3/ and the metal-only ECO of record 027 (layout of run
078), its views in views/1g2_eco3 and its sign-off configuration
signoff/orillia_dbc_1g2_eco3.toml, which includes the grade's locked limits
unchanged. Releases 1.0 to 2.1 stay as they are: rtl/, tb/ and eco/eco2/
are locked, and the lock check passed in every run below.

2 Runs
======

Run 080 cloned commit 062fa56 with an empty build folder and an empty HOME
and ran ``make signoff-eco3 SIGNOFF_ARGS=--record``. The target builds
release 2.0's layout, release 2.1's ECO on it, the sources with both
patches and their synthesis, the metal-only ECO, its views (``make
handoff-eco3``), the wiring check and its fault run, the full sign-off and
the project's checks with their fault runs on the ECO's layout. It took 82
min 7 s, with release 1.0's and 1.1's layouts building beside it for run
082.

Run 081 ran ``signoff run signoff/orillia_dbc_1g2_eco3.toml --release``
in run 080's clone after its record, then ``make read-views-eco3``,
``make read-views-eco3-fault``, ``make check-pins-eco3`` and ``make
check-pins-eco3-fault`` there.

Run 082 built releases 1.0 and 1.1 from an empty build folder at commit
062fa56 (``make eco1 handoff-1.0 handoff``) and then ran ``make
signoff-eco1`` and ``make signoff`` with ``SIGNOFF_ARGS="-j 4"
CHECKS_THREADS=2``. In run 080's clone, after run 081, it ran ``make
signoff-1g2`` and ``make signoff-eco2`` on the layouts that run 080 had
built. Between 062fa56 and release 2.1 (25d03ed) the flows and
configurations of releases 1.0 to 2.1 are unchanged; the project's checks
and the tool hooks changed for release 2.2.

Run 083 ran the CI command, ``.ci/run``, in another clone of commit 062fa56
with an empty HOME.

3 Results
=========

Run 080 rebuilt release 2.0's final DEF (``c9b0d17bb6ecd95d``), release
2.1's (``fa14a23ea7be63df``) and the ECO's of run 078
(``287a420951312e31``, final netlist ``fd236d203d41d519``). The ECO again
used 15 spare cells and routed 41 nets, and the wiring check found 55,672
untouched nets with release 2.1's wiring and 0 moved, with its fault run
failing. The views equalled views/1g2_eco3, and the block's port slack
equalled sign-off's within 0.01 ps at both corners and modes. Sign-off gave
SIGNOFF PASS with 30 checks passed (antenna, levels, faults and record not
applicable), its last check ending 1,431 s after its start, and wrote 34
figures of ``orillia_dbc_1g2-eco3`` to runs/signoff.csv. The eleven project
checks passed and their nine fault runs failed as they must. The next table
gives its main figures beside release 2.1's of run 073.

=============================================  ========================  ========================
Item                                           Release 2.1, run 073      Release 2.2, run 080
=============================================  ========================  ========================
Setup, ``func`` at SS, 833 ps                  +31.8 ps                  +32.7 ps
Hold at FF                                     +9.2 ps                   +9.2 ps
Setup, ``shift`` at SS                         +549.2 ps                 +548.4 ps
Port registers' clock skew                     10.5 ps of 41.7 ps        10.5 ps of 41.7 ps
Cells                                          43,846 synthesized,       44,050 synthesized,
                                               54,173 placed             54,173 placed
Utilization, final                             57.5% (sign-off),         57.5% (sign-off),
                                               57.0% (project check)     57.0% (project check)
SLVT share                                     6.5%                      6.5%
Power and static drop (TT, workload)           103.9 mW, 0.98% VDD       103.95 mW, 0.98% VDD
Coverage                                       98.9% lines,              98.9% lines,
                                               98.6% branches            98.6% branches
Mutants                                        30 of 30, 19 of 20        30 of 30, 19 of 20
DRC and LVS                                    0, 0                      0, 0
Frozen                                         against release 2.0:      against release 2.1:
                                               placement, clock trees    base layers and clock
                                               too, 893 cells added      trees too, 0 cells added,
                                                                         41 nets rerouted
Bench at 0.833 ns, GAP = 0                     IN 35.96, OUT 21.36 Gb/s  IN 35.96, OUT 21.36 Gb/s
Debug spacing, GAP 0 to 3, and across changes  4, 8, 16, 32; 4 cycles    4, 8, 16, 32; 4 cycles
Pauses, requests while paused                  --                        16, 0
Worst resume, resumes over the bound           --                        56 cycles, 0
Host-path latency, spread                      3, 0                      3, 0
Reset report, ``rst_n``                        +43.4, +28.8 ps           +43.7, +28.9 ps
Hold across clock edges, ``clk``, ``pclk``     +10.1, +10.0 ps           +10.1, +10.1 ps
Project checks                                 all 11 pass, 9 faults     all 11 pass, 9 faults
=============================================  ========================  ========================

The 204 synthesized cells more than release 2.1 are those of the fresh
synthesis of the RTL with both patches, which equivalence compares with;
the layout itself keeps release 2.1's 54,173 cells. The frozen check found 0 changes in
ports, pins, pin order, outline, base layers and clock trees, with the two
spare flops that became registers excepted by name, and 0 exceptions that
match no change. Equivalence proved 10,746 registers' next states, 556
outputs and 2,912 macro inputs equal to the fresh synthesis and to the RTL
with both patches.

Run 081 gave SIGNOFF PASS with 31 checks passed, the record check 36 of 36
against run 080's figures, in 26 min 48 s. Its mutant check caught 30 of
30 and 19 of 20 again, with survivor 106 left. The four timing models read
back with propagated clocks within 0.5 ps of the block's own port slack at
each corner and mode (limit 2.0 ps): ``hc_req_valid`` setup +228.9 ps at
SS and hold +29.9 ps at FF, ``fab_req_valid`` +150.7 and +62.4 ps,
``apb_psel`` +4140.2 and +32.8 ps, ``apb_prdata[0]`` +4731.4 and +83.6 ps.
The abstract's 1,159 pins equalled release 2.1's. Both read-back fault runs
(a model from the router's own extraction, and slack timed with it) and the
pin check's fault run (one pin moved) failed as they must.

Run 082 rebuilt the released final DEFs of release 1.0
(``8dc8e4afa86c7023``) and release 1.1 (``16e91e1d8e2d5823``) in both
build folders, and run 080 had rebuilt those of releases 2.0 and 2.1. The
next table gives what each sign-off target gave.

===================  ==================================  ======================================================
Target               Sign-off                            Project checks
===================  ==================================  ======================================================
``signoff-1g2``      SIGNOFF PASS, 31 checks             all nine pass (``rst_n`` +43.9 ps at SS in the reset
                                                         report), all six fault runs fail as they must
``signoff-eco1``     SIGNOFF PASS, 31 checks             all eight pass, all five fault runs fail as they must
``signoff``          SIGNOFF PASS, 30 checks             as released: all pass but the bus report, which
                                                         departs on the debug request credit (133.2 um from
                                                         cell to cell against 128.2 um), the bit that release
                                                         1.1's ECO mends; all five fault runs fail as they must
``signoff-eco2``     SIGNOFF PASS, 31 checks, record     all eleven pass, all nine fault runs fail as they
                     32 of 32 against run 073            must
===================  ==================================  ======================================================

``make signoff`` therefore ends with an error, as in runs 066 and 074.
``make signoff-eco2`` rebuilt release 2.1's views (``make handoff-eco2``),
which its rebuilt check found equal to views/1g2_eco2. The four targets
took from 57 to 84 minutes each, on four or six sign-off threads with runs
beside them.

Run 083 (``.ci/run``, the README's test command ``make ci``) ended with
exit 0 in 24 min 1 s, with run 080 and the builds of run 082 running beside
it. Its partial sign-offs of the five configurations, the floorplan checks
of both grades and the floorplan check's fault run passed as they must;
release 2.2's lock, design, bench, coverage and mutants passed on the RTL
with both patches.

4 Open items and weaknesses
===========================

* Four kinds of spare cell lie farther than 25 um from the north-west corner
  of the core: OAI21x1 32.9 um, NAND2x1 27.0 um, AOI22x1 26.4 um and SDFHx1
  26.1 um (spare report, run 080). The other kinds stay within 22.3 um.
* The edited read-data net ``_027080_`` runs 31.6 um from its driver, over
  the 29 um leg of the design plan (record 027).
* The reset class loses 0.2 ps against release 2.1 (record 027); the reset
  report's ``rst_n`` figures gain 0.3 and 0.1 ps.
* The bench's upper resume bound uses a 4-cycle take; the specification
  allows 5 (record 027).
* Ten survivors of the other mutant draws and mutant 106 of sign-off's draw
  stay, each argued in the test plan (sections 6 and 10.3).
* The netlist workload (``make bench-gate``) builds its cell models with
  Yosys, since its rule lies in the locked testbench folder (tools/README.rst).
* Erratum E-1 (integration notes, section 16): an IN TD of one packet with
  nine or more TRBs that need an event never completes, in every release.
* Power, IR drop and the register files' arcs remain estimates on
  typical-only views.

5 Not checked
=============

The bus, reset and hold-across-edges reports time the layout with the
project's own extraction. The read-back times four ports. Release 2.2 was not
simulated at gate level with delays. No CI run records figures.

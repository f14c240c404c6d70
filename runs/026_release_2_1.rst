.. ----------------------------------------------------------------------------
.. 026_release_2_1.rst : release 2.1, DBGCTL on the grade, runs 073 to 075
.. ----------------------------------------------------------------------------

==============================================
Release 2.1: runs 073 to 075
==============================================

1 Release
=========

Release 2.1 is commit 25d03ed: release 2.0 with DBGCTL, by the patches in
eco/eco2/ and the ECO of record 025 (layout of run 071), its views in
views/1g2_eco2 and its sign-off configuration
signoff/orillia_dbc_1g2_eco2.toml, which includes the grade's locked limits
unchanged. Release 2.0's RTL, testbench, model, constraints, scripts and
layout stay as they are, and so do releases 1.0 and 1.1.

2 Runs
======

Run 073 cloned commit 25d03ed next to the locked files, with an empty build
folder and an empty HOME, and ran ``make signoff-eco2
SIGNOFF_ARGS=--record``. The target builds release 2.0's layout, the
patched sources and their synthesis, the ECO, its views (``make
handoff-eco2``), the full sign-off and the project's checks with their fault
runs on the ECO's layout.

Run 074 cloned commit c85769d the same way and ran ``make gds eco1
gds-1g2``, then ``make signoff-1g2``, ``make signoff-eco1`` and ``make
signoff``. Between c85769d and 25d03ed only release 2.1's own files, the
layout picture's script and documents change, so the three releases' flows,
checks and configurations are those of release 2.1.

Run 075 ran ``signoff run signoff/orillia_dbc_1g2_eco2.toml --release`` in
run 073's clone after its record.

3 Results
=========

Run 073 rebuilt release 2.0's final DEF (c9b0d17bb6ecd95d) and the ECO's of
run 071 (fa14a23ea7be63df), and its views equalled views/1g2_eco2. Its
sign-off gave SIGNOFF PASS with 30 checks passed (antenna, levels, faults
and record not applicable), its last check ending 1,338 s after the start, and wrote release
2.1's figures to runs/signoff.csv. The next table gives its main figures
with the project's checks of the same run, beside release 2.0's of run 067.

=============================================  ========================  ========================
Item                                           Release 2.0, run 067      Release 2.1, run 073
=============================================  ========================  ========================
Setup, ``func`` at SS, 833 ps                  +32.5 ps                  +31.8 ps
Hold at FF                                     +9.1 ps                   +9.2 ps
Setup, ``shift`` at SS                         +549.7 ps                 +549.2 ps
Port registers' clock skew                     10.5 ps of 41.7 ps        10.5 ps of 41.7 ps
Cells                                          43,828 synthesized,       43,846 synthesized,
                                               53,280 placed             54,173 placed
Utilization, final                             57.1%                     57.5% (sign-off),
                                                                         57.0% (project check)
SLVT share                                     6.7%                      6.5%
Power and static drop (TT, workload)           100.3 mW, 0.97% VDD       103.9 mW, 0.98% VDD
Coverage                                       98.9% lines,              98.9% lines,
                                               98.4% branches            98.6% branches
Mutants                                        30 of 30, 19 of 20        30 of 30, 19 of 20
DRC and LVS                                    0, 0                      0, 0
Frozen                                         against release 1.1:      against release 2.0:
                                               ports, pins, outline      placement and clock trees
                                                                         too, 893 cells added
Bench at 0.833 ns, GAP = 0                     IN 35.96, OUT 21.36 Gb/s  IN 35.96, OUT 21.36 Gb/s
Debug spacing, GAP 0 to 3, and across changes  --                        4, 8, 16, 32; 4 cycles
Host-path latency, spread                      3, 0                      3, 0
Project checks                                 all 8 pass, 5 faults      all 11 pass, 9 faults
=============================================  ========================  ========================

The power of release 2.1 is counted over the workload's GAP = 0 window
(6,853 to 20,197 ns), where the rates are measured, and release 2.0's over
its whole workload run, so the two figures are not of the same activity and
the 3.6 mW between them was not analysed further. The project checks of run 073 give the same figures as run
072's on the same layout (record 025).

Run 074 rebuilt the released final DEFs of release 1.0 (8dc8e4afa86c7023),
release 1.1 (16e91e1d8e2d5823) and release 2.0 (c9b0d17bb6ecd95d) in 15
minutes. ``make signoff-1g2`` gave SIGNOFF PASS with 31 checks, all nine
project checks passing (the reset report, new among them, with ``rst_n``
+43.9 ps at SS) and all six fault runs failing as they must. ``make
signoff-eco1`` gave SIGNOFF PASS with 31 checks, all eight project checks
passing and all five fault runs failing as they must. ``make signoff`` gave
SIGNOFF PASS with 30 checks, and its project checks as released: all pass
but the bus report, which fails on the debug request credit (133.2 um from
cell to cell against 128.2 um), the one bit that release 1.1's ECO mends.

Run 075 gave SIGNOFF PASS with 31 checks passed, the record check 32 of 32
against run 073's figures.

4 Open items and weaknesses
===========================

* The east inputs remain the grade's tightest paths (+31.8 ps). The new
  clock sinks moved the port budgets' reference register by 0.7 ps.
* 52 start cells are left without loads, since the frozen placement keeps
  every start cell.
* ``flow/delay_trim.tcl`` was not used by the ECO and still checks hold at
  the setup path's endpoint alone.
* The four-state run on the final netlist leaves the scan outputs unjudged,
  and its random starts are a sample (record 025).
* Power, IR drop and the register files' arcs remain estimates on
  typical-only views. Survivor mutant 106 stays listed. Under other mutant
  draws (``--seed`` 3 and 4) the bench catches 24 and 22 of 30, below the
  bar; none of those survivors lies in the new logic (test plan, section
  8.5).
* The flow's timer cannot see the ``scan_en`` slews under case analysis.
  The new SE pins follow the LC-3 rule, and only sign-off's electrical check
  judges them.

5 Not checked
=============

The bus and reset reports time the layout with the project's own
extraction. The read-back times four ports. No CI run records figures.

.. ----------------------------------------------------------------------------
.. 024_release_2_0.rst : release 2.0, the 1.2 GHz grade, runs 065 to 069
.. ----------------------------------------------------------------------------

==============================================
Release 2.0: runs 065 to 069
==============================================

1 Release
=========

Release 2.0 is the 1.2 GHz grade ``orillia_dbc_1g2`` at commit 92d6f05: the
layout of run 064 (record 023), its views in views/1g2 and its sign-off
configuration signoff/orillia_dbc_1g2.toml. The RTL and the testbench are
release 1.1's, as locked. Releases 1.0 and 1.1 keep their RTL, constraints,
configurations, views and records. Every script that the grade shares with
them reads the grade's settings only when the grade's make targets name
them.

2 Runs
======

Run 065 ran ``make bench-gate-1g2`` on run 064's final netlist (SHA-256
prefix c8d622471fd466ac), the workload at 0.833 ns on the routed gates.

Run 066 cloned commit a6e3afe next to the locked files, with an empty build
folder and an empty HOME, and ran ``make signoff`` and then ``make
signoff-eco1``. The commit differs from release 2.0 only in the grade's
views and records.

Run 067 cloned commit 92d6f05 the same way and ran ``make signoff-1g2
SIGNOFF_ARGS=--record``. The target builds release 1.0 and release 1.1's
ECO first, since the grade's frozen check starts from release 1.1's final
DEF, then the grade's layout, its views (``make handoff-1g2``), the full
sign-off and the project's checks with their fault runs on the grade's
layout.

Run 068 ran, on commit 92d6f05 in the working build, ``make
read-views-1g2``, ``make check-pins-1g2``, their fault runs, ``make
check-resets``, ``make check-clocks`` and ``make check-hold-edges`` with the
grade's constraints on run 064's layout.

Run 069 ran ``signoff run signoff/orillia_dbc_1g2.toml --release`` in run
067's clone after its record.

3 Results
=========

Run 067 rebuilt the grade's final DEF of run 064 (SHA-256 prefix
c9b0d17bb6ecd95d), and on the way release 1.0's (8dc8e4afa86c7023) and
release 1.1's (16e91e1d8e2d5823). Its sign-off gave SIGNOFF PASS with 30
checks passed (antenna, levels, faults and record not applicable), and
wrote the grade's 17 figures to runs/signoff.csv. The next table gives its
main figures with the project's checks of the same run.

=============================================  ==================================================
Item                                           Run 067
=============================================  ==================================================
Setup, ``func`` at SS, 833 ps                  +32.5 ps
Hold at FF                                     +9.1 ps
Setup, ``shift`` at SS                         +549.7 ps
Port registers' clock skew                     10.5 ps of 41.7 ps
Frozen against release 1.1                     ports, pins, pin order, outline: 0 changes
Cells                                          43,828 synthesized, 53,280 placed, 57.1%
Power and static drop (TT, workload)           100.3 mW, 0.97% VDD, 0.91% VSS (estimates)
Coverage and mutants                           98.9% lines, 98.4% branches, 30 of 30, 19 of 20
DRC and LVS                                    0 violations, 0 opens and shorts
Bench at 0.833 ns                              IN 35.96, OUT 21.36 Gb/s, latency 3, spread 0
Project checks                                 all 8 pass, all 5 fault runs fail as they must
=============================================  ==================================================

Run 065 gave IN 37.19 and OUT 20.89 Gb/s with host-path latency 3 and spread
0 on the final netlist. Run 066 gave release 1.0's final DEF and SIGNOFF
PASS with 30 checks, its project checks as released (all pass but the bus
report's one bit), and release 1.1's final DEF and SIGNOFF PASS with 31
checks, with every project check passing and every fault run failing as it
must. Run 068 read the grade's views back within 0.5 ps of sign-off's own
port slack on all 16 comparisons, and its fault run failed on all four
ports; every pin of the abstract equals release 1.1's, and the moved-pin
fault failed. Run 069 gave SIGNOFF PASS with 31 checks passed, the record
check 19 of 19 against run 067's figures.

4 Open items and weaknesses
===========================

* The east inputs are the grade's tightest paths. They keep the hold
  padding that the clock tree stage put in on placement estimates, and the
  ECO's delay trim steps delay cells down only where setup is short.
* Hold across clock edges is met for every edge from an ideal one to the
  BUFx2 driver's. With ideal data edges as well, the FF model session reads
  -2.9 ps on a scan input, which the port budgets exclude.
* The flow's multi-corner timer does not see the slew of the scan_en tree
  under case analysis (30 ps where sign-off reads 348 ps on the same net);
  the tree's inverters are built at drive 2 instead, and only sign-off's
  electrical check covers it.
* Power, IR drop and the register files' arcs remain estimates on
  typical-only views.
* The survivor mutant 106 (IN queue guard) stays listed as unreachable from
  the ports in tb/test_plan.rst.
* The grade's reset report (``make check-resets`` with the grade's
  constraints) is not among the project's checks of ``make signoff-1g2`` and
  has no fault run of its own. It was seen to fail on release 1.1's layout
  at 833 ps (``rst_n`` -116.3 ps). The Makefile's ``report-resets`` still
  names the release constraints.

5 Not checked
=============

The bus report and the reset report time the layout with the project's
own extraction (scripts/final_spef.tcl), not sign-off's. The read-back times four ports. No
CI run records figures.

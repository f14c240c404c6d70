.. ----------------------------------------------------------------------------
.. 030_release_2_3.rst : release 2.3, IN events beyond eight records, runs 088 to 091
.. ----------------------------------------------------------------------------

==============================================
Release 2.3: runs 088 to 091
==============================================

1 Release
=========

Release 2.3 is commit 9ff52cc: release 2.2 with erratum E-1 mended, by the
patches in eco/eco4/ and the functional ECO of record 029 (layout of run
086), its views in views/1g2_eco4 and its sign-off configuration
signoff/orillia_dbc_1g2_eco4.toml, which includes the grade's locked limits
unchanged. Releases 1.0 to 2.2 stay as they are: rtl/, tb/, eco/eco2/ and
eco/eco3/ are locked, and the lock check passed in every run below.

2 Runs
======

Run 088 cloned commit 329d46e with an empty build folder and an empty HOME
and ran ``make eco4 handoff-eco4``, which built release 2.0's layout,
release 2.1's and 2.2's ECOs on it, the sources with the three patches and
their synthesis, release 2.3's ECO and its views, in 40 min 49 s. The
commits from 329d46e to 9ff52cc add the test plan's figures, the
frozen table's reworded reason, a script banner and the views and picture
that the build had made. In the same clone, updated to 9ff52cc, run 088 then
ran ``make signoff-eco4 SIGNOFF_ARGS=--record``, which redid the ECO's
stages whose inputs had changed (the banner), the views, the wiring check
and its fault run, the full sign-off and the project's checks with their
fault runs on the ECO's layout, in 83 min 4 s.

Run 089 ran the CI command, ``.ci/run``, in another clone of commit
9ff52cc with an empty HOME, beside run 088.

Run 090 ran ``signoff run signoff/orillia_dbc_1g2_eco4.toml -j 8 --release``
in run 088's clone at 58158e2, which holds its record, then ``make
read-views-eco4``, ``make read-views-eco4-fault``, ``make check-pins-eco4``
and ``make check-pins-eco4-fault`` there.

Run 091 ran ``make signoff-eco3 SIGNOFF_ARGS="-j 4" CHECKS_THREADS=2`` in
run 088's clone on the release 2.2 layout that run 088 had rebuilt, beside
runs 088 and 090, in 104 min.

3 Results
=========

Run 088 rebuilt release 2.0's final DEF (``c9b0d17bb6ecd95d``), release
2.1's (``fa14a23ea7be63df``), release 2.2's (``287a420951312e31``) and the
ECO's of run 086 (``da785af1602fc17e``, final netlist
``ec9c6aac4ffb711c``). The views equalled views/1g2_eco4, and the block's
port slack equalled sign-off's within 0.01 ps at both corners and modes.
Sign-off gave SIGNOFF PASS with 30 checks passed (antenna, levels, faults
and record not applicable), its last check ending 1,694 s after its start,
and wrote 37 figures of ``orillia_dbc_1g2-eco4`` to runs/signoff.csv
(58158e2). The frozen check found 1,746 cells added, 680 removed, 0 moved
and 0 resized, 5,986 nets routed again, and no change outside the except
list, every name of which matched a change. The wiring check found 50,874
untouched nets with release 2.2's wiring and 0 moved, with its fault run
failing. The eleven project checks passed and their nine fault runs failed
as they must. The next table gives the main figures beside release 2.2's
of run 080.

=============================================  ========================  ========================
Item                                           Release 2.2, run 080      Release 2.3, run 088
=============================================  ========================  ========================
Setup, ``func`` at SS, 833 ps                  +32.7 ps                  +18.8 ps
Hold at FF                                     +9.2 ps                   +9.3 ps
Setup, ``shift`` at SS                         +548.4 ps                 +548.5 ps
Port registers' clock skew                     10.5 ps of 41.7 ps        11.9 ps of 41.7 ps
``rst_n`` setup at SS, hold at FF              +43.7, +28.9 ps           +28.8, +29.5 ps
Cells                                          44,050 synthesized,       44,665 synthesized,
                                               54,173 placed             55,239 placed
Registers                                      10,706 scan flops         10,836 scan flops
Utilization, final                             57.5% (sign-off),         58.0% (sign-off),
                                               57.0% (project check)     57.5% (project check)
SLVT share                                     6.5%                      7.1%
Power and static drop (TT, workload)           103.95 mW, 0.98% VDD      104.37 mW, 0.98% VDD
Coverage                                       98.9% lines,              98.8% lines,
                                               98.6% branches            98.5% branches
Mutants                                        30 of 30, 19 of 20        30 of 30, 19 of 20
DRC and LVS                                    0, 0                      0, 0
=============================================  ========================  ========================

The bench figures of the change were ``in_tds_open`` 0,
``in_event_mismatches`` 0 and ``in_event_trbs_per_packet`` 1,100, and
release 2.2's figures were unchanged: IN 35.96 and OUT 21.36 Gb/s at GAP =
0, spacing 4, 8, 16 and 32 cycles and 4 across changes, 16 pauses with no
request while paused and resumes within 56 cycles, host latency 3 cycles
and spread 0. The four-state run after reset found 37 control outputs
known on the RTL with the three patches and 29 on the final netlist. The
scan shift passed through all eight chains (chain 0 1,580 flops).

Run 089 passed in 15 min 18 s, with the machine shared with run 088: the
two flows with their floorplan checks, equivalence and early sign-off, the
function checks of both grades' RTL, and lock, design, bench, coverage and
mutants of releases 2.1, 2.2 and 2.3.

Run 090 gave SIGNOFF PASS with the release bars (31 checks, record 39 of
39). The sixteen read-backs of the four timing models lay within 0.5 ps of
sign-off's port slack (limit 2.0 ps), the abstract's 1,159 pins equalled
release 2.2's, and the three fault runs failed as they must.

Run 091 gave SIGNOFF PASS on orillia_dbc_1g2-eco3 with 31 checks and its
record 36 of 36 on release 2.2's layout as run 088 rebuilt it. All eleven
project checks passed and their nine fault runs failed as they must.
Releases 1.0, 1.1, 2.0 and 2.1 were not signed off again in these runs. Run
088 rebuilt release 2.0's and 2.1's final DEFs unchanged, and their
configurations and the project's checks are those of run 082, which signed
each of them off at 062fa56. The one script of theirs that changed since,
scripts/eco_edits.py, gives release 2.1's and 2.2's edit lists byte for byte
(run 086).
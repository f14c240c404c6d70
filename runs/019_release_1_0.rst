.. ----------------------------------------------------------------------------
.. 019_release_1_0.rst : release 1.0, runs 033 to 041
.. ----------------------------------------------------------------------------

=====================================
Release 1.0: runs 033 to 041
=====================================

1 Release
=========

Release 1.0 is commit 54ccf59. Run 039 built it from a clean checkout with
``make signoff SIGNOFF_ARGS=--record``, on a machine without an earlier
build: synthesis, layout and GDS in 6 minutes on eight threads, the hand-off
views in one more, and sign-off in 14 minutes (``-j 8``). Sign-off gave
SIGNOFF PASS with 29 checks passed, none failed, and frozen, antenna, levels,
faults and record not applicable, and it wrote runs/signoff.csv. The project's
own checks then passed but for the bus report, which fails on one bit, so the
block is not signed off in full. signoff/pending lists that bit.

Run 041 repeated ``make signoff SIGNOFF_ARGS=--record`` on commit 658e5a0,
which adds only documents, records and the Makefile's ``-k`` to 54ccf59, from
a clean clone with an empty build folder: synthesis to GDS in 7 minutes, 35
minutes in all. It built the same final DEF (SHA-256 prefix
``8dc8e4afa86c7023``), gave SIGNOFF PASS with 29 checks passed and the same
figures, and left runs/signoff.csv unchanged. Its project checks gave the
same verdicts as run 039, and with ``-k`` the four fault runs followed the
failing bus report and passed.

The main sign-off figures of run 039 are given below.

================================  ==========================================================
Figure                            Run 039
================================  ==========================================================
Setup slack, ``func``, SS         +44.9 ps, ``rst_n`` to ``u_dma.offer_len[6]``
Hold slack, FF, both modes        +9.9 ps, scan path into ``u_ring.u_in_walker.dequeue_pointer[18]``
Setup slack, ``shift``, SS        +720.2 ps
Output hold, FF                   +53.7 ps, ``rp0_tx_data[28]``
Port registers' skew              10.3 ps (``clk``, FF), at most 50 ps
Clock slew, TT                    29.9 ps, at most 60 ps
Worst data slew, SS               286.7 ps of 320 ps
Cells                             42,934 synthesized, 42,888 logic, 52,905 placed
Utilization                       57.0% (7,890.5 um2 of cells, 5,430.7 um2 of macros)
Wire                              622,096 um, 724,104 vias, 0 router violations
DRC, LVS                          0 violations; 0 opens, 0 shorts
Power, workload, TT               94.26 mW, 67.9 mW of it in the register files (estimate)
Static drop                       0.97% VDD, 0.91% VSS (estimate)
Coverage                          98.9% lines, 98.4% branches
Mutants                           30 of 30, 19 of 20 in control logic
Bench                             12 runs in 9.1 s, IN 30.46 Gb/s, OUT 17.36 Gb/s, latency 3
================================  ==========================================================

2 Runs
======

Run 033 built commit cbefb86, the first layout with the column logic bound
(record 018), from a clean checkout, and ran ``make signoff`` at commit
17df07f. Sign-off passed, but the lock check had nothing to compare in that
folder, and the project's four-state fault check failed on the clean build:
its recipe listed the RTL copy with make's ``wildcard`` before the copy
existed, and its folder had the same variable name as the reset report's.
Commit 955df3c fixed both.

While the bench was extended for the mutant survivors, a reading of the
transmit pipeline showed that a refused first beat of a five-beat IN packet
arrives in the cycle that issues its last beat, and that the issued count then
kept the packet. A directed test in the run ``replay`` failed on it (commit
4938e65, 157,939 ns), and commit c55423b fixed the count. Run 035 built that
RTL and passed sign-off, but its bus report found 47 bits with a net over its
longest unrepeated length and one bit over its length between columns. Timing
repair had left INVx1, INVx2 and BUFx2 cells on up to 155 um of wire.

The ECO stage now sizes each bus net's driver for its routed wire (commit
dcaa8e7). Run 037 redid the ECO stage of run 035 with it: 120 drivers were
resized, no net was left over its length, and the flow's slack did not move.
Run 038 also moved each gate in front of a column register onto its register
before legalization, to end the one long bit, and gave 10 long bits instead;
that change was dropped. Run 039 is the release build with the ECO sizing.

The next table compares the three full runs.

====================================  ==============  ==============  ==============
Figure                                Run 033         Run 035         Run 039
====================================  ==============  ==============  ==============
Commit built                          17df07f         6e7741b         54ccf59
Sign-off verdict                      PASS            PASS            PASS
Setup slack, ``func``, SS             +32.7 ps        +45.0 ps        +44.9 ps
Hold slack, FF                        +9.2 ps         +9.9 ps         +9.9 ps
Control mutants caught                18 of 20        19 of 20        19 of 20
Power, workload                       94.46 mW        94.24 mW        94.26 mW
Placed cells                          53,338          52,905          52,905
Bus segments departing                0 of 27         7 of 27         1 of 27
Nets over their unrepeated length     0               47 bits         0
Project checks failing                reset fault     bus report      bus report
====================================  ==============  ==============  ==============

3 Project checks
================

``make signoff`` ran the project's checks on the final layout of run 039,
whose copies had the SHA-256 prefixes ``8dc8e4afa86c7023`` (DEF) and
``797127aea5edd96b`` (netlist). The fault runs did not start there, because
make stopped at the failing checks target (commit b6d877f now passes ``-k``),
so ``make checks-faults`` was run on the same layout by hand. The verdicts and
times on four threads are given below.

======================  =======  =======  ==================================================
Check                   Verdict  Time     Figures
======================  =======  =======  ==================================================
check-scan              pass     145 s    8 chains (1,476, 6 of 1,472, 387 flops), no bit wrong
check-reset-x           pass     0 s      37 control outputs known in 2,000 cycles
check-clocks            pass     178 s    see section 5
check-buses             FAIL     60 s     26 of 27 segments as planned
check-vt                pass     6 s      SLVT 1,718 of 52,905 cells (3.2%)
check-utilization       pass     3 s      53.09% at the floorplan
check-layout            pass     23 s     every register in its column, chains and layers
check-scan-fault        pass     133 s    a broken chain 3 fails as it must
check-reset-x-fault     pass     0 s      an unreset register fails as it must
check-clocks-fault      pass     56 s     a 15 ps clock slew limit fails as it must
check-buses-fault       pass     145 s    a moved register and a weakened driver fail
======================  =======  =======  ==================================================

4 Bus report
============

The bus report of run 039 is given below, one row a segment, with the path
and wire ranges over the segment's bits in um, the share of the wire on the
bus's layer, the repeaters outside the columns, the longest unrepeated net of
a bit and the worst setup slack at SS in ps.

=========================  ===========  ====  ===========  ===========  =====  =========  ==========  ======  ========
Bus                        Segment      Bits  Path         Wire         Layer  Repeaters  Unrepeated  Slack   Verdict
=========================  ===========  ====  ===========  ===========  =====  =========  ==========  ======  ========
Request data               pins-west    128   21.9-42.0    24.3-71.2    52%    0          17-59       379.7   planned
Request data               west-centre  128   89.2-117.9   99.9-172.9   78%    0-2        39-145      287.0   planned
Request data               centre-east  128   88.8-115.9   99.9-180.8   79%    0-2        37-129      463.3   planned
Request data               east-pins    128   19.9-49.7    22.0-66.9    58%    0-1        16-55       209.7   planned
Request control            pins-west    82    11.2-33.6    10.9-35.0    66%    0          7-28        112.1   planned
Request control            west-centre  82    90.0-121.4   92.3-156.9   89%    0-3        35-122      142.3   planned
Request control            centre-east  82    86.2-116.7   96.1-147.3   90%    0-2        35-131      126.4   planned
Request control            east-pins    82    11.1-37.5    12.0-42.4    61%    0-1        7-26        234.8   planned
Completion data            pins-east    128   22.4-38.9    23.8-65.9    55%    0          18-56       220.7   planned
Completion data            east-centre  128   88.7-116.4   100.4-234.6  75%    0-2        41-164      451.6   planned
Completion data            centre-west  128   85.8-113.8   105.8-194.6  71%    0-2        39-160      471.6   planned
Completion data            west-pins    128   18.9-50.5    23.0-70.9    55%    0-1        19-60       371.8   planned
Completion control         pins-east    12    21.6-36.6    23.3-38.1    64%    0          13-27       126.7   planned
Completion control         east-centre  12    86.1-98.7    91.2-104.6   93%    0-2        36-102      196.4   planned
Completion control         centre-west  12    99.6-122.6   108.7-196.1  92%    0-4        35-146      99.6    planned
Completion control         west-pins    12    13.4-28.7    14.7-36.7    66%    0-1        6-26        431.5   planned
Host request credit        pins-east    1     31.0         32.3         79%    0          19          76.9    planned
Host request credit        east-centre  1     94.9         97.9         94%    2          38          190.1   planned
Host request credit        centre-west  1     110.2        126.2        93%    2          48          91.2    planned
Host request credit        west-pins    1     22.9         30.4         86%    1          18          433.4   planned
Host completion credit     pins-west    1     19.0         18.9         86%    0          9           70.0    planned
Host completion credit     west-centre  1     109.8        121.7        94%    2          43          197.2   planned
Host completion credit     centre-east  1     87.4         109.8        88%    1          66          125.7   planned
Host completion credit     east-pins    1     16.7         16.3         85%    0          8           279.7   planned
Debug request credit       pins-east    1     28.3         28.2         78%    0          20          82.0    planned
Debug request credit       east-centre  1     133.2        144.4        93%    1          49          178.6   departs
Debug completion credit    east-pins    1     26.1         27.1         57%    0          20          269.9   planned
=========================  ===========  ====  ===========  ===========  =====  =========  ==========  ======  ========

The departing bit runs from ``u_req.debug_credit_in`` in the east column to
``u_req.debug_credits[0]`` in the centre column. Its last gate, an AND2 in
front of the counter bit, takes its other input from a net whose loads lie
west of the centre column, and placement holds it at the column's west edge,
19 um from its register, so the bit runs there and back. The three attempts
of records 004, 018 and this record left it, and it stands in
signoff/pending.

5 Views and analyses
====================

``make handoff`` built the views from the layout of run 039 in about a
minute, and ``make views`` copied the abstract and the four timing models to
views/ (commit 54ccf59). Sign-off's rebuilt check held the committed views
equal to the ones that run 039 built again. ``make read-views`` read each
model back with the abstract and timed four ports, as the next table gives
(margins in ps against each budget).

==============  ======  =============  =============  =============  =============
Port            Budget  Setup SS       Hold FF        Setup, block   Hold, block
==============  ======  =============  =============  =============  =============
hc_req_valid    350     +413.7         +71.2          +404.5         +27.2
fab_req_valid   500     +283.0         +96.4          +233.6         +65.0
apb_psel        5000    +4024.7        +57.7          +4031.5        +33.0
apb_prdata[0]   5000    +4752.6        +89.3          +4733.0        +77.3
==============  ======  =============  =============  =============  =============

The clock report of the project gives the late arrival at the registers in
``func`` below (ps).

======  =====  ======  =======  =====  =====  ======
Corner  Clock  Sinks   Least    Mean   Most   Slew
======  =====  ======  =======  =====  =====  ======
SS      clk    10,348  208.6    218.6  239.4  54.4
SS      pclk   387     126.4    128.3  130.2  38.7
FF      clk    10,348  121.8    128.6  143.3  41.2
FF      pclk   387     77.0     78.6   80.4   34.0
======  =====  ======  =======  =====  =====  ======

The project's reset report (``make report-resets``) on the same layout gives
the worst slack of each reset at the registers of its own clock, and of each
retimed copy into the other clock's synchronizer, in ``func`` (ps).

===========================================  ==========  ===========  ===========
Path                                         Setup SS    Hold SS      Hold FF
===========================================  ==========  ===========  ===========
``rst_n`` to ``clk`` registers               +50.8       +89.4        +39.7
``presetn`` to ``pclk`` registers            +3744.4     +209.5       +93.7
``rst_n_retimed`` to ``pclk`` synchronizer   +830.9      not checked  not checked
``presetn_retimed`` to ``clk`` synchronizer  +838.2      not checked  not checked
===========================================  ==========  ===========  ===========

The workload run on the final netlist of run 039 (``make bench-gate``, run
040, netlist SHA-256 prefix ``797127aea5edd96b``) kept a host-path latency
of 3 cycles with a spread of 0, as on the RTL, with IN at 30.46 Gb/s and OUT
at 17.42 Gb/s. The netlist of run 035 gave the same figures (run 036). At 16
tags the bench gave 11.52 Gb/s IN and 13.46 Gb/s OUT (run 029, record 016);
the RTL change since touches only the IN packet queue, and that run was not
repeated.

6 Not run
=========

``signoff run signoff/orillia_dbc.toml --release`` ran on the build of run
041 (commit 658e5a0, 16 minutes, ``-j 8``) and gave SIGNOFF PASS with 30
checks passed, among them the record check (19 of 19 figures within 2% of
runs/signoff.csv). The sign-off command does not run the project's bus
report, so its release verdict does not cover the listed bus bit. The DRC deck ran
on 56 of the die's 276 windows, as sign-off draws them. The register files
have typical views only, so power, IR drop and every path through them are
estimates. The four-state simulator did not run the bench's ``replay`` run
with the refusal test. Flat timing in a chip top was not run, since the block
is not partitioned.

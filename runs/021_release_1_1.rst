.. ----------------------------------------------------------------------------
.. 021_release_1_1.rst : release 1.1, run 050
.. ----------------------------------------------------------------------------

=============================
Release 1.1: run 050
=============================

1 Release
=========

Release 1.1 is the ECO of record 020 on the routed database of release 1.0,
at commit e531a9a. Its layout, views and sign-off configuration are those of
commits c4ded69 to 5183680, and the commits up to e531a9a add the project's
hold check across clock edges, the read-back with propagated clocks and the
empty pending list. Release 1.0's RTL, constraints and flow scripts are
unchanged, so both releases are built and proved from the same commit. The
commits after e531a9a change documents and records only.

Run 050 cloned commit e531a9a into a folder beside the locked files, with an
empty build folder, and ran the commands below in turn on eight threads.

===========================================================  ==========  ============================================
Command                                                      Time        Result
===========================================================  ==========  ============================================
``make signoff``                                             47 min      release 1.0: SIGNOFF PASS, 30 checks
                                                                         passed; project checks fail on the bus
                                                                         report alone; every fault run passes
``make signoff-eco1``                                        41 min      release 1.1: SIGNOFF PASS, 31 checks
                                                                         passed; every project check and every
                                                                         fault run passes
``signoff run signoff/orillia_dbc_eco1.toml --release``      17 min      SIGNOFF PASS, 31 checks passed
``make read-views read-views-1.0 read-views-fault``          9 min       both releases within 0.9 ps of their
``read-views-driver-fault``                                              block; both faults fail as they must
===========================================================  ==========  ============================================

Release 1.0 was built again to the same final DEF (SHA-256 prefix
``8dc8e4afa86c7023``), and the ECO on it to the same final DEF as run 042
(``16e91e1d8e2d5823``). Both sign-off runs held their committed views equal
to the ones just built (rebuilt 5 of 5 each), passed the lock check against
the locked limits and RTL, and passed the record check against
runs/signoff.csv (19 of 19 figures each). The ECO's frozen check passed 8 of
8 with 10 cells added, 1 moved, none resized or removed. The files that
``make handoff`` and ``make handoff-1.0`` built equal the committed views of
each release byte for byte. signoff/pending was empty.

2 Figures
=========

The main figures of release 1.1 are given below, from run 050 unless another
run is named. They equal those of run 044, which recorded them.

================================  ==========================================================
Figure                            Release 1.1
================================  ==========================================================
Setup slack, ``func``, SS         +44.4 ps, ``rst_n`` to ``u_dma.offer_len[6]``
Hold slack, FF, both modes        +9.9 ps, scan path into ``u_ring.u_in_walker.dequeue_pointer[18]``
Hold at FF, any clock edge        +10.1 ps (``clk``), +18.0 to +20.0 ps (``pclk``), project check
Setup slack, ``shift``, SS        +720.2 ps
Output hold, FF                   +53.8 ps, ``rp0_tx_data[28]``
Port registers' skew              10.3 ps (``clk``, FF), at most 50 ps
Clock slew, TT                    29.9 ps, at most 60 ps
Cells                             42,934 synthesized, 42,888 logic, 52,915 placed
Utilization                       57.0%
Wire                              622,191 um, 724,228 vias, 0 router violations
DRC, LVS                          0 violations; 0 opens, 0 shorts
Power, workload, TT               94.26 mW, 67.9 mW of it in the register files (estimate)
Static drop                       0.97% VDD, 0.91% VSS (estimate)
Coverage                          98.9% lines, 98.4% branches
Mutants                           30 of 30, 19 of 20 in control logic
Bench                             IN 30.46 Gb/s, OUT 17.36 Gb/s, latency 3, spread 0
Gate-level workload               IN 30.46 Gb/s, OUT 17.42 Gb/s, latency 3, spread 0 (run 046)
16 tags                           IN 11.52 Gb/s, OUT 13.46 Gb/s (run 045)
Bus report                        27 of 27 segments as planned
================================  ==========================================================

3 Project checks
================

The verdicts of the project's checks on the two layouts of run 050 are given
below, with the times on four threads.

======================  ===================  ===================
Check                   Release 1.0          Release 1.1
======================  ===================  ===================
check-scan              pass, 184 s          pass, 144 s
check-reset-x           pass, 0 s            pass, 0 s
check-clocks            pass, 230 s          pass, 187 s
check-hold-edges        pass, 159 s          pass, 166 s
check-buses             FAIL, 68 s           pass, 67 s
check-vt                pass, 7 s            pass, 6 s
check-utilization       pass, 2 s            pass, 3 s
check-layout            pass, 26 s           pass, 28 s
check-scan-fault        pass, 158 s          pass, 167 s
check-reset-x-fault     pass, 1 s            pass, 1 s
check-clocks-fault      pass, 61 s           pass, 65 s
check-hold-edges-fault  pass, 169 s          pass, 196 s
check-buses-fault       pass, 143 s          pass, 141 s
======================  ===================  ===================

Release 1.0's bus report fails on the debug request credit, as its release
record gives, since its layout is the released one. ``make signoff`` for
release 1.0 therefore ends with "sign-off passed; the project's checks
failed", and ``make signoff-eco1`` with "sign-off and the project's checks
passed".

4 Read-back
===========

The read-back of run 050 gave the margins below through release 1.1's models,
against the block's own slack on the ECO layout (ps). Release 1.0's models
gave the figures of the integration notes, section 7, the same as run 047.

================  ======  =====  ==============  ==============  =====
Port              Mode    Check  Model           Block           Apart
================  ======  =====  ==============  ==============  =====
hc_req_valid      func    setup  +404.3          +405.2          -0.9
fab_req_valid     func    setup  +256.5          +256.8          -0.3
apb_psel          func    setup  +4031.3         +4031.6         -0.3
apb_prdata[0]     func    setup  +4741.5         +4741.6         -0.1
hc_req_valid      func    hold   +28.1           +27.3           +0.8
fab_req_valid     func    hold   +79.1           +78.9           +0.2
apb_psel          func    hold   +33.0           +33.0           +0.0
apb_prdata[0]     func    hold   +82.5           +82.4           +0.1
================  ======  =====  ==============  ==============  =====

The ``shift`` rows differ from the block by the same amounts. Setup is at SS
and hold at FF, and the tolerance is 2 ps.

5 Not run and open
==================

The sign-off command does not run the project's checks, so ``--release``
covers sign-off's own checks only, and the project's checks stand in section
3. The gate-level workload and the 16-tag workload were not repeated in run
050, since the netlist and RTL are those of runs 046 and 045. The weaknesses
listed in record 020 and in the integration notes stand: the fault model of
the read-back comes from another model writer, the hand-off stage's own port
figures read outputs 5 to 24 ps lower for a reason not found, the hold check
across edges does not time the register files in shift mode, and power, drop
and the register files' arcs are estimates.

.. ----------------------------------------------------------------------------
.. 012_bus_layers.rst : host-path bus layers and the revised bus plan
.. ----------------------------------------------------------------------------

===============================================
Runs 021 to 026: bus layers and the bus plan
===============================================

1 Departures
============

The first bus report (checks 001, on run 018) found all 27 host-path segments
departing from the bus plan, with 53 departures of three kinds. M4 carried the
most wire in 23 of the 27 segments, since no flow step gave the buses their
layers. Every input pin segment carried a port buffer and two to six hold
buffers and ran 11 to 42 um, where the plan gave under 12 um and no cell. The
repeaters between the columns ranged from none to seven a bit, where the plan
gave one.

2 Layers
========

The routing stage now chooses the host-path nets before global routing. They
run from each input pin and each host-path register output through buffers
and inverters to the next register, logic gate or output pin, and from the
gate that drives each register's data pin back through buffers and inverters.
Data nets get M5 and M6, control and credit nets M4 and M5, so that each bus
runs east-west on its planned layer and turns on M5. The ECO stage gives the
same ranges again before its incremental route. The ranges are the router's
own setting, in the hook ``tools/hooks/bus_layers.tcl``.

Run 021 took only the forward nets. Run 023 is the same flow on the RTL with
the event writer change, and run 025 adds the nets back from the data pins,
which run 023 had missed where a reset gate stood beside the register before
(a host completion credit segment kept 36% of its wire on M4). Runs 020 and
021 share placement and clock tree and differ only in the layer ranges, as do
runs 023 and 025 in the nets chosen. The next table gives the flow's and
sign-off's figures.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      Run 018     Run 020     Run 021     Run 023     Run 025
==========================  ==========  ==========  ==========  ==========  ==========
Bus nets, data and control  none        none        3,317,      3,059,      3,188,
                                                    1,251       1,124       1,304
Setup WNS, flow             +43.9 ps    +35.0 ps    +29.2 ps    +43.0 ps    +55.0 ps
Hold WNS, flow              +11.0 ps    +8.8 ps     +8.8 ps     +11.0 ps    +11.0 ps
Sign-off run                018         (none)      022         024         026
Setup slack, sign-off, SS   +43.96 ps               +42.95 ps   +50.30 ps   +56.94 ps
Hold slack, sign-off, FF    +10.24 ps               +8.37 ps    +10.56 ps   +10.56 ps
Sign-off DRC violations     0                       0           0           0
Stock-rule DRC markers      39,344                  55,411      57,042      54,640
Wire length                 589,920 um  601,981 um  620,501 um  625,815 um  627,346 um
Router violations           0           0           0           0           0
==========================  ==========  ==========  ==========  ==========  ==========

The worst setup path of run 021 runs inside ``u_ring`` and crosses no bus
net, and every bus segment of run 025 keeps at least 102 ps of setup slack.
The judged DRC stays clean. The markers of the rules that stock blocks also
break, which sign-off does not judge, rose with the use of M5 and M6:
V5.M6.AUX.2 from 11,675 to 24,731 and M5.S.5 from 494 to 2,108 in run 026.
The wire grew by 6%, and the vias from 646,767 to 722,071.

3 Plan
======

Two parts of the plan could not hold, and the plan was revised with the
reason for each.

* Pin segments. A channel's pins spread over half the band's height and its
  registers over the column's full height, so a pin segment runs up to the
  band's height north-south, on M5. Its planned length is now the column's
  width plus the band's height (53.3 um), and three quarters of its wire must
  lie on its bus's layer and M5 together. The input delay is 0 at the mean
  clock arrival, so hold repair at FF puts one to four buffers behind every
  host-path input. An input pin segment may carry its port buffer and up to
  five hold buffers, and an output pin segment the inverter behind the
  register's QN and its port buffer.
* Repeaters between columns. They serve slew and load alone, since the wire
  delay is a few picoseconds, and timing repair removes, moves and adds them.
  The plan sets no count, sign-off's limits hold every net, and the report
  counts them without judging them.

The register columns, the layer between the columns, the length between the
columns and the slack are held as before. The table below gives the
departures of the revised report on the designs of runs 018 and 025.

==============================  ===========  ===========
Departures                      Run 018      Run 025
==============================  ===========  ===========
Layer between columns           9            0
Layers at the pins              12           0
Length                          2            3
Hold buffers at an input        1            0
Repeater at a pin               0            0
Total                           24           3
==============================  ===========  ===========

Between the columns, the share of the data wire on M6 rose from 29 to 47% in
run 018 to 76 to 81% in run 025, and that of the control and credit wire on
M4 from 42 to 75% to 82 to 95%.

4 Open
======

Three bits of run 025 run over the 128.2 um allowed between columns, and the
bus report fails on them.

======================================  ========  ==================================================
Bit                                     Path      Cause
======================================  ========  ==================================================
``merge_data[95]`` to ``fab_req_data``  129.1 um  its inverter stands 1 um north of the band
``west_valid`` to ``merge_valid``       171.6 um  three gates of the merge logic stand at the band's
                                                  south edge, 4 um east of the centre column, and
                                                  the path runs back and forth between them
``divert_tag[0]`` to ``hc_cpl_tag``     140.9 um  its second buffer stands 17 um east of the centre
                                                  column, before the path turns west
======================================  ========  ==================================================

Each keeps over 140 ps of setup slack. They stand as listed misses of the
bus report.

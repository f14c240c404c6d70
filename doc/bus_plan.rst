.. ----------------------------------------------------------------------------
.. bus_plan.rst : host-path and buffer bus plan
.. ----------------------------------------------------------------------------

======================
ORILLIA-DBC Bus Plan
======================

1 Floorplan
===========

The block is a 2:1 rectangle with its long side east-west. Its core was sized
at 53% utilization from the netlist at RTL freeze, counting every flop at the
area of its scan twin and adding the macros, and is fixed since. The figures
of the fixed outline are given in the next table.

==============  ==================  ==========================================
Figure          Value               Source
==============  ==================  ==========================================
Standard cells  7,064.3 um2         frozen netlist, flops as SDFHx1
Macros          5,430.7 um2         16 fakeregfile_128x64, 4 fakeregfile_64x64
Core            217.08 x 108.54 um  (cells + macros) / 0.53, 2:1
Host band       41.33 um tall       35.76 to 77.09 um, between the macro rows
Macro channels  16.68 um            even spread of six pairs, seven channels
==============  ==================  ==========================================

The north macro row holds the TX buffer and the TRB cache, the south row the RX
buffer. Each row is flush with its core edge, and each macro pair stands back to
back, so every macro's pins face a channel. The TRB cache pairs are nearest the
centre. The host band between the rows is free of macros, and every host-path
and buffer bus of section 3 runs east-west inside it. The macros block M1 to M4
over their whole area, so above them M6 is the only east-west signal layer.

2 Register columns
==================

Every host-path register stands in one of three columns of the host band, as
the next table gives. The x windows count from the west core edge. Each column
is split at the band's middle, as the pins are: the request channel's
registers take the upper half and the completion channel's the lower. The
floorplan makes each half a placement region that its registers may not leave
and that other cells may not enter, and the floorplan check holds the placed
design to the windows.

The logic between column registers joins the region of the registers that it
feeds: the merge multiplexer and the divert and tag compare logic at the
centre, the reset gates in front of the data pins, and the inverter behind
each register's QN. A buffer or inverter whose loads all lie in one region
joins it too, when its driver is in that region or repair has put it within
5 um of it. Repeaters out on the wire between the columns stay free. The
placement stage draws the regions again after timing repair, so that the
cells which repair adds or replaces join their registers' region before
legalization.

======  =======================================================  ===================
Column  Registers                                                x window
======  =======================================================  ===================
West    ``u_req.west_*`` (request stage 1), ``u_cpl.hc_cpl_*``   0 to 12 um
        (completion stage 3), ``u_cpl.credit_west``,
        ``u_req.hc_req_credit``
Centre  ``u_req.merge_*`` (merge), ``u_req.debug_credits``,      96.04 to 121.04 um
        ``u_req.debug_history``, ``u_req.insert_allowed``,
        ``u_cpl.divert_*`` and ``u_cpl.dbg_cpl_*`` (divert),
        ``u_req.credit_centre``, ``u_cpl.credit_centre``
East    ``u_req.fab_req_*`` (request stage 3), ``u_cpl.east_*``  205.08 to 217.08 um
        (completion stage 1), ``u_req.credit_east``,
        ``u_req.debug_credit_in``, ``u_cpl.fab_cpl_credit``,
        ``u_cpl.fab_cpl_dbg_credit``
======  =======================================================  ===================

The edge columns are 12 um wide, which holds the 350 registers of a column in
under a third of its area. The centre column is 25 um wide, so that the merge
multiplexer, the tag compare and the slot select sit between the two halves of
the north macro row and above the RX buffer, within reach of the DMA write data
and both edge columns.

3 Buses
=======

The buses below cross the host band. A segment between columns runs from
register to register, and its length is the distance between the columns'
centres. A pin segment runs from a pin on the west or east edge to its register
in the edge column. Each bus has one east-west layer, and its north-south turns
run on M5. M4 has a 0.048 um track pitch and M6 0.064 um, so the band holds 861
M4 and 645 M6 tracks.

========================  ====  ================================  ===========  =========
Bus                       Bits  Segment                           Length       Layer
========================  ====  ================================  ===========  =========
Request data              128   west pins to west column          pin segment  M6
                                west column to centre             102.5 um     M6
                                centre to east column             102.5 um     M6
                                east column to east pins          pin segment  M6
Request control           82    valid, write, address, length     as data      M4
                                and tag, as the data
Completion data           128   east pins to east column          pin segment  M6
                                east column to centre             102.5 um     M6
                                centre to west column             102.5 um     M6
                                west column to west pins          pin segment  M6
Completion control        12    valid, tag, last and status,      as data      M4
                                as the data
Host request credit       1     east pins, east, centre and       as data      M4
                                west columns, west pins
Host completion credit    1     west pins, west, centre and       as data      M4
                                east columns, east pins
Debug request credit      1     east pins to east column,         102.5 um     M4
                                then to the centre
Debug completion credit   1     east column to east pins          pin segment  M4
TX buffer write           298   centre to each TX bank channel,   up to 90 um  M4, then
                                then north in the channel                      M5 and M7
RX buffer read            256   RX bank channels to the centre    up to 40 um  M5, M7
TRB cache write and read  256   centre to the TRB cache           under 40 um  M5, M7
                                channels and back
TX port data              32    TX bank channels to               under 40 um  M5, M7
                                ``ep_port_mux`` in the south row
========================  ====  ================================  ===========  =========

The routing stage gives the host-path nets their layers before global
routing: M5 and M6 for the data bits, M4 and M5 for the control bits and the
credits. The nets are those from each input pin and each host-path register
output through buffers and inverters to the next register, logic gate or
output pin, and those from the gate that drives each register's data pin
through buffers and inverters to the pin. Left to the router alone, M4
carried most of the wire in 23 of the 27 segments (run 018).

The supply grid rises from the rails to upright M7 straps of 0.288 um, one of
each net every 5.5 um, which take 16% of the M7 tracks everywhere, channels
included. M5 is free of supply straps.

The densest cut is a north-south line between the west column and the centre.
It carries the request channel (210), the completion channel (140), both host
credits and the half of the TX write bus that feeds banks 0 and 1 (about 150),
about 500 signals. Request and completion data take 256 of the M6 tracks (40%),
and the control bits, credits and TX write bus take about 250 M4 tracks (29%),
which leaves M4 room for the band's own logic.

4 Pin segments
==============

A channel's pins are spread along its half of the band's height on the edge,
and its registers over the column's full height, so a pin segment runs under
12 um east-west and up to the band's height north-south. Its planned length is
the column's width plus the band's height, 53.3 um. Its north-south run lies
on M5 and can be the longer part, so at least three quarters of its wire lie
on its bus's layer and M5 together, the rest being the climb from the cell
pins.

Every input pin is followed by a port buffer. Hold repair at FF then puts one
to four buffers on every host-path input (run 025), since the input delay is 0 at the
mean clock arrival and the port register's hold time, the 8 ps hold
uncertainty and the register's clock arrival after the mean exceed the port
buffer's delay. An input pin segment carries its port buffer and up to five
hold buffers, and no repeater. Every register is an SDFHx1, whose only output
is QN, so an output pin segment carries the inverter that restores the
polarity, wherever it stands, and the port buffer, and no other repeater.

The pin segments have the port budgets of the specification: 350 ps from the
west pins and 500 ps to the east pins leave about 600 ps and 470 ps for the
pin segment.

5 Repeaters
===========

A net on a bus runs unrepeated from the cell that drives it to its loads. Its
longest unrepeated length is the length at which the slew at its far end
reaches the design slew at the SS corner. The design slew is 256 ps, 80% of
the kit's 320 ps transition limit, the same 20% margin that the placement
stage's repair uses. The far-end slew is taken as the driver's output
transition at the wire's total capacitance and the load, from the SS tables of
the RVT cells at a 40 ps input slew and the worse of rise and fall, plus 2.2
times the wire's Elmore delay, r L (c L / 2 + C). The wire values are the
kit's: 20.3 ohm/um and 0.189 fF/um on M4, 19.3 ohm/um and 0.172 fF/um on M5,
11.9 ohm/um and 0.176 fF/um on M6. The load C is 2 fF. The LVT and SLVT cells
drive harder than the RVT cells, so the lengths hold for them too.

========================  ============  =====================  ==========================
Drive in the cell's name  Cells taken   Control buses, on M4   Data buses, on M5 and M6
========================  ============  =====================  ==========================
under 0.5 (xp33)          INVxp33,      19 um                  21 um
                          NAND2xp33
0.5 to 1 (xp5, xp67)      NAND2xp5,     47 um                  52 um
                          INVxp67
1 to 2                    SDFHx1,       70 um                  77 um
                          INVx1,
                          NAND2x1
2 to 3                    BUFx2,        119 um                 129 um
                          INVx2,
                          NAND2x2
3 to 4                    BUFx3, INVx3  149 um                 162 um
4 to 6                    BUFx4         164 um                 178 um
6 and over                BUFx6f        185 um                 200 um
========================  ============  =====================  ==========================

Each entry is the least of its class's cells. A data bus's turns run on M5,
whose wire is slower than M6's, so its lengths are the lesser of the two.
``scripts/unrepeated_length.py`` prints the table from the kit's Liberty
files.

A segment between columns is 102.5 um long. A register's SDFHx1 output can
drive 70 um of M4 or 77 um of M5 alone, so each bit needs a cell of drive 2
or more on its way across, either a repeater or a strong inverter behind the
register. The placement stage inserts repeaters by a wire length limit of
50 um, which gives a segment between columns one or two. Timing repair then
resizes, moves or removes them, so the count varies from none to five, and it
sizes a driver for delay alone: run 035 left 47 bits with an INVx1, INVx2 or
BUFx2 on up to 155 um of wire. The ECO stage therefore measures each bus
net's routed wire and swaps any driver over its length for the least
stronger cell of its family and threshold flavour whose length covers the
wire with 10% to spare. The plan holds each net to the longest unrepeated
length of its driver and sets no count.
A segment between columns has a budget of one clock period less uncertainty,
clock-to-output and setup, about 850 ps at SS, against about 100 ps of wire
and repeaters and the merge or divert logic at the centre.

6 Report
========

The routed design is reported against this plan segment by segment. A segment
departs from the plan when one of the conditions below holds for any of its
bits.

* A register lies outside its column window or outside the band.
* The path from cell to cell runs more than a quarter over the planned length.
* Between columns, less than half of the wire lies on the bus's layer. At the
  pins, less than three quarters lie on the bus's layer and M5 together.
* A net of the bit, from its driver to its loads, has more routed wire than
  the longest unrepeated length of its driver in section 5. An input pin's
  own net counts as driven by a BUFx2, the specification's port driver.
* An input pin segment has a repeater or more than five hold buffers, or an
  output pin segment a repeater besides one inverter.
* The setup slack at the segment's end is negative at SS.

7 Speed grade 1.2 GHz
=====================

The 1.2 GHz grade runs ``clk`` at 833 ps in the outline of release 1.1, with
the same pins, macro rows, host band, register columns and bus layers. The port
budgets keep their values in picoseconds, so a pin segment keeps less of the
period inside the block than at 1.0 GHz, and most of all at the east edge.
The scripts take the grade's figures when ``BUS_GRADE=1g2`` is set. Every
figure that this section does not change holds at 833 ps as given in sections
1 to 6.

The figures measured on release 1.1 come from its final layout with its
sign-off SPEF and the grade's functional constraints, timed at SS. The
slacks are those of the bus report with ``BUS_GRADE=1g2`` (the grade's
"before" report), and the cell delays those of the same bits' worst setup
paths. The estimates come from ``BUS_GRADE=1g2 python3 scripts/unrepeated_length.py``,
which adds the driver's SS tables, the wire's Elmore delay and the 5% late
derate.

7.1 Budgets
-----------

A segment's budget inside the block is the period less the 30 ps setup
uncertainty and, at the pins, less the port budget. The next table gives the
budgets of both grades and the worst setup slack of the bits' own paths in
release 1.1's layout timed at 833 ps.

================  =======  =======  ===========  ===================================
Segment           1.0 GHz  833 ps   Release 1.1  Worst bit
                                    at 833 ps
================  =======  =======  ===========  ===================================
Between columns   970 ps   803 ps   +218.9 ps    ``u_req.west_valid`` to
                                                 ``u_req.merge_valid``
West input pins   620 ps   453 ps   +212.9 ps    ``hc_req_data[116]``
West output pins  620 ps   453 ps   +205.5 ps    ``hc_cpl_data[59]``
East input pins   470 ps   303 ps   +53.7 ps     ``fab_cpl_data[89]``
East output pins  470 ps   303 ps   +42.8 ps     ``fab_req_data[33]``
================  =======  =======  ===========  ===================================

Between the columns and at the west pins more than 200 ps remain, and the
figures of sections 3 to 5 hold there. At the east pins the cells that every
bit passes take most of the 303 ps. The east output ``fab_req_data[33]``
spends 112.1 ps in its register's clock-to-output, 52.4 ps in the inverter
behind QN and 88.5 ps in the port buffer at the 10 fF load. The east input
``fab_cpl_data[89]`` spends 33.2 ps in the chip's driver, 48.1 ps in the port
buffer and 104.3 ps in three hold buffers, and its register's clock comes
31.2 ps before the mean arrival, with 32.3 ps of setup.

7.2 Segment lengths
-------------------

The grade keeps the planned lengths, 102.5 um between the columns and
53.3 um at the pins, and the quarter over them that a path may run from cell
to cell (128.2 and 66.6 um).

Between the columns a crossing of 128.2 um on M4, driven by the register to
its longest length of section 5 (70 um) and by an INVx1 for the rest, takes
an estimated 412 ps from the clock edge, against 352 ps with a BUFx2 every
50 um. After about 35 ps of setup and up to 60 ps of merge or divert gates
(an AO21 or AO32 in release 1.1), about 700 ps of the 803 ps remain, so even
a crossing at the limits of section 5 keeps about 290 ps.

At the east outputs the segment fits only with stronger drivers. The next
table gives the estimated delay of an east output pin segment, with the port
register's clock 10.3 ps after the mean (the port register skew of release
1.1), when all of its wire lies behind the inverter or behind the port
buffer.

=====================  ===========  ===========  ===========  ===========
Inverter, port buffer  Inverter,    Inverter,    Buffer,      Buffer,
                       53.3 um      66.6 um      53.3 um      66.6 um
=====================  ===========  ===========  ===========  ===========
INVx1, BUFx2 (RVT)     328 ps       353 ps       261 ps       276 ps
INVx2, BUFx4 (RVT)     289 ps       308 ps       238 ps       248 ps
INVx2, BUFx4 (LVT)     254 ps       268 ps       216 ps       225 ps
INVx3, BUFx4 (LVT)     245 ps       257 ps       219 ps       228 ps
=====================  ===========  ===========  ===========  ===========

The cells of release 1.1 fit the 303 ps only while the wire lies behind the
port buffer. In release 1.1 it does, since the request data and address
carry up to 55.3 um of wire behind a port buffer and at most 16.5 um behind
an inverter. The grade therefore drives each east
output with an LVT inverter of drive 2 or more behind the register and an LVT
port buffer of drive 4 or more. The segment then keeps at least 35 ps at
66.6 um wherever its wire lies.

7.3 Longest unrepeated lengths
------------------------------

The lengths of section 5 follow from the design slew, which does not depend
on the period, and they hold between the columns and at the west pins. At
the east pins a net is held to the shorter of that length and the length
whose delay fits what the cells leave. The register (with the 3.6 fF of
inverter and scan chain that its QN drives in release 1.1), an INVx1 and a
BUFx2 port buffer at the 10 fF load take 199.7 ps at SS with the late
derate. With 10.3 ps for the port register's clock arrival, 93.0 ps of the
303 ps are left for wire. A net's delay counts its driver's added delay at
the wire's load, the wire's Elmore delay and the port buffer's added delay
from the slower slew. The east pin lengths are given in the next table, from
the RVT cells, so that they hold for LVT and SLVT too.

========================  ============  =====================  ==========================
Drive in the cell's name  Cells taken   East pins, M4          East pins, M5 and M6
========================  ============  =====================  ==========================
under 0.5 (xp33)          INVxp33,      16 um                  17 um
                          NAND2xp33
0.5 to 1 (xp5, xp67)      NAND2xp5,     30 um                  33 um
                          INVxp67
1 to 2                    SDFHx1,       41 um                  45 um
                          INVx1,
                          NAND2x1
2 to 3                    BUFx2,        73 um                  80 um
                          INVx2,
                          NAND2x2
3 to 4                    BUFx3, INVx3  92 um                  100 um
4 to 6                    BUFx4         112 um                 121 um
6 and over                BUFx6f        127 um                 138 um
========================  ============  =====================  ==========================

An input pin's own net counts as driven by a BUFx2, as in section 6, so it may
run 80 um at the east pins. The drivers of section 7.2 cover the longest pin
segment, 66.6 um, with this table.

7.4 Repeaters and hold buffers
------------------------------

The placement stage keeps inserting repeaters by a wire length limit of
50 um. A crossing of 128.2 um with a BUFx2 at its longest length of 119 um
takes an estimated 345 ps, against 352 ps at 50 um, so the spacing moves a
crossing by less than 10 ps, and a segment between the columns keeps more
than 200 ps either way. The spacing, and the ECO stage's driver sizing by
the lengths of section 5, hold at 833 ps.

An east input of release 1.1 has 239.5 ps from its pin to its register's
required time at 833 ps (``fab_cpl_data[89]``). The chip's driver and the
port buffer take 81.3 ps of it, which leaves 158.2 ps. The hold buffers on
the worst setup paths of the 143 east inputs take 26.4 to 44.2 ps each at SS,
37.4 ps on average, and each input carries two to four. Four such buffers take
150 ps, so an east input pin segment may carry at most four hold buffers,
against five at 1.0 GHz. The west inputs keep 453 ps and the limit of five.

7.5 Report
----------

With ``BUS_GRADE=1g2`` the bus report holds the routed grade to section 6
with the changes below.

* A net of an east pin segment is held to the east pin length of section 7.3.
* An east input pin segment departs with more than four hold buffers.
* Each bit's own path, from its input pin or its register's clock to its
  register's data pin or its output pin, must have no negative setup slack
  at SS. The report also gives the worst slack into each segment's end, as
  section 6 asks, with the start of that path when it is negative.

The worst path into a column register can start elsewhere, since ``rst_n``
reaches every column register through its reset gate. In the layout of
release 1.1 at 833 ps, 10 of the 27 segments depart only by that slack, down to
-97.0 ps at ``u_cpl.credit_west``, and every path comes from ``rst_n``. The
buses' own paths keep +42.8 ps or more, and no length, layer, column,
repeater or hold buffer departs. The host-path request control that
ORILLIA-DBC Architecture, section 10, lists near the limit (+126.4 and
+142.3 ps at 1.0 GHz) is such a reset path. Its own paths keep +357.3 ps
(centre to east) and +218.9 ps (west to centre) at 833 ps.

A fault run with ``SPOIL_KIND=east`` gives the port buffer of
``fab_req_data[60]``, whose pin net is 39.9 um long, an HB1xp67. Its length
is 52 um at 1.0 GHz and 33 um at the east pins of the grade. The grade's
report names that net and a setup slack of -28.5 ps on its own path, while
the report of section 6 does not name the net.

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
the next table gives. The x windows count from the west core edge. The floorplan
makes each column a placement region that its registers may not leave, over the
full height of the band, and the floorplan check holds the placed design to the
windows.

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

At the SS corner a BUFx4 drives with about 1.6 kohm (the slope of its delay
table), and the kit's wire values are 20 ohm/um and 0.19 fF/um on M4 and
12 ohm/um and 0.18 fF/um on M6. For a repeater input and output load of about
2 fF, the delay-optimal spacing, sqrt(2 R C / (r c)), is 41 um on M4 and 55 um
on M6. Wire delay is small at this length (under 3 ps for 41 um), so the
spacing is set by slew and load. The placement stage inserts repeaters by a
wire length limit of 50 um, which gives a segment between columns one or two.

Timing repair then removes the repeaters that cost delay, resizes and moves
the others, and adds buffers where a bit fans out at the centre, so the count
on a segment between columns varies from bit to bit, from none to six over
runs 018 to 025. Because the repeaters serve slew and load alone, the plan
sets no count for them. Sign-off's slew and capacitance limits hold every
net, and the report counts the repeaters of each segment without judging
them.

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
* An input pin segment has a repeater or more than five hold buffers, or an
  output pin segment a repeater besides one inverter.
* The setup slack at the segment's end is negative at SS.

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

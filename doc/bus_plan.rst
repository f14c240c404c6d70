.. ----------------------------------------------------------------------------
.. bus_plan.rst : host-path and buffer bus plan
.. ----------------------------------------------------------------------------

======================
ORILLIA-DBC Bus Plan
======================

1 Floorplan
===========

The block is a 2:1 rectangle with its long side east-west. Its core is sized at
53% utilization from the synthesized netlist, counting every flop at the area
of its scan twin and adding the macros. The synthesis of the full RTL gave the
core in the next table.

==============  ==================  ==========================================
Figure          Value               Source
==============  ==================  ==========================================
Standard cells  6,230.2 um2         synthesized netlist, flops as SDFHx1
Macros          5,430.7 um2         16 fakeregfile_128x64, 4 fakeregfile_64x64
Core            209.52 x 104.76 um  (cells + macros) / 0.53, 2:1
Host band       37.54 um tall       between the macro rows
Macro channels  15.60 um            even spread of six pairs, seven channels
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
makes each column a placement region that its registers may not leave, and the
floorplan check holds the placed design to the windows.

======  =======================================================  ===================
Column  Registers                                                x window
======  =======================================================  ===================
West    ``u_req.west_*`` (request stage 1), ``u_cpl.hc_cpl_*``   0 to 12 um
        (completion stage 3), ``u_cpl.credit_west``,
        ``u_req.hc_req_credit``
Centre  ``u_req.merge_*`` (merge), ``u_req.debug_credits``,      92.26 to 117.26 um
        ``u_req.debug_history``, ``u_req.insert_allowed``,
        ``u_cpl.divert_*`` and ``u_cpl.dbg_cpl_*`` (divert),
        ``u_req.credit_centre``, ``u_cpl.credit_centre``
East    ``u_req.fab_req_*`` (request stage 3), ``u_cpl.east_*``  197.52 to 209.52 um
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

The buses below cross the host band. Each segment runs from register to
register, and its length is the distance between the columns' centres. Layers
are the preferred routing layers for the segment. M4 has a 0.048 um track pitch
and M6 0.064 um, so the band holds 782 M4 and 586 M6 tracks.

========================  ====  ================================  ===========  =========  ===========
Bus                       Bits  Segment                           Length       Layer      Repeaters
========================  ====  ================================  ===========  =========  ===========
Request data              128   west pins to west column          under 12 um  M6         none
                                west column to centre             99 um        M6         one
                                centre to east column             99 um        M6         one
                                east column to east pins          under 12 um  M6         none
Request control           82    valid, write, address, length     as data      M4         as data
                                and tag, as the data
Completion data           128   east pins to east column          under 12 um  M6         none
                                east column to centre             99 um        M6         one
                                centre to west column             99 um        M6         one
                                west column to west pins          under 12 um  M6         none
Completion control        12    valid, tag, last and status,      as data      M4         as data
                                as the data
Host request credit       1     east pins, east, centre and       as data      M4         as data
                                west columns, west pins
Host completion credit    1     west pins, west, centre and       as data      M4         as data
                                east columns, east pins
Debug request credit      1     east pins to east column,         99 um        M4         one
                                then to the centre
Debug completion credit   1     east column to east pins          under 12 um  M4         none
TX buffer write           298   centre to each TX bank channel,   up to 90 um  M4, then   every 50 um
                                then north in the channel                      M5 and M7
RX buffer read            256   RX bank channels to the centre    up to 40 um  M5, M7     none
TRB cache write and read  256   centre to the TRB cache           under 40 um  M5, M7     none
                                channels and back
TX port data              32    TX bank channels to               under 40 um  M5, M7     none
                                ``ep_port_mux`` in the south row
========================  ====  ================================  ===========  =========  ===========

The supply grid rises from the rails to upright M7 straps of 0.288 um, one of
each net every 5.5 um, which take 16% of the M7 tracks everywhere, channels
included. M5 is free of supply straps.

The densest cut is a north-south line between the west column and the centre.
It carries the request channel (210), the completion channel (140), both host
credits and the half of the TX write bus that feeds banks 0 and 1 (about 150),
about 500 signals. Request and completion data take 256 of the M6 tracks (44%),
and the control bits, credits and TX write bus take about 250 M4 tracks (32%),
which leaves M4 room for the band's own logic.

4 Repeaters
===========

Repeaters are BUFx4 class cells in the band. At the SS corner a BUFx4 drives
with about 1.6 kohm (the slope of its delay table), and the kit's wire values
are 20 ohm/um and 0.19 fF/um on M4 and 12 ohm/um and 0.18 fF/um on M6. For a
repeater input and output load of about 2 fF, the delay-optimal spacing,
sqrt(2 R C / (r c)), is 41 um on M4 and 55 um on M6. Wire delay is small at this
length (under 3 ps for 41 um), so the spacing is set by slew and load, and one
limit of 50 um serves both layers. The placement stage inserts the repeaters by
that wire length limit, and timing repair may move or resize them.

A segment between columns spans 99 um, so it takes one repeater on its way. Its
budget is one clock period less uncertainty, clock-to-output and setup, about
850 ps at SS, against about 100 ps of wire and repeaters and the merge or
divert logic at the centre. The pin segments have the port budgets of the
specification: 350 ps from the west pins and 500 ps to the east pins leave
about 600 ps and 470 ps for a wire of under 12 um and one cell.

5 Report
========

The routed design is reported against this plan segment by segment: each
register's column window, the layers that each bus uses in the band, the number
of repeaters on each segment and the slack of each segment at SS.

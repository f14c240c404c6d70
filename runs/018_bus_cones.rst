.. ----------------------------------------------------------------------------
.. 018_bus_cones.rst : column logic bound, unrepeated lengths, runs 031 and 032
.. ----------------------------------------------------------------------------

==========================================================
Runs 031 and 032: column logic and unrepeated bus lengths
==========================================================

1 Finding
=========

The bus plan had stopped stating repeater spacing, and the bus report only
counted the repeaters between columns. Three bits of run 025 also ran over
the 128.2 um allowed between columns, because the merge and divert logic was
free to leave the centre column while its registers were held in it.

2 Fix
=====

The bus plan now derives the longest unrepeated length of a net from the
256 ps design slew at SS, the driver's transition tables and the wire's RC on
its layer (bus plan, section 5). The lengths run from 19 um for an xp33 driver
on M4 to 200 um for a BUFx6f on M5 and M6, and an SDFHx1 output can drive
70 um of M4 or 77 um of M5. The bus report holds every net of every bit to
the length of its driver (commit cbefb86). A check plants an INVxp33 in place
of the inverter behind ``u_req.merge_data[5]`` and sees the report fail on
that net, 117.4 um long against 21 um.

The placement regions now take the logic between the column registers as
well as the registers (commit 686e818). A gate joins the region of the
registers that it feeds, an inverter or buffer behind a register joins that
register's region, and a buffer or inverter whose loads all lie in one region
joins it when its driver does or when repair left it within 5 um. Each column
is split at the band's middle into a request half and a completion half, as
the pins are. The placement stage draws the regions again after timing
repair, so that the cells that repair adds go to their registers' column.

3 Result
========

Run 031 is the flow at commit 284e90c on a new machine (8 threads, 6.6
minutes to GDS), the first layout of the RTL with the fence ahead of reads.
Run 032 is the same RTL with the bound logic (6 threads, 6.1 minutes). Both
finished with no router violation after the ECO stage. Sign-off ran its
electrical and slack checks on run 032 (3.5 minutes, 6 threads), and all 49
items passed. The table below gives the figures of both runs, with the bus
report of commit cbefb86 applied to each.

=======================================  ================  ================
Figure                                   Run 031           Run 032
=======================================  ================  ================
Placed and routed cells                  52,467            53,338
Cell area                                13,428 um2        13,487 um2
Setup WNS, func, SS, flow                +77.1 ps          +30.7 ps
Hold WNS, FF, flow                       +3.7 ps           +9.7 ps
Setup slack, func, SS, sign-off          not run           +32.7 ps
Hold slack, FF, sign-off                 not run           +9.2 ps
Cells in the column regions              1,067 registers   3,068 in all   
Bits over 128.2 um between columns       2                 0
Nets over their unrepeated length        4                 0
Segments departing from the bus plan     6 of 27           0 of 27
Longest path between columns             137.6 um          127.5 um
=======================================  ================  ================

The four nets of run 031 over their length were 0.6 to 1.0 um over: a
77.6 um net behind an INVx1 and a 78.0 um net from an SDFHx1 output on data
buses, and 119.6 and 129.6 um nets behind INVx2 cells. Run 032's longest
unrepeated net is 166 um, on a completion data bit behind a buffer of drive 4
or more.

The worst setup path of run 032 runs from the ``rst_n`` pin to
``u_mux.bus_reset_q`` (+32.7 ps, within the port's 500 ps budget), and the
next from ``u_ring.u_in.piece[0]`` to ``buffer_addr[63]`` (+38.3 ps). Neither
crosses a column. The bound cells take area from the band's logic, which
lost 45 ps of setup margin against run 031 and kept all of it positive.

4 Not run
=========

Crossings, structure, power, IR drop, DRC, LVS and the bench on the netlist
were not run on either layout. Run 032's region counts come from a script
run once by hand on its final DEF, which found no cell other than fill, taps
and the regions' own members inside a region.

.. ----------------------------------------------------------------------------
.. 029_eco4.rst : release 2.3's functional ECO on release 2.2, runs 084 to 087
.. ----------------------------------------------------------------------------

================================================
Functional ECO of release 2.3: runs 084 to 087
================================================

1 Change
========

Release 2.3 mends erratum E-1. The RTL patch eco/eco4/rtl.patch (9a7b335)
keeps the IN transfer unit's eight event records for ordinary TDs. When a
ninth TRB that needs an event ends in the open packet while all eight
records wait for it, the unit finishes that TRB and the rest of the packet
without records, holds the TD once the packet closes, and after the packet
has been sent walks the ring again from the saved pointer and cycle state to
write their events (interface specification, section 6.6). A TRB of
another type behind eight such records closes the packet first. The patch
adds 130 registers, among them two 60-bit ring pointers, and gives the ring
walker a hold input, an idle output and the TRB's cycle bit. The model and
bench patches (3221621, cb55e9e) were written from the specification.

The layout change is ``make eco4`` on a copy of release 2.2's final layout
(final DEF ``287a420951312e31``). ``scripts/eco_edits.py`` compares the
synthesis of release 2.2's RTL with that of release 2.3's endpoint by
endpoint, proves the nets that it reuses, and rebuilds the changed cones
from the new synthesis. The flow places the new cells in free sites beside
the logic they join with every kept cell locked, removes the cells that the
change leaves without loads, routes the touched nets, and repairs what is
left in scripted rounds on the routed database (flow/eco4_*.tcl).

2 Runs
======

Runs 084 to 086 are ``make eco4`` on the working build, each on the RTL
patch of 9a7b335, followed in run 086 by ``signoff run`` with ``--only`` on
the layout checks, the project's checks with their fault runs, ``make
handoff-eco4`` and the view read-back. Run 087 holds the bench runs of the
change: ``make bench-eco4``, ``make function-eco4``, sign-off's mutant
draws 2 to 4 and an extra draw 6, the new logic's single changes one by
one, and ``make bench-eco4-e1`` on release 2.2's RTL.

3 Attempts
==========

The three attempts below differ in how the changed cones meet the logic
that stays. The next table gives the worst setup slack at SS in ``func``
after routing and repair.

=====  ==========================================  ===========  =======  =========  ==========
Run    Method                                      Cells added  Removed  Nets       Setup
                                                                         rerouted
=====  ==========================================  ===========  =======  =========  ==========
084    release 2.1's method unchanged: every       2,803        1,644    16,012     -62.8 ps
       changed cone rebuilt whole
085    shared nets mended in place, new repeaters  1,800        680      5,854      -11.1 ps
       fed from the roots of repeater trees,
       three repair rounds on the routed layout
086    as 085, with the new reset gates fed from   1,746        680      5,905      +18.1 ps
       new buffers on the reset tree's
       shallowest net
=====  ==========================================  ===========  =======  =========  ==========

Run 084 failed on the ``walk_mode`` paths. The stepping enable of the data
walk feeds the 480 record registers, so a cone rebuilt whole took every
record's multiplexer with it, and the repair rounds could not close the
long new wires between the old and the new logic. Run 085 kept those
multiplexers and added only the changed term, which left the reset path
``rst_n`` to ``u_ring.u_in_walker.room`` at -11.1 ps: the reset reached the
new gate through two INVx1 leaves of the old reset tree. Run 086 fed the
new reset gates from new BUFx2 cells on the tree's shallowest net near
them and closed with no repair after routing. A side trial that kept the
repair from restructuring gates gave -52 ps and was dropped.

Routing only the 2,977 touched nets around the held wiring of every other
net (run 085, its first layout) left 450 violations, because held wires lay
over the pins of new cells placed in free sites. From then on the nets
whose wires lie over a new cell's pins are routed again as well (2,918 in
run 086), and every other net keeps release 2.2's wiring. The wiring check
(``make check-wiring-eco4``) holds those 50,874 nets to release 2.2's
wiring and fails its fault run.

4 Result
========

Run 086's layout (final DEF ``da785af1602fc17e``) adds 1,198 cells of
logic, 130 SDFHx1 registers, 49 reset and tree repeaters and 369 repair
cells, removes 680 combinational cells, and moves or resizes no kept cell.
No spare cell is used. The 75 squares of 10 um that hold a new or removed
cell were 41.9% full and are 43.6% full after the change, the densest at
83.7%. The next table gives the worst slack by path class, release 2.2's
from run 080 and release 2.3's from sign-off's parasitics in run 086
(``scripts/path_groups.tcl`` and ``scripts/path_classes.tcl``).

======================================  ==============  ==============
Class                                   Release 2.2     Release 2.3
======================================  ==============  ==============
All setup, ``func`` at SS               +32.7 ps        +18.8 ps
Merge stage (``merge_valid``)           +240.9 ps       +247.9 ps
Merge select from ``insert_allowed``    +407.6 ps       +407.6 ps
``insert_allowed``, own path            +237.9 ps       +240.6 ps
TRB cache read                          +247.5 ps       +245.5 ps
IN transfer unit, all endpoints         +40.6 ps        +18.8 ps
IN transfer unit, into new registers    --              +31.3 ps
IN transfer unit, from new registers    --              +64.5 ps
IN ring walker                          +44.3 ps        +26.3 ps
East inputs                             +32.7 ps        +29.1 ps
Reset                                   +37.2 ps        +18.8 ps
South                                   +48.3 ps        +42.5 ps
Shift, setup at SS                      +548.4 ps       +548.5 ps
Hold at FF, both modes                  +9.2 ps         +9.3 ps
Reset hold at FF                        +29.1 ps        +29.1 ps
``rst_n`` setup at SS, reset report     +43.7 ps        +28.8 ps
======================================  ==============  ==============

The block's worst path is now a reset path, ``rst_n`` to
``u_ring.u_in.packet_pos[9]``, and the reset class has lost half its
margin to the new gates on the tree. The merge select, ``insert_allowed``
and the TRB cache read keep their margin. The loss of 3.6 ps on the east
inputs was not analysed.

Sign-off's checks on run 086's layout passed (size, equivalence, RTL
match, structure, crossings, frozen, placement, macros, grid, routing,
corners, parasitics, slack, clocks, electrical, sdc, constraints,
exceptions, gate simulation, power, IR, DRC, LVS, rebuilt views): setup
+18.8 ps, hold +9.3 ps, shift +548.5 ps, port skew 11.9 ps, 104.37 mW and
0.98% static drop. The eleven project checks passed and their nine fault
runs failed as they must. The abstract equals release 2.2's byte for byte,
and the sixteen model read-backs lie within 0.5 ps of the block's slack.

5 Bench
=======

Run 087 gave, on the RTL with the three patches, all twelve bench runs
passing with ``in_tds_open`` 0, ``in_event_mismatches`` 0 and
``in_event_trbs_per_packet`` 1,100, and no completed TD above 18.4% of its
bound. ``make function-eco4`` passed lock, design, bench, coverage (98.8%
of lines, 98.5% of branches) and mutants (30 of 30, 19 of 20 in control
logic) in 469 s at four threads. Draws 2, 3 and 4 killed 30, 27 and 28 of
30, and the new logic's 161 single changes 129, each of the other 32 with
its reason in the test plan, section 11.7.

On release 2.2's RTL, ``make bench-eco4-e1`` with the bench of 3221621 and
the first bound of the specification (S counted once) reported every case
that needs more than eight records in one packet as an open TD (13 in
four runs) and failed nothing else. With the final bench and the bound
that counts S twice, the 1,100-TRB case's bound passes the bench's
watchdog before the TD can be reported open, so the target now ends at the
watchdog on release 2.2's RTL and fails. That run is listed as open in the
test plan, section 11.4.

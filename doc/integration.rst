.. ----------------------------------------------------------------------------
.. integration.rst : integration notes of ORILLIA-DBC for the chip
.. ----------------------------------------------------------------------------

==================================
ORILLIA-DBC Integration Notes
==================================

1 Design
========

ORILLIA-DBC is one flat ASAP7 block on the upstream memory path of the
chipset's USB host controller. The host controller abuts its west edge, the
fabric router lies across a channel to the east, the four root ports enter on
the south edge, and APB, interrupt, scan, clocks and resets are on the north
edge. Its ports and protocols are given in the interface specification, and
its floorplan in the design plan.

The figures below are from run 044, the sign-off run of release 1.1, unless
another run is named. Release 1.1 is an ECO on the routed database of release
1.0 (final DEF with SHA-256 prefix ``16e91e1d8e2d5823``). It adds ten hold
buffers and moves one gate, and keeps release 1.0's pins, outline, logic and
clock trees. Sign-off passed on it and the project's own checks all pass
(run 049), so release 1.1 is signed off in full. Release 1.0 (commit 54ccf59,
run 039) has the same abstract, and its timing models stand in
views/release_1_0.

2 Outline and origin
====================

The block is a 2:1 rectangle with its long side east-west. The abstract's
origin is the lower left corner of the die. The block is placed unrotated
(R0), since each of its edges faces a fixed neighbour. The outline figures are
given below.

===================  ==========================================  ============
Figure               Value                                       Source
===================  ==========================================  ============
Die (LEF ``SIZE``)   225.72 x 112.86 um, 25,474.8 um2            run 044
Core                 217.08 x 108.54 um, from (4.32, 2.16) um    design plan
Row height           0.27 um, site ``asap7sc7p5t``               run 044
Macros               20 register files, none on the outline      run 044
===================  ==========================================  ============

3 Pins
======

Every signal pin lies on the outline, on the layer and at the position that
the router placed it. The next table gives each interface by edge. Positions
count along the edge from the origin, in y on the west and east edges and in x
on the south and north edges, to the pin's centre. The abstract lists every
pin's rectangle, and ``scripts/pin_table.py`` prints this table from it.

=====  ========================  ====  ===========  =====================
Edge   Interface                 Pins  Layers       Position (um)
=====  ========================  ====  ===========  =====================
West   ``hc_cpl_*``              140   M4, M6       35.86 to 56.36
West   ``hc_cpl_credit``         1     M4           35.82
West   ``hc_req_*``              210   M4, M6       56.46 to 75.47
West   ``hc_req_credit``         1     M6           69.39
East   ``fab_cpl_credit``        1     M4           35.82
East   ``fab_cpl_*``             140   M4, M6       35.86 to 56.36
East   ``fab_cpl_dbg_credit``    1     M6           42.51
East   ``fab_req_*``             210   M4, M6       56.46 to 76.62
East   ``fab_req_dbg_credit``    1     M4           61.16
East   ``fab_req_credit``        1     M4           67.79
South  ``rp0_*``                 86    M5, M7       48.91 to 54.42
South  ``rp1_*``                 86    M5, M7       72.46 to 110.80
South  ``rp2_*``                 86    M5, M7       114.92 to 141.13
South  ``rp3_*``                 86    M5, M7       171.37 to 176.14
North  ``apb_*``                 85    M5, M7       11.34 to 50.51
North  ``irq``                   1     M5           44.46
North  ``scan_*``                17    M5, M7       72.30 to 99.28
North  ``pclk``                  1     M5           103.88
North  ``clk``                   1     M7           108.18
North  ``rst_n``, ``presetn``    2     M5, M7       112.91 to 118.67
=====  ========================  ====  ===========  =====================

The edges carry 352 (west), 354 (east), 344 (south) and 107 (north) signal
pins, 1,157 in all. A root port has 86 pins, since ``rx_ready`` and
``tx_ready`` are two bits wide and ``tx_stall`` is added to the plan's list. Pin
shapes are 0.024 um (M4, M5) or 0.032 um (M6, M7) wide and reach 0.069 to
0.084 um into the block. The west pins face the host controller across the
abutment, so its pins must lie at the same positions.

4 Clocks
========

The block has two clocks, asynchronous to each other, each with its own tree.
The next table gives the periods by mode.

=========  ================  ===============  =================================
Clock      ``func``          ``shift``        Clocked units
=========  ================  ===============  =================================
``clk``    1.0 ns (1.0 GHz)  10 ns (100 MHz)  every unit but the APB registers
``pclk``   10 ns (100 MHz)   10 ns (100 MHz)  APB register file, its crossings
=========  ================  ===============  =================================

The insertion delay from the clock port to the registers is given below at
each corner, as the late arrival with the block's 5% derates, from the
project's clock report. The mean that the port budgets count from (section 7)
is the mean arrival with the specification's driver (BUFx2_ASAP7_75t_R) on
the port and no derate, as the hand-off stage reports it, so the chip's
registers on the block's port paths should be clocked at that time. The
latest ``clk`` pin is a register file's clock pin.

==========  ======  ========  ========  ====================  ================  ==============
Clock       Corner  Earliest  Mean      Latest                Mean for budgets  Source
==========  ======  ========  ========  ====================  ================  ==============
``clk``     SS      208.6 ps  218.6 ps  239.4 ps (estimate)   211.4 ps          runs 049, 043
``clk``     FF      121.9 ps  128.6 ps  143.3 ps (estimate)   128.7 ps          runs 049, 043
``pclk``    SS      126.4 ps  128.3 ps  130.2 ps              121.9 ps          runs 049, 043
``pclk``    FF      77.0 ps   78.6 ps   80.4 ps               76.6 ps           runs 049, 043
==========  ======  ========  ========  ====================  ================  ==============

The timing models give the clock tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` of each clock pin, against the transition at the pin.
At a transition of 0 they are 179.7 to 219.1 ps for ``clk`` and 100.1 to
110.9 ps for ``pclk`` at SS, and 106.3 to 139.9 ps and 65.5 to 72.8 ps at FF
(run 043, equal to release 1.0's to 0.1 ps).

The block meets hold for any edge at ``clk`` and ``pclk`` from an ideal one
(transition 0) to that of the specification's driver, BUFx2_ASAP7_75t_R,
whose transition at FF is 12.3 ps at ``clk`` and 13.2 ps at ``pclk``. The
project's hold check times both modes at FF with the driver on the clock
ports, with their driving cell left out, and with ramps of a quarter to the
whole of the driver's transition. The next table gives the worst hold on the
release 1.1 layout (run 049). The chip can therefore drive either clock port
with any edge from an ideal one to this driver's, and no slower.

=========  ==============  ==============  ==============================
Clock      Ideal edge      Driver's edge   Edges between
=========  ==============  ==============  ==============================
``clk``    +10.1 ps        +10.1 ps        +10.1 ps at each ramp
``pclk``   +20.0 ps        +18.0 ps        +19.8 to +19.3 ps
=========  ==============  ==============  ==============================

The ``clk`` figure is a scan path between two registers of one tree, so the
edge cancels. The ``pclk`` figure is the scan input ``scan_in[7]``, whose
hold falls as the clock edge slows. The FF timing model's session, which
leaves out the driving cell of every input, reads -1.5 ps. That is the input
``hc_req_data[73]`` driven by an ideal data edge, which the port budgets of
section 7 exclude, since each input is driven by BUFx2_ASAP7_75t_R. Release
1.0's notes read it as a clock-edge limit, which it is not.

5 Resets
========

Both resets are synchronous and active low, and each is sampled by a register
of its own clock before it crosses to the other. The table below gives their
timing and their minimum length, which the interface specification sets in
section 7.

=============  ===========  ========  ==================================
Reset          Clock        Budget    Minimum length
=============  ===========  ========  ==================================
``rst_n``      ``clk``      500 ps    4 ``pclk`` cycles (40 ns)
``presetn``    ``pclk``     5 ns      4 ``pclk`` cycles (40 ns)
=============  ===========  ========  ==================================

``rst_n`` is the chipset's host-path reset and must be the same signal that
resets the host controller and the fabric router, released on the same ``clk``
edge, since the credits of the three start again from their reset counts. The
block accepts a beat or a credit in the first cycle after its release. While a
reset is asserted, the credit outputs, ``hc_cpl_valid``, ``fab_req_valid``,
``rpN_rx_ready`` and ``rpN_tx_valid`` are 0 (``rst_n``), and ``apb_pready``
is 0 (``presetn``). The effect of each reset alone is given in the interface
specification, section 7.

6 Modes and scan
================

The block has two modes, told apart by ``scan_en`` alone, as the next table
gives.

=========  =============  ==========================================================
Mode       ``scan_en``    Operation
=========  =============  ==========================================================
``func``   0              normal operation at the clocks of section 4
``shift``  1              every flop takes its scan input and every clock gate is
                          open; both clocks at 100 MHz
=========  =============  ==========================================================

To enter shift, the chip holds ``scan_en`` at 1 and runs both clocks at
100 MHz. ``scan_en`` drives a buffer tree to every flop's and clock gate's
test enable. Each mode holds it constant, so neither the block's constraints
nor its timing models time it, and the chip changes it only between modes. A
chain shifts out after as many cycles as it has flops, 1,476 at most. The
chains are given below.

=====  ========  ================================  =======  =============
Chain  Clock     Ports                             Flops    Polarity
=====  ========  ================================  =======  =============
0      ``clk``   ``scan_in[0]``, ``scan_out[0]``   1,476    non-inverting
1      ``clk``   ``scan_in[1]``, ``scan_out[1]``   1,472    non-inverting
2      ``clk``   ``scan_in[2]``, ``scan_out[2]``   1,472    non-inverting
3      ``clk``   ``scan_in[3]``, ``scan_out[3]``   1,472    non-inverting
4      ``clk``   ``scan_in[4]``, ``scan_out[4]``   1,472    non-inverting
5      ``clk``   ``scan_in[5]``, ``scan_out[5]``   1,472    non-inverting
6      ``clk``   ``scan_in[6]``, ``scan_out[6]``   1,472    non-inverting
7      ``pclk``  ``scan_in[7]``, ``scan_out[7]``   387      inverting
=====  ========  ================================  =======  =============

The chain lengths and polarities are those of the final netlist of release
1.1, traced by the project's scan chain script in run 049. Every scan flop is an
SDFHx1 with an inverting output. The inversions along chains 0 to 6 are even
in number, and along chain 7 odd (397 with its 10 inverters), so chain 7
shifts out the complement of what it took in. No chain mixes clocks or ends on a synchronizer's first stage, and
every one of the 10,695 flops is on a chain.

7 Port budgets
==============

The port budgets are the specification's. Each counts from the mean clock
arrival at the block's registers (section 4), and each input is driven by
BUFx2_ASAP7_75t_R, whose delay counts inside the budget. The table below gives
them in ``func``. In ``shift`` every port has 3 ns against its clock, and the
earliest time is 0 for every port in both modes.

==============================================  ========  =====  ===========  ===========
Ports                                           Clock     Edge   Budget       Output load
==============================================  ========  =====  ===========  ===========
``hc_req_*``, ``hc_cpl_*``                      ``clk``   west   350 ps       4 fF
``fab_req_*``, ``fab_cpl_*``                    ``clk``   east   500 ps       10 fF
``rpN_*``                                       ``clk``   south  450 ps       6 fF
``rst_n``, ``scan_in[6:0]``, ``scan_out[6:0]``  ``clk``   north  500 ps       6 fF
``apb_*``, ``irq``, ``presetn``                 ``pclk``  north  5 ns         6 fF
``scan_in[7]``, ``scan_out[7]``                 ``pclk``  north  500 ps       6 fF
==============================================  ========  =====  ===========  ===========

The views were read back in a top whose clock ports drive the block's clock
pins through BUFx2_ASAP7_75t_R, with the clocks propagated, as a chip times
the block through its models (section 10.2). The west request valid, the east
request valid, the APB select and APB read data bit 0 reach top ports that
carry the budgets above with the block's drivers, loads, derates and clock
uncertainty. The block's constraints count each budget from the register
nearest the mean arrival, setup from its late arrival and hold from its early
one. The model hides that register, so the top adds both arrivals to its port
delays. The block's own slack was timed on the routed layout one corner at a
time, with the mode's constraints and the hand-off SPEF from which the models
were written.

The next table compares the margin of each port, read through the models of
release 1.0 (``make read-views-1.0``), with the block's own slack (run 047).
The two differ by 0.9 ps at most. The models of release 1.1, which ``make
read-views`` reads, differ from their own block by the same amounts to 0.1 ps.

=================  =======  ==========================  =========================
Port               Mode     Setup at SS: model, block   Hold at FF: model, block
=================  =======  ==========================  =========================
``hc_req_valid``   func     +403.8 ps, +404.7 ps        +27.9 ps, +27.2 ps
``hc_req_valid``   shift    +6753.8 ps, +6754.7 ps      +27.9 ps, +27.2 ps
``fab_req_valid``  func     +256.9 ps, +257.2 ps        +79.3 ps, +79.1 ps
``fab_req_valid``  shift    +6756.9 ps, +6757.2 ps      +79.3 ps, +79.1 ps
``apb_psel``       func     +4031.3 ps, +4031.6 ps      +33.0 ps, +33.0 ps
``apb_psel``       shift    +6031.3 ps, +6031.6 ps      +33.0 ps, +33.0 ps
``apb_prdata[0]``  func     +4741.5 ps, +4741.6 ps      +82.5 ps, +82.4 ps
``apb_prdata[0]``  shift    +6741.5 ps, +6741.6 ps      +82.5 ps, +82.4 ps
=================  =======  ==========================  =========================

The hand-off stage prints its own port figures from one session that holds
both corners and both modes. Its inputs agree with the table, and its outputs
read 5 to 24 ps lower (``fab_req_valid`` setup +233.6 ps). Sign-off extracts
the layout again with settings of its own. With its parasitics the block's own
slack at these ports is 3 to 19 ps larger for setup at SS and 1.2 to 1.9 ps
smaller for hold at FF (run 047), so against sign-off the models are up to
1.9 ps optimistic for hold.

A model cannot carry the block's timing exactly in the places that the next
table lists. Each bound was found at SS, where every one is largest, from the
release 1.0 models and the block's own timing of run 047.

=============================  =======  ======================================================
Source                         Bound    Reason
=============================  =======  ======================================================
Data edge at an input pin      1.0 ps   The top's driver loads the pin's lumped capacitance
                                        and the block's driver its RC net, so
                                        ``hc_req_valid`` switches in 44.2 ps against 46.6 ps.
                                        The setup and hold tables move by up to 0.4 ps for
                                        each ps of transition there.
Clock edge at a clock pin      0.4 ps   The top's clock reaches the pin 0.2 ps before the
                                        block's reaches its first clock buffer, and its
                                        transition is up to 0.5 ps shorter, which moves the
                                        tables by 0.1 ps.
Table interpolation            0.5 ps   The clock-to-output tables keep some of the output
                                        driver's loads only (5.76 then 23.04 fF at
                                        ``apb_prdata[0]``), and the check tables double their
                                        transition steps from 5 ps up. A quadratic through
                                        the three nearest points moves the linear value by
                                        0.46 ps at most.
Clock reconvergence            0 ps     Each port path of the block starts or ends at the
                                        reference register's arrival, and the timer removes
                                        no pessimism between that register and the port's
                                        own (0.0 ps on all 16 paths). The model's arcs hold
                                        none either.
Derates on arcs                0 ps     The setup and hold arcs hold the block's 5% derates
                                        and the clock-to-output arcs none. The top derates
                                        those arcs by 5% as a whole, as the block derates
                                        each of their stages.
=============================  =======  ======================================================

The bounds add to 1.9 ps, so the read-back fails a port whose margin through
its model differs from the block's own slack by more than 2 ps. A model that
counts the clock port's driver into its arcs lies far outside that. The
router's model writer leaves the driving cells out whether the constraints
name them or not, and wrote the SS functional model byte for byte the same
with them kept (run 047). OpenROAD's own writer counts them, and its SS
functional model written so misses by 44.2 ps at ``fab_req_valid``, which
``make read-views-driver-fault`` shows. That writer's model misses by 26.9 ps
there even without the driving cells, so it is no substitute for the router's.

8 Power
=======

The block has one supply, VDD (0.63 V at SS, 0.77 V at FF) and VSS, on a mesh
of M8 and M9 straps over the whole core. The supply pins of the abstract are
these straps, as the next table gives.

=====  =========  ======  ======  =====  ======================  ==========================
Layer  Direction  Width   Pitch   Net    Straps                  Extent
=====  =========  ======  ======  =====  ======================  ==========================
M9     upright    1.6 um  5.4 um  VDD    40 at x = 7.22 + 5.4 k  y = 2.151 to 110.709 um
M9     upright    1.6 um  5.4 um  VSS    41 at x = 4.52 + 5.4 k  y = 2.151 to 110.709 um
M8     across     1.6 um  5.4 um  VDD    20 at y = 5.06 + 5.4 k  x = 7.22 to 219.42 um
M8     across     1.6 um  5.4 um  VSS    20 at y = 2.36 + 5.4 k  x = 4.52 to 222.12 um
=====  =========  ======  ======  =====  ======================  ==========================

Positions are the straps' lower or left edges in um, with k counted from 0. A
VDD strap and its VSS neighbour are 1.1 um apart. The chip feeds the block
from its own M9 straps or bumps on the block's M9 straps, and needs no
connection below M8. Inside the block the mesh reaches the cell rails and the
register files through M7 straps every 5.4 um and via stacks (design plan,
section 6.6).

Sign-off's static drop inside the block is given below. It is fed at the M9
pins, with the workload's power and 3 mW added to each register file, and is
an estimate, since the register files' power comes from their typical-only
views. The chip's own drop adds to it, and the two together must stay within
the specification's 3% for each rail.

==============================  ===========================  ===========
Figure                          Value                        Source
==============================  ===========================  ===========
Block power, workload           94.26 mW (estimate)          run 044
Register files' share           67.9 mW (estimate)           run 044
Static drop, worst rail         0.97%, 6.8 mV (estimate)     run 044
==============================  ===========================  ===========

9 Routing blockages
===================

The abstract obstructs M1 to M7 over the whole outline, so the chip places no
cell and routes no wire over the block. It has no obstruction on M8 and M9,
where its supply pins are the mesh itself. The specification reserves M8 and
M9 for power, so the chip runs no signal over the block on these layers either,
and its own M8 and M9 supply straps that cross the block must coincide with
the block's straps of the same net. Signal wires reach the pins from outside
the outline on each pin's own layer. The east pins face a routing channel to
the fabric router, and the 352 west pins abut the host controller.

10 Views
========

10.1 Files
----------

``make handoff`` builds the views below into build/handoff from the layout of
release 1.1 in build/eco1/final, in about a minute on four threads (run 043).
The LEF abstract and the four timing models are also committed in views/, and
``make views`` copies them there after a release build. ``make handoff-1.0``
builds release 1.0's views into build/handoff_1_0 from its layout in
build/flow/final, and its abstract and models stand in views/release_1_0.
Each release's sign-off holds its committed views equal to a fresh build.
Each text view names the script that wrote it in its header.

============================  ==========================================  ========================
File                          Content                                     Written by
============================  ==========================================  ========================
``orillia_dbc.gds``           the streamed layout that sign-off passed    scripts/stream_gds.py
``orillia_dbc.lef``           pin-position abstract                       flow/handoff.tcl
``orillia_dbc_ss_func.lib``   timing model, SS, 0.63 V, 100 C, ``func``   flow/handoff_model.tcl
``orillia_dbc_ss_shift.lib``  timing model, SS, ``shift``                 flow/handoff_model.tcl
``orillia_dbc_ff_func.lib``   timing model, FF, 0.77 V, 0 C, ``func``     flow/handoff_model.tcl
``orillia_dbc_ff_shift.lib``  timing model, FF, ``shift``                 flow/handoff_model.tcl
``orillia_dbc.v``             netlist without taps and fillers            flow/handoff.tcl
``orillia_dbc_physical.v``    netlist with every placed cell              flow/handoff.tcl
``orillia_dbc_pg.v``          every cell with its supplies, for LVS       flow/handoff.tcl
``orillia_dbc.spef``          parasitics of the routed design             flow/handoff.tcl
``orillia_dbc_func.sdc``      constraints of ``func``                     flow/handoff.tcl
``orillia_dbc_shift.sdc``     constraints of ``shift``                    flow/handoff.tcl
============================  ==========================================  ========================

The kit has one set of extraction rules, so the one SPEF serves SS and FF.
Each timing model was written in a session of its own with only its corner
loaded, so that no corner takes another's delays. The models were written
from the mode's constraints without their driving cells. The router's model
writer leaves them out in any case, and OpenROAD's own writer would count the
clock port's driver into every arc (section 7). Their setup and hold checks
carry the block's derates (5% on cells and nets, 10% on the register files),
and their clock-to-output arcs do not. No port arc holds clock uncertainty,
which enters only the minimum period of ``clk`` (964.2 ps at SS, run 043). Both were
shown by writing the SS model again without the derates and without the
uncertainty (run 030). The chip therefore applies its own cell-delay derate
and clock uncertainty to the instance as to any cell, and no check derate.
Path exceptions with ``-through`` or ``-to`` are not in the models, which can
make them tighter, never looser.

The SDC files are written from a session with both corners loaded, so each
port delay names the register nearest the mean clock arrival at SS and FF as
its reference pin, and they read without the project's own SDC helpers.

10.2 Read-back
--------------

``make read-views`` reads the technology and cell LEFs with the abstract, and
the cell Liberty of one corner with one timing model, in a fresh OpenROAD
session for each of the four models. It checks that the LEF and the Liberty
have the same pins with the same directions, that the supplies have M8 and M9
shapes and the signals none above M7, and that M1 to M7 are obstructed over the
outline. It then times the four ports of section 7 in a small top with
propagated clocks, and fails on any fault, on a port that misses its budget,
or on a port whose margin differs from the block's own slack by more than
2 ps (section 7). ``make read-views-1.0`` reads release 1.0's views so
against their own layout. ``make read-views-fault`` shows that an abstract
without the pin ``hc_req_valid`` fails, and ``make read-views-driver-fault``
that a model which counts the clock port's driver fails. The record of run
030 gives what was read, and the ECO record the figures of run 047.

11 Estimates
============

Both register-file macros have a typical view only, with a 10% derate each way
in place of corners. The figures that rest on them are estimates: the block's
power and static drop (section 8), the latest ``clk`` insertion, which is at a
register file's clock pin (section 4), and every arc of the timing models
whose path passes through a register file.

12 Figures of the final sign-off run
====================================

The main figures of run 044, the sign-off run of release 1.1, are given below.

====================================  ==========================  ==========
Figure                                Value                       Source
====================================  ==========================  ==========
Setup slack, ``func``, SS             +44.4 ps                    run 044
Hold slack, FF                        +9.9 ps                     run 044
Setup slack, ``shift``, SS            +720.2 ps                   run 044
Clock insertion, ``clk``, SS and FF   218.6 ps and 128.6 ps mean  run 049
Static drop, worst rail               0.97% (estimate)            run 044
Views built from its layout           commit 5183680              run 043
====================================  ==========================  ==========

13 Views of the 1.2 GHz grade
=============================

The 1.2 GHz grade (release 2.0) is the same block with ``clk`` at 833 ps in
``func``, and takes release 1.1's place in the chip. Its outline, pins and
supply straps are release 1.1's, so sections 2, 3 and 9 and the strap table
of section 8 hold for it unchanged. The grade's figures below are of its
layout of run 064 (final DEF with SHA-256 prefix ``c9b0d17bb6ecd95d``), from
the project's checks and read-back of run 068 and the sign-off of run 067.

13.1 Clocks
-----------

The periods by mode are given below. ``pclk`` and the shift mode are as in
release 1.1.

=========  ================  ===============
Clock      ``func``          ``shift``
=========  ================  ===============
``clk``    833 ps (1.2 GHz)  10 ns (100 MHz)
``pclk``   10 ns (100 MHz)   10 ns (100 MHz)
=========  ================  ===============

The next table gives the insertion delay at each corner as section 4 does,
with the earliest, mean and latest late arrival under the block's derates
from the project's clock report. The mean that the port budgets count from
is the one that sign-off's own timing gives. The latest ``clk`` pin is a
register file's clock pin.

==========  ======  ========  ========  ====================  ================
Clock       Corner  Earliest  Mean      Latest                Mean for budgets
==========  ======  ========  ========  ====================  ================
``clk``     SS      204.0 ps  216.2 ps  236.5 ps (estimate)   207.6 ps
``clk``     FF      121.0 ps  127.8 ps  140.3 ps (estimate)   127.0 ps
``pclk``    SS      125.5 ps  127.9 ps  129.8 ps              121.5 ps
``pclk``    FF      76.9 ps   78.6 ps   80.7 ps               76.8 ps
==========  ======  ========  ========  ====================  ================

At a transition of 0 the timing models give the ``clk`` tree (rising
edge) as 174.5 to 216.4 ps at SS and 108.5 to 136.1 ps at FF, and the
``pclk`` tree as 99.6 to 111.1 ps and 65.4 to 73.6 ps. The minimum period of
``clk`` in the SS models is 782.3 ps.

The grade meets hold at FF in both modes for any edge at ``clk`` and
``pclk`` from an ideal one to that of BUFx2_ASAP7_75t_R (12.2 ps at ``clk``,
12.9 ps at ``pclk``), as the project's hold check across clock edges gives in
the next table. The chip can therefore drive either clock port with any edge
in that range, and no slower.

=========  ==============  ==============  ==============================
Clock      Ideal edge      Driver's edge   Edges between
=========  ==============  ==============  ==============================
``clk``    +10.1 ps        +10.1 ps        +10.1 ps at each ramp
``pclk``   +12.0 ps        +10.0 ps        +11.8 to +11.3 ps
=========  ==============  ==============  ==============================

The 2,616 timed inputs of the register files hold by +17.5 ps at every edge
in both modes, with all 40 register-file clock pins timed in ``shift`` too.
The FF model sessions, which leave the driving cell off every input, read
-2.9 ps. With only the clock ports' driving cell left out, the worst hold on
sign-off's parasitics is +9.6 ps, so the miss is a scan input driven by an
ideal data edge (``u_req.west_addr[46]`` at -1.0 ps in OpenROAD), which the
port budgets of section 7 exclude, since each input is driven by
BUFx2_ASAP7_75t_R.

13.2 Files
----------

``make handoff-1g2`` builds the files of section 10.1 into build/1g2/handoff
from the grade's layout in build/1g2/flow/final, in about nine minutes on
three threads, and ``make views-1g2`` copies the abstract and the four timing
models to views/1g2. The grade's sign-off (run 067) found the committed
views equal to a fresh build. The hand-off differs from release 1.1's in three ways.

* The SPEF is the one that sign-off extracts from the layout (``signoff run
  --only parasitics`` into build/1g2/handoff/signoff) under the hand-off
  header, and every timing model is written from it. The build fails if
  sign-off's SS and FF files differ or if that run did not read the grade's
  final DEF.
* The block's own slack at the four read-back ports is timed in OpenROAD,
  one corner a session, on sign-off's parasitics. It must equal sign-off's
  own figure wherever sign-off's timing lists the port's path. All 24 such
  figures of run 064's layout are equal to 0.01 ps in the hand-off's own
  sign-off run.
* ``make check-pins-1g2`` holds every pin of the abstract to release 1.1's
  abstract by name, direction, use, layer and rectangle, and the outline to
  its size. All 1,159 pins are equal. An earlier layout of the grade, placed
  before run 059 took its pins from release 1.1, failed it with 1,041 pins
  moved, and ``make check-pins-1g2-fault``, which moves ``hc_req_valid`` by
  48 nm in a copy, fails on that pin.

13.3 Release 1.1's two weaknesses
---------------------------------

Section 7 leaves two weaknesses of release 1.1's views. Their causes were
found on release 1.1's layout with its own constraints, and neither holds for
the grade.

The hand-off stage's port figures come from the router's timer, which takes
the reference register of an output delay as a capture clock. It uses the
register's early arrival for setup and its late arrival for hold, less the
pessimism of the clock path shared with the launching register. OpenSTA,
which sign-off runs, takes the late arrival for setup and the early one for
hold, as the budgets count them. An input delay launches from the same
arrivals in both timers, so inputs agree to 0.9 ps. The next table gives
``fab_req_valid`` with release 1.1's hand-off SPEF.

======================================  ============  ============
Session                                 Setup at SS   Hold at FF
======================================  ============  ============
Hand-off stage, router, both corners    +233.6 ps     +65.0 ps
Router, one corner a session            +233.2 ps     +68.8 ps
OpenROAD, one corner a session          +256.8 ps     +78.9 ps
======================================  ============  ============

At SS the reference register arrives 194.4 ps early and 228.4 ps late, and
the router credits 11.2 ps of shared clock path, which leaves 22.8 ps. The
router's own choice of reference register, 0.7 ps earlier, makes up the
23.6 ps between the last two rows. With both corners loaded the router also picks
one reference register for both, which takes 3.8 ps more off hold at FF.
Reading the SPEF once or once for each corner changes nothing in the router.
In an OpenROAD session with both corners, one ``read_spef`` put
``fab_req_valid`` 17.8 ps high at SS and 9.2 ps low at FF in ``shift``, while
``read_spef -corner`` for each scene agreed with one corner a session to
0.7 ps. On the grade's layout of run 062 the router's session would read the
same port 24.9 ps low for setup at SS and 14.7 ps low for hold at FF.

Release 1.1's models were written from the router's own extraction, while
sign-off extracts the layout again with OpenRCX and the kit's via
resistances. The next table gives the hold margin at FF in ``func``, less
sign-off's own slack, so that a positive figure is optimistic.

=================  ====================  ===========  ====================  ====================
Port               Release 1.1 block,    Release 1.1  Grade model from      Grade model from
                   router's extraction   model        router's extraction   sign-off's (views)
=================  ====================  ===========  ====================  ====================
``hc_req_valid``   +1.4 ps               +2.2 ps      +2.7 ps               +0.2 ps
``fab_req_valid``  +1.5 ps               +1.8 ps      +0.0 ps               +0.2 ps
``apb_psel``       +1.5 ps               +1.9 ps      +4.3 ps               +0.0 ps
``apb_prdata[0]``  +1.9 ps               +1.5 ps      +0.7 ps               +0.1 ps
=================  ====================  ===========  ====================  ====================

The optimism thus came with the parasitics, not from the model writer. With
sign-off's parasitics the model writer still leaves the driving cells out:
the FF functional model written with them kept is the same byte for byte. For
setup at SS the router's extraction put release 1.1's models 3.5 to 19.6 ps
below sign-off, which is pessimistic.

13.4 Read-back
--------------

``make read-views-1g2`` reads the committed abstract and each model as
section 10.2 does, with ``clk`` at 833 ps in ``func``, and fails a port whose
margin lies more than 2 ps from the block's own slack on sign-off's
parasitics (section 7). The next table gives the result of run 068. The
models lie up to 0.5 ps below the block for setup and at most 0.2 ps above
it for hold, within the 1.0 ps that section 7 allows for the data edge at an
input pin.

=================  =======  ==========================  =========================
Port               Mode     Setup at SS: model, block   Hold at FF: model, block
=================  =======  ==========================  =========================
``hc_req_valid``   func     +228.9 ps, +229.2 ps        +29.8 ps, +29.6 ps
``hc_req_valid``   shift    +6745.9 ps, +6746.2 ps      +29.8 ps, +29.6 ps
``fab_req_valid``  func     +150.9 ps, +151.0 ps        +62.4 ps, +62.2 ps
``fab_req_valid``  shift    +6817.9 ps, +6818.0 ps      +62.4 ps, +62.2 ps
``apb_psel``       func     +4173.9 ps, +4174.4 ps      +46.0 ps, +46.0 ps
``apb_psel``       shift    +6173.9 ps, +6174.4 ps      +46.0 ps, +46.0 ps
``apb_prdata[0]``  func     +4760.6 ps, +4760.8 ps      +73.7 ps, +73.6 ps
``apb_prdata[0]``  shift    +6760.6 ps, +6760.8 ps      +73.7 ps, +73.6 ps
=================  =======  ==========================  =========================

``make read-views-1g2-fault`` writes the SS functional model from the
router's own extraction, as release 1.1's were. In run 068 the read-back
failed it on all four ports (``apb_psel`` 11.7 ps apart), and the block's
slack timed on that extraction failed the comparison with sign-off's
figures and both reference registers. The read-back times four ports, not every port of
each interface.

14 Release 2.1: debug share control
===================================

Release 2.1 is the 1.2 GHz grade with the register DBGCTL at 0x04C, added by
an ECO on release 2.0's routed database. It takes release 2.0's place in the
chip with the same outline, pins, supply straps, clocks, port budgets and
resets, so sections 2 to 5 and 7 to 9 and section 13's clocks hold for it.
Its figures below are of the ECO's layout (final DEF with SHA-256 prefix
``fa14a23ea7be63df``) from runs 071 and 072 on the working build, and
from run 073, the sign-off of a clean build of release 2.1. That sign-off
gives +31.8 ps of setup at SS and +9.2 ps of hold at FF, and the views in
views/1g2_eco2 read back within 0.5 ps of its port slack (run 072). The
abstract's pins equal release 2.0's.

14.1 The register for software
------------------------------

DBGCTL.GAP (bits 1:0, RW, reset 0) spaces the engine's requests at the merge
stage at least 4 x 2^GAP cycles apart, so that debug traffic takes at most one
request slot in 4, 8, 16 or 32. The interface specification gives the field
in section 5.5 and the rule in section 3.5. The write crosses to ``clk`` with
wait states like PORTSEL's and may be made at any time, while the engine runs
as well. A change takes effect at once, and two requests are never closer
than 4 cycles nor closer than the smaller of the old and the new spacing.
GAP returns to 0 on ``presetn``. Through ``rst_n`` alone it keeps its value
and is sent to the engine again at the end of the replay of the
software-owned registers. The workload at 0.833 ns gives the rates below
(bench on the patched RTL, run 070). GAP = 0 is release 2.0's rule, and
its rates are release 2.0's.

===  ============  =================  =================  ==================
GAP  Spacing       IN, full load      OUT, full load     Minimum spacing
===  ============  =================  =================  ==================
0    4 cycles      35.96 Gb/s         21.36 Gb/s         4 cycles
1    8 cycles      38.09 Gb/s         9.76 Gb/s          8 cycles
2    16 cycles     38.08 Gb/s         2.46 Gb/s          16 cycles
3    32 cycles     21.98 Gb/s         0.89 Gb/s          32 cycles
===  ============  =================  =================  ==================

Across the changes of the run the closest pair stood 4 cycles apart, and the
host path kept its 3 cycles and spread 0 throughout. Releases 1.0, 1.1 and
2.0 read 0x04C as 0 and ignore a write to it without ``apb_pslverr``, so
software writes a non-zero GAP and reads it back to tell release 2.1 from
them.

14.2 Scan chains
----------------

The nine new registers join the chains of their clocks, each in front of a
neighbour, so three chains grow and chain 3 changes polarity. The table below
gives the chains of release 2.1's final netlist, traced by the project's scan
chain script. The 71 spare flops join no chain.

=====  ========  ============  ===============  ============================================
Chain  Clock     Flops in 2.1  Polarity in 2.1  New registers
=====  ========  ============  ===============  ============================================
0      ``clk``   1,478         non-inverting    ``u_core_regs.gap_q[1:0]``
1      ``clk``   1,472         non-inverting
2      ``clk``   1,472         non-inverting
3      ``clk``   1,477         inverting        ``u_req.debug_spacing[4:0]``
4      ``clk``   1,472         non-inverting
5      ``clk``   1,472         non-inverting
6      ``clk``   1,472         non-inverting
7      ``pclk``  389           inverting        ``u_regs.gap_q[1:0]``
=====  ========  ============  ===============  ============================================

Release 2.2 adds one flop to chains 0 and 7 and turns the polarity of both,
as section 15.2 gives.

14.3 Spare cells
----------------

The ECO also places 71 groups of spare cells for later fixes in metal only,
on a grid over the standard-cell rows outside the register columns and the
macro halos (design plan, section 6.5). Each group holds two INVx2, a NAND2x1,
NOR2x1, AOI21x1, OAI21x1, AOI22x1, BUFx2 and SDFHx1, all RVT, and a TIELOx1
whose net holds every input of the group low. Every output is open. Cells
are named ``spare_CC_R_KIND`` by the group's grid column and row (for example
``spare_04_3_nand2``), and the tie net ``spare_CC_R_low``. No point of the
rows lies more than 22.87 um from a group (``make check-spares``, run 072, at
(4.32, 64.12) um on the west edge of the core),
within the 25 um that keeps each leg of a detour under 5% of the period.

A fix in metal only connects a spare cell as follows, on a copy of the routed
database with the base layers frozen.

1. The nearest group with a free cell of the kind is chosen, and the cell's
   do-not-touch mark is cleared.
2. Each input that the fix uses is cut from the group's tie net and joined to
   its signal. Inputs left unused stay on the tie net.
3. The output is joined to its loads, whose old driver loses them. A spare
   flop's CLK goes to the clock leaf of its neighbours, its SE to a
   ``scan_en`` leaf inverter of drive 2 or more with fewer than 32 loads, and
   its SI and QN into the chain in front of a neighbour, so that it is counted
   on a chain from then on.
4. Only the touched nets are routed again, and sign-off's frozen check keeps
   ``base_layers`` against the database before the fix.

A fix that uses a spare flop changes a chain, as section 14.2 did, and the
chain table of the integration notes goes with it. Release 2.2 connects 15
of the spare cells in this way (section 15.3).

15 Release 2.2: debug pause
===========================

Release 2.2 is the 1.2 GHz grade with the bit PAUSE in DBGCTL, made in metal
only on release 2.1's routed database. The ECO changes wires and vias only.
It connects 15 of release 2.1's spare cells, routes 41 nets again, and adds,
removes, moves or resizes no cell, so the base layers are release 2.1's. The
block takes release 2.1's place in the chip with the same outline, pins,
supply straps, clocks, port budgets and resets, so sections 2 to 5, 7 to 9
and 14.1 hold for it. Sections 15.2 and 15.3 give its chains and its spare
cells in place of those of sections 14.2 and 14.3. The figures below are of the ECO's layout (final
DEF with SHA-256 prefix ``287a420951312e31``), from the ECO's mapping report
and wiring check and from the project's scan check (``make check-scan``) and
spare report (``make check-spares``) on that layout. Section 15.4 gives
its timing, clock insertion and views from run 080, the sign-off of a clean
build of release 2.2.

15.1 The pause for software
---------------------------

PAUSE (DBGCTL bit 2, RW, reset 0) stops the engine's memory requests without
a disable, for example while the chipset changes the host controller's
memory map, and the engine keeps its state. Its requests wait inside it in
the order of issue, the completions of reads that have already left are
still diverted, and the root-port streams, the APB and ``irq`` keep working.
The ports see back-pressure once the packet buffers fill. Host requests,
completions and credits keep their 3 cycles and spread 0, paused or not. The
interface specification gives the field in section 5.5, the pause with its
bounds in section 5.6, and its term in the insertion rule in section 3.5.

GAP and PAUSE share byte 0 of DBGCTL, so every write of PAUSE also writes
GAP, and software writes the GAP that it wants with it. A write may be made
at any time, DCE = 1 included, and it completes with wait states only once
the engine holds the new value. After a write of 1 the engine can still
insert a debug request in the first few cycles after it takes the write, but
no debug request reaches ``fab_req`` once the write has completed. The pause
holds only the requests that have not yet left the engine. Those that
reached the fabric before it complete as usual, and the pause does not wait
for them.

A write of 0 lets requests go again as soon as the engine takes it, before
the write completes. The resume is bounded from the write's setup phase. The
write first crosses to ``clk``, the engine then spaces its first request as
if a request had entered the merge stage just before the take, so that a
whole GAP spacing passes, and the request reaches ``fab_req`` two cycles
after it enters. Debug requests take only idle slots, so every host request
in stage 1 in that time delays the resume by one more cycle. A larger GAP
therefore resumes later, and host traffic can only stretch the resume, never
cut it short. The specification gives the bound and a table of it for each
GAP in section 5.6.

PAUSE returns to 0 on ``presetn``, in the register file and in the engine,
which ends a pause. Through ``rst_n`` alone the register file keeps it, and
the replay sends it to the engine before DCE can be written again, so an
engine that was paused before the reset is paused after it. A disable
written during a pause does not finish. Its writes and its fence read wait
with the other requests, and DCST.IDLE stays 0 until PAUSE = 0 is taken and
they have completed. An enable written during a pause starts, and its first
read waits for the resume (specification, sections 5.4 and 7). Software that
disables the engine during a pause therefore clears PAUSE before it waits
for DCST.IDLE.

The next table gives what each release does with bit 2 of DBGCTL.

=============  ====================  ============================================================
Release        Register at 0x04C     Bit 2
=============  ====================  ============================================================
1.0, 1.1, 2.0  unmapped, reads 0     reads 0, a write has no effect and completes without wait
                                     states or ``apb_pslverr``
2.1            DBGCTL with GAP       reads 0 and is ignored by a write, which completes with wait
                                     states as a GAP write does
2.2            DBGCTL with GAP and   PAUSE, RW, reset 0 on ``presetn``
               PAUSE
=============  ====================  ============================================================

A release 2.1 part therefore never pauses. A write of PAUSE = 1 completes
there as usual and the engine goes on issuing requests, so software that
relies on the pause must detect release 2.2 first. It does so while the
engine is disabled and idle (DCE = 0 and DCST.IDLE = 1), where a pause holds
no request back. It writes DBGCTL with PAUSE = 1 and the GAP that it wants,
reads bit 2 back, and then writes PAUSE = 0 with the same GAP. Bit 2 reads 1
only on release 2.2. The GAP read-back of section 14.1 tells release 2.1
from the releases before it.

15.2 Scan chains
----------------

The two new registers are spare SDFHx1 flops. Each is stitched into the
chain of its clock in front of the GAP register beside it, as the next table
gives, with its SE on a ``scan_en`` leaf inverter by the rule of section
14.3.

=======================  ===================  ========  =====  ===============  ==========================
Register                 Spare flop           Clock     Chain  Flops before it  In front of
=======================  ===================  ========  =====  ===============  ==========================
``u_core_regs.pause_q``  ``spare_01_4_flop``  ``clk``   0      1,400            ``u_core_regs.gap_q[0]``
``u_regs.pause_q``       ``spare_00_5_flop``  ``pclk``  7      290              ``u_regs.gap_q[0]``
=======================  ===================  ========  =====  ===============  ==========================

Every scan flop has an inverting output, so each of the two chains grows by
one flop and changes polarity. Chain 0 now shifts out the complement of what
it took in, and chain 7 no longer does. The next table gives the chains of
both releases, traced in the final netlist by the project's scan chain
script. The longest chain has 1,479 flops, so a chain shifts out after 1,479
cycles at most.

=====  ========  ============  ============  ===============  ===============
Chain  Clock     Flops in 2.1  Flops in 2.2  Polarity in 2.1  Polarity in 2.2
=====  ========  ============  ============  ===============  ===============
0      ``clk``   1,478         1,479         non-inverting    inverting
1      ``clk``   1,472         1,472         non-inverting    non-inverting
2      ``clk``   1,472         1,472         non-inverting    non-inverting
3      ``clk``   1,477         1,477         inverting        inverting
4      ``clk``   1,472         1,472         non-inverting    non-inverting
5      ``clk``   1,472         1,472         non-inverting    non-inverting
6      ``clk``   1,472         1,472         non-inverting    non-inverting
7      ``pclk``  389           390           inverting        non-inverting
=====  ========  ============  ============  ===============  ===============

In release 2.2 all 10,706 scan flops are on the eight chains, the two spare
flops in use among them, and the 69 unused spare flops are counted apart.
The scan shift passed through every chain of the final netlist.

15.3 Spare cells left
---------------------

Release 2.2 uses 15 spare cells in six groups, beside the register file and
the core registers in the north-west of the core and along the way of the
engine's copy of PAUSE to the merge stage, as the next table gives. Each of
them is a functional cell from then on, and the spare report judges it by
its connections. The other 65 of the 71 groups are whole.

===========  ===================================  ==============================================
Group        Cells in use                         Use
===========  ===================================  ==============================================
00_4         INVx2, OAI21x1                       PAUSE in the data of the replay's DBGCTL step
                                                  (``u_regs.write_data_q[2]``)
00_5         SDFHx1, AOI22x1, NAND2x1             the register ``u_regs.pause_q`` with its load
                                                  and its reset from ``presetn``
00_5         INVx2, OAI21x1                       PAUSE in the APB read data
                                                  (``u_regs.prdata_q[2]``)
01_4         SDFHx1, AOI22x1, NAND2x1, NOR2x1     the register ``u_core_regs.pause_q`` with its
                                                  load and its reset from ``rst_n``
02_4, 05_4   BUFx2 in each                        repeaters of the engine's copy of PAUSE on its
                                                  way east
06_3         INVx2, NAND2x1                       PAUSE into the debug history at the merge stage
                                                  (``u_req.debug_history[1]``)
===========  ===================================  ==============================================

The next table gives the spare cells left by kind. The distance is the worst
over the rows from any point to the nearest unused cell of that kind, with
the point where it lies. Release 2.1's figures are the spare report's on its
final DEF (``fa14a23ea7be63df``). The 71 tie cells all stay in place, each
holding the unused inputs of its group.

=======  ===========  =====  ======  ==================  =============================
Cell     Release 2.1  Used   Unused  Distance, 2.1 (um)  Distance, 2.2 (um)
=======  ===========  =====  ======  ==================  =============================
INVx2    142          3      139     20.90               20.90 at (221.40, 49.27)
NAND2x1  71           3      68      21.33               26.95 at (4.32, 84.92)
NOR2x1   71           1      70      21.65               21.65 at (221.40, 49.01)
AOI21x1  71           0      71      22.14               22.14 at (4.32, 64.12)
OAI21x1  71           2      69      22.03               32.94 at (4.32, 78.97)
AOI22x1  71           2      69      22.09               26.41 at (4.32, 83.83)
BUFx2    71           2      69      21.68               22.27 at (93.96, 79.78)
SDFHx1   71           2      69      22.87               26.11 at (4.32, 84.11)
All      639          15     624
=======  ===========  =====  ======  ==================  =============================

No cell has moved, so every point of the rows still lies within 22.87 um of
a group, and the design plan's bound of 25 um holds as in release 2.1. The
nearest unused cell of a kind has moved away only in the north-west, where
the change took cells of those kinds from groups 00_4, 00_5 and 01_4. There
an OAI21x1 lies farther than the longest leg that the design plan allows
behind that gate within 5% of the period (section 6.5.3), and so does a
flop.

A later fix in metal only uses the spare cells as section 14.3 gives, on a
copy of release 2.2's routed database with the base layers frozen, and in
the following way.

1. The spare report of release 2.2's layout names every cell in use. A fix
   takes the nearest cell of the kind that the report gives as unused, in a
   whole group or in one of the six used groups alike, since only the inputs
   that a fix uses leave the tie net.
2. In the north-west, a term that would need an OAI21x1 is mapped onto
   kinds that lie nearer, and a leg longer than its driver allows, a new
   flop's included, is driven by an INVx2 or BUFx2, as release 2.2 repeated
   the engine's copy of PAUSE on its 50 um leg east.
3. A spare flop that becomes a register is excepted by name from the frozen
   clock trees in the fix's sign-off configuration, with its leaf and the
   reason, as release 2.2 does for its two. It changes the length and the
   polarity of its chain, and the table of section 15.2 goes with it.
4. Only the touched nets are routed again. Every other net keeps release
   2.2's wiring, as the wiring check of release 2.2 holds every net that its
   change does not touch to release 2.1's wiring.

15.4 Timing and views
---------------------

Run 080 built release 2.2 from a clean checkout and signed it off. Its
figures are given in the next table beside release 2.1's of run 073 (its
port figures from run 072). The port figures are the block's own timing on
sign-off's parasitics, equal to sign-off's port slack within 0.01 ps at
each corner and mode (hand-off of run 080). The timing models in
views/1g2_eco3 give them back within 0.5 ps (read-back of run 081).

=============================================  ==================  ==================
Item                                           Release 2.1         Release 2.2
=============================================  ==================  ==================
Setup at SS, ``func``, 833 ps                  +31.8 ps            +32.7 ps
Hold at FF                                     +9.2 ps             +9.2 ps
``clk`` arrival at SS / TT / FF                --                  207.6 / 155.9 /
                                                                   127.0 ps
``pclk`` arrival at SS / TT / FF               --                  121.8 / 93.1 /
                                                                   77.0 ps
Port registers' clock skew                     10.5 ps             10.5 ps of 41.7 ps
``hc_req_valid`` setup at SS, hold at FF       +228.3, +29.7 ps    +229.3, +29.7 ps
``fab_req_valid`` setup at SS, hold at FF      +151.7, +62.2 ps    +150.7, +62.2 ps
``apb_psel`` setup at SS, hold at FF           +4140.3 ps, --      +4140.7, +32.9 ps
``rst_n`` setup at SS, hold at FF              +43.4, +28.8 ps     +43.7, +28.9 ps
=============================================  ==================  ==================

The abstract views/1g2_eco3/orillia_dbc.lef equals release 2.1's byte for
byte, since no cell, pin or blockage moved. The arrival figures are
sign-off's clock arrival figures of each clock and corner in ``func``
(``clock_arrival_clk_func_SS_ns`` and the rest of its report). They were
not kept from run 073, so release 2.1's column is left empty there, and
release 2.1's hold figure of ``apb_psel`` was not given in its records.
The chip's clock tree balances to release 2.2 as it does to release 2.1
(section 13).

16 Errata
=========

The faults below are present in the releases that each row names. Release
2.3 mends E-1, release 2.4 mends E-2 to E-6 (section 18), and release 2.5
mends E-7 (section 19). Software that must run on a release with a fault
keeps to its workaround. The interface specification describes release 2.5.

=====  ===============================================  ==============================================
ID     Case                                             Effect and workaround
=====  ===============================================  ==============================================
E-1    An IN TD whose single packet spans nine or more  The TD never completes: the engine keeps at
       TRBs that need a transfer event (IOC set, or     most eight such records and frees them only as
       the TD's last TRB), or eight such TRBs followed  the packet is sent. Software gives IOC to at
       by a TRB of a type other than Normal or Link     most seven TRBs of a TD besides its last, or
                                                        splits the packet into TDs of eight TRBs or
                                                        fewer that need an event. Present in releases
                                                        1.0 to 2.2, mended in release 2.3.
E-2    A failed IN data read whose packet stands        HIT is set while the earlier packets wait in
       behind a packet that the port has accepted but   the port's queue, which HIT stops, so no packet
       not started, the usual case since reads run      and no Transfer event follows, for the failed
       ahead of the port                                TD and for an earlier TD, until HIT is cleared.
                                                        Software that finds HIT = 1 without a code 2
                                                        event disables the engine and enables it again
                                                        with its rings set up anew. Present in releases
                                                        1.0 to 2.3, mended in release 2.4.
E-3    HIT cleared after a failed IN read, by           The failed TD's packets that were queued
       CLEAR_FEATURE(ENDPOINT_HALT) to 0x81 or by       before the failed one are sent after the
       software's RW1C write                            clear, so the debug host takes them as the
                                                        start of its next transfer. The workaround of
                                                        E-2 also avoids this. Present in releases 1.0
                                                        to 2.3, mended in release 2.4.
E-4    An IN TD that opens with zero-length TRBs with   The events of those zero-length TRBs are never
       IOC = 1, right after a TD whose data read        written, and only the TD's later TRBs get
       failed                                           theirs. Software that has seen a code 2 event
                                                        counts the next TD's opening zero-length TRBs
                                                        as completed. Present in releases 1.0 to 2.3,
                                                        mended in release 2.4.
E-5    A disconnect and a reconnect without a bus       DCR and the device address stay set, and bulk
       reset on the chosen root port                    data moves with PED = 0: ``rx_ready[1]`` rises
                                                        and a queued IN packet starts within a few
                                                        cycles of the reconnect. The debug host drives
                                                        a bus reset after every connect, as USB asks,
                                                        before it moves data. Present in releases 1.0
                                                        to 2.3, mended in release 2.4.
E-6    GET_STATUS or GET_INTERFACE to interface 0 of    The request is answered with a STALL, where
       the configured device                            USB 3.2 asks for two bytes 0x00 0x00 and one
                                                        byte 0x00. The debug host's driver issues
                                                        neither request, or takes the STALL as those
                                                        answers. Present in releases 1.0 to 2.3,
                                                        mended in release 2.4.
E-7    An OUT packet shorter than 1024 bytes that       No Transfer event is written for the TD. Its
       ends exactly at the end of a TRB with ISP = 1    later TRBs get none either, IOC included, so
       and IOC = 0                                      software learns neither that the TD ended nor
                                                        how many bytes it holds. Software gives every
                                                        OUT TD a single TRB with ISP and IOC set, or
                                                        sets IOC on every TRB of an OUT TD, so that
                                                        the TRB where the data ends has IOC. Present
                                                        in releases 1.0 to 2.4, mended in release 2.5.
=====  ===============================================  ==============================================

17 Release 2.3: IN events beyond eight records
==============================================

Release 2.3 is release 2.2 with erratum E-1 mended, made as a functional ECO
in all layers on release 2.2's routed database. The IN transfer unit keeps
its eight event records for ordinary TDs and walks the ring a second time
for a packet that needs more (interface specification, section 6.6). The
ECO adds 1,746 cells in free sites beside the logic they join, 130 of them
new registers, removes the 680 cells of the logic that the change replaces,
and moves or resizes no cell that it keeps. It routes again the 2,987 nets
that the change touches and the 2,918 nets whose wires lay over a new cell's
pins, and every other net keeps release 2.2's wiring. The block takes
release 2.2's place in the chip with the same outline, pins, supply straps,
clocks, port budgets and resets, so sections 2 to 5, 7 to 9, 14.1 and 15.1
hold for it. The figures below are of the ECO's layout (final DEF with
SHA-256 prefix ``da785af1602fc17e``), built from a clean checkout in run 088
and equal to that of run 086.

17.1 IN transfers for software
------------------------------

On release 2.3 an IN TD completes whatever the number of TRBs in one packet
that need an event, zero-length and Link TRBs among them, and its events
keep the order, pointers, residuals and codes of the releases before it. A
TD with at most eight such TRBs in each packet is served as in release 2.2,
cycle for cycle at the ports. A packet with more costs one TRB read for each
128-byte line or Link TRB of its second walk, after the packet has been sent.
The interface specification bounds the time in which a TD ends. The second
walk reads again TRBs that the first walk has passed, so software must keep
to the xHCI rule that a TRB slot is written again only after a Transfer event
at or after it (interface specification, section 6.3).

The registers are those of release 2.2, and no field tells release 2.3 from
it. Software that must also run on releases 1.0 to 2.2 keeps to the
workaround of E-1, which release 2.3 serves unchanged. Software written for
release 2.3 alone may drop it, once the chipset's own revision has named the
release.

17.2 Scan chains
----------------

The 130 new registers are SDFHx1 scan flops on ``clk``, each clocked from
the leaf of its nearest neighbour and stitched into the chain of that
neighbour in front of it, with its SE on a ``scan_en`` leaf inverter by the
rule of section 14.3. No register is removed, so three chains grow. The next
table gives the chains of both releases, traced in the final netlist by the
project's scan chain script (run 088). The longest chain has 1,580 flops, so
a chain shifts out after 1,580 cycles at most.

=====  ========  ============  ============  ===============  ===============
Chain  Clock     Flops in 2.2  Flops in 2.3  Polarity in 2.2  Polarity in 2.3
=====  ========  ============  ============  ===============  ===============
0      ``clk``   1,479         1,580         inverting        non-inverting
1      ``clk``   1,472         1,500         non-inverting    non-inverting
2      ``clk``   1,472         1,473         non-inverting    inverting
3      ``clk``   1,477         1,477         inverting        inverting
4      ``clk``   1,472         1,472         non-inverting    non-inverting
5      ``clk``   1,472         1,472         non-inverting    non-inverting
6      ``clk``   1,472         1,472         non-inverting    non-inverting
7      ``pclk``  390           390           non-inverting    non-inverting
=====  ========  ============  ============  ===============  ===============

In release 2.3 all 10,836 scan flops are on the eight chains, and the 69
unused spare flops are counted apart. The scan shift passed through every
chain of the final netlist.

17.3 Cells and spare cells
--------------------------

The new cells stand beside the IN transfer unit's registers, the ring walker
and the reset tree that feeds them. The next table gives what the ECO added
and removed.

======================================  =====
Cells                                   Count
======================================  =====
Logic of the changed cones              1,198
New registers (SDFHx1)                  130
Reset and tree repeaters                49
Timing repair                           369
Removed, all combinational              680
Kept cells moved or resized             0
======================================  =====

The 75 squares of 10 um that hold a new or a removed cell were 41.9% full
before the change and are 43.6% full after it, and the block's utilization
goes from 57.0% to 57.5%. No spare cell is used, so section 15.3 holds for
release 2.3: 65 of the 71 groups are whole, and the nearest unused cell of
each kind lies where it did in release 2.2. A later fix in metal only uses
them as section 14.3 gives, on a copy of release 2.3's routed database.

17.4 Timing and views
---------------------

Run 088 built release 2.3 from a clean checkout and signed it off. Its
figures are given in the next table beside release 2.2's of run 080. The
port figures are the block's own timing on sign-off's parasitics, equal to
sign-off's port slack within 0.01 ps at each corner and mode (hand-off of
run 088). The timing models in views/1g2_eco4 give them back within 0.5 ps
(read-back of run 090).

=============================================  ==================  ==================
Item                                           Release 2.2         Release 2.3
=============================================  ==================  ==================
Setup at SS, ``func``, 833 ps                  +32.7 ps            +18.8 ps
Hold at FF                                     +9.2 ps             +9.3 ps
``clk`` arrival at SS / TT / FF                207.6 / 155.9 /     212.4 / 159.4 /
                                               127.0 ps            129.8 ps
``pclk`` arrival at SS / TT / FF               121.8 / 93.1 /      121.8 / 93.1 /
                                               77.0 ps             77.0 ps
Port registers' clock skew                     10.5 ps of 41.7 ps  11.9 ps of 41.7 ps
``hc_req_valid`` setup at SS, hold at FF       +229.3, +29.7 ps    +228.3, +28.8 ps
``fab_req_valid`` setup at SS, hold at FF      +150.7, +62.2 ps    +154.2, +61.2 ps
``apb_psel`` setup at SS, hold at FF           +4140.7, +32.9 ps   +4140.3, +32.8 ps
``rst_n`` setup at SS, hold at FF              +43.7, +28.9 ps     +28.8, +29.5 ps
=============================================  ==================  ==================

The abstract views/1g2_eco4/orillia_dbc.lef equals release 2.2's byte for
byte, since no pin or blockage moved and the new cells lie inside the core.
The ``clk`` arrival figures lie 2.8 to 4.8 ps above release 2.2's, and 27
leaves of that tree gained a register and were routed again. The chip's
clock tree balances to release 2.3 as it does to release 2.2 (section 13),
with those figures. The reset paths lost about half
their margin to the gates of the new registers (runs/029_eco4.rst), and
``rst_n`` stays one signal released on the same edge in all three blocks.

18 Release 2.4: failed IN reads, reconnect and interface requests
==================================================================

Release 2.4 is release 2.3 with errata E-2 to E-6 mended (section 16). It is
a new run of the grade's flow, the one that made release 2.0, on the RTL
with the patches of releases 2.1 to 2.4, since a functional ECO on release
2.3's routed database did not close timing (runs/031_eco5.rst). The
block takes release 2.3's place in the chip with the same outline, pins,
supply straps, port budgets and resets, and its abstract equals release
2.3's byte for byte, so sections 2, 3, 5, 7 to 9, 14.1 and 15.1 hold for
it. Its cells, clock trees, scan chains and wiring are new. It has no spare
cells, so a later fix in metal only has none of the groups of section 14.3
to draw on. The figures below are of the final layout with SHA-256 prefix
``58f34fd65a2e0fb7``, signed off in run 099 and built again from a clean
checkout in run 100.

18.1 Behaviour for software
---------------------------

The registers are those of release 2.2, and no field tells release 2.4 from
releases 2.2 and 2.3. The changes that software and the debug host see are
given below (interface specification, sections 6.4 to 6.8).

=====  ==========================================================================
ID     Release 2.4
=====  ==========================================================================
E-2    After a failed IN data read, the packets before the failed one, of its TD
       and of earlier TDs, are sent with their events, then the TD's last TRB
       gets its code 2 event and HIT is set. The halt follows the last beat of
       the last earlier packet by 5 cycles.
E-3    No packet of the failed TD is sent after HIT is set, whether HIT is
       cleared by CLEAR_FEATURE(ENDPOINT_HALT) or by the RW1C write.
E-4    Zero-length TRBs that open the TD after a failed one keep their events,
       which follow the code 2 event in ring order while HIT is still 1.
E-5    A disconnect clears PED, DCR and the device address and keeps DRC, HOT
       and HIT. ``rx_ready[1]`` stays 0 and no bulk IN packet starts until a
       bus reset has ended and the device is configured again.
E-6    GET_STATUS to interface 0 answers 0x00 0x00 and GET_INTERFACE to
       interface 0 answers 0x00 while DCR = 1. Other interfaces, and both
       requests while DCR = 0, get a STALL.
=====  ==========================================================================

Software written for releases 1.0 to 2.3 runs on release 2.4 unchanged. The
workarounds of E-2 to E-6 are no longer needed there.

18.2 Scan chains
----------------

The scan chains are stitched anew by location, as in release 2.0, into seven
chains of ``clk`` and one of ``pclk``. The next table gives them beside release
2.3's, traced in the final netlist by the project's scan chain script (run
099). All 10,837 scan flops are on the eight chains, and the longest chain
shifts out after 1,496 cycles.

=====  ========  ============  ============  ===============  ===============
Chain  Clock     Flops in 2.3  Flops in 2.4  Polarity in 2.3  Polarity in 2.4
=====  ========  ============  ============  ===============  ===============
0      ``clk``   1,580         1,496         non-inverting    non-inverting
1      ``clk``   1,500         1,492         non-inverting    non-inverting
2      ``clk``   1,473         1,492         inverting        non-inverting
3      ``clk``   1,477         1,491         inverting        inverting
4      ``clk``   1,472         1,492         non-inverting    non-inverting
5      ``clk``   1,472         1,492         non-inverting    non-inverting
6      ``clk``   1,472         1,492         non-inverting    non-inverting
7      ``pclk``  390           390           non-inverting    non-inverting
=====  ========  ============  ============  ===============  ===============

The scan shift passed 256 bits through every chain of the final netlist.
The chip's test program takes the new chain contents from the final
netlist, since the order of the flops on each chain is new.

18.3 Timing and views
---------------------

Run 099 signed release 2.4 off, and its figures are given in the next table
beside release 2.3's of run 088. The port figures are the block's own timing
on sign-off's parasitics, equal to sign-off's port slack within 0.01 ps at
each corner and mode (hand-off of run 098). The timing models in
views/1g2_eco5 give them back within 0.6 ps (read-back of run 101).

=============================================  ==================  ==================
Item                                           Release 2.3         Release 2.4
=============================================  ==================  ==================
Setup at SS, ``func``, 833 ps                  +18.8 ps            +19.6 ps
Hold at FF                                     +9.3 ps             +10.2 ps
``clk`` arrival at SS / TT / FF                212.4 / 159.4 /     224.0 / 170.1 /
                                               129.8 ps            140.2 ps
``pclk`` arrival at SS / TT / FF               121.8 / 93.1 /      124.3 / 95.1 /
                                               77.0 ps             78.6 ps
Port registers' clock skew                     11.9 ps of 41.7 ps  10.5 ps of 41.7 ps
``hc_req_valid`` setup at SS, hold at FF       +228.3, +28.8 ps    +209.5, +35.1 ps
``fab_req_valid`` setup at SS, hold at FF      +154.2, +61.2 ps    +153.4, +56.4 ps
``apb_psel`` setup at SS, hold at FF           +4140.3, +32.8 ps   +4022.1, +25.3 ps
``rst_n`` setup at SS, hold at FF              +28.8, +29.5 ps     +25.3, +38.6 ps
=============================================  ==================  ==================

The abstract views/1g2_eco5/orillia_dbc.lef equals release 2.3's byte for
byte. The ``clk`` tree is new, and its mean arrival lies 11.6 ps above
release 2.3's at SS and 10.4 ps above at FF, so the chip's clock tree is
balanced to release 2.4's views, as section 13 gives for the grade, and not
to release 2.3's. The project's hold check across clock
edges gives +11.0 ps on ``clk`` and +17.0 ps on ``pclk`` at FF for every
edge from an ideal one to that of BUFx2_ASAP7_75t_R, and +18.9 ps at the
register files' inputs, so the clock ports take the same edges as in
section 13.1. The reset paths use 207.8 of the 233.1 ps that ``rst_n`` has
from its pin at SS (run 101).

19 Release 2.5: ISP events of short OUT packets
===============================================

Release 2.5 is release 2.4 with erratum E-7 mended (section 16). It is a new
run of the grade's flow on the RTL with the patches of releases 2.1 to 2.5,
since release 2.4 has no spare cells, with one stage more between the ECO
and the fillers that moves five cells of three host-path bits back onto
their paths and sizes one bus buffer up (runs/033_release_2_5.rst). The
block takes release 2.4's place in the chip with the same outline, pins,
supply straps, port budgets and resets, and its abstract equals release
2.4's byte for byte, so sections 2, 3, 5, 7 to 9, 14.1 and 15.1 hold for
it. Its cells, clock trees, scan chains and wiring are new, and it has no
spare cells. The figures below are of the final layout with SHA-256 prefix
``c207d18be91ec346``, signed off in run 113 and built again from a clean
checkout in run 114.

19.1 Behaviour for software
---------------------------

The registers are those of release 2.2, and no field tells release 2.5 from
releases 2.2 to 2.4. Where a packet shorter than 1024 bytes ends an OUT TD
exactly at the end of a TRB with ISP, that TRB gets a Transfer event with
residual 0 and code 1, as the interface specification gives in section
6.5. A TD of one TRB that such a packet fills exactly also gets that event
when the TRB has ISP without IOC. Every other OUT and IN outcome is that of
release 2.4.

Software written for releases 1.0 to 2.4 runs on release 2.5 unchanged. It
may see one event more for an OUT TD whose TRBs have ISP, where release 2.4
gave none. The workaround of E-7 is no longer needed on release 2.5.

19.2 Scan chains
----------------

The scan chains are stitched anew by location into seven chains of ``clk``
and one of ``pclk``, with the lengths and polarities of release 2.4's: chain
0 has 1,496 flops, chain 3 1,491 and inverts, chains 1, 2 and 4 to 6 have
1,492 each and chain 7 on ``pclk`` has 390 (project's scan chain script, run
112). All 10,837 scan flops are on the eight chains, and the scan shift
passed 256 bits through every chain of the final netlist. The order of the
flops on each chain is new, so the chip's test program takes the chain
contents from the final netlist.

19.3 Timing and views
---------------------

Run 113 signed release 2.5 off, and its figures are given in the next table
beside release 2.4's of run 099. The port figures are the block's own timing
on sign-off's parasitics, equal to sign-off's port slack within 0.01 ps at
each corner and mode (hand-off of run 111). The timing models in
views/1g2_eco6 give them back within 0.5 ps (read-back of run 111).

=============================================  ==================  ==================
Item                                           Release 2.4         Release 2.5
=============================================  ==================  ==================
Setup at SS, ``func``, 833 ps                  +19.6 ps            +26.7 ps
Hold at FF                                     +10.2 ps            +10.0 ps
``clk`` arrival at SS / TT / FF                224.0 / 170.1 /     218.6 / 164.1 /
                                               140.2 ps            133.9 ps
``pclk`` arrival at SS / TT / FF               124.3 / 95.1 /      123.7 / 94.3 /
                                               78.6 ps             77.6 ps
Port registers' clock skew                     10.5 ps of 41.7 ps  7.3 ps of 41.7 ps
``hc_req_valid`` setup at SS, hold at FF       +209.5, +35.1 ps    +245.4, +26.5 ps
``fab_req_valid`` setup at SS, hold at FF      +153.4, +56.4 ps    +141.2, +63.5 ps
``apb_psel`` setup at SS, hold at FF           +4022.1, +25.3 ps   +4088.4, +14.2 ps
``rst_n`` setup at SS, hold at FF              +25.3, +38.6 ps     +33.4, +40.2 ps
=============================================  ==================  ==================

The abstract views/1g2_eco6/orillia_dbc.lef equals release 2.4's byte for
byte. The ``clk`` tree is new, and its mean arrival lies 5.4 ps below
release 2.4's at SS and 6.3 ps below at FF, so the chip's clock tree is
balanced to release 2.5's views, as section 13 gives for the grade. The
project's hold check across clock edges gives +10.5 ps on ``clk`` and +11.8
ps on ``pclk`` at FF for every edge from an ideal one to that of
BUFx2_ASAP7_75t_R, and +16.6 ps at the register files' inputs, so the clock
ports take the same edges as in section 13.1. The reset paths use 200.5 of
the 233.9 ps that ``rst_n`` has from its pin at SS (run 112).

The model sessions, which leave the driving cell off every input, read
-1.7 ps at FF and -2.7 ps at SS, where release 2.4's read +7.5 and +26.0
ps. The misses are the scan inputs ``scan_in[0]`` and ``scan_in[1]`` into
the first flops of chains 0 and 1, driven by an ideal data edge, which the
port budgets of section 7 exclude, as section 13.1 gives. With BUFx2_ASAP7_75t_R on every input,
sign-off's hold is +10.0 ps at FF.

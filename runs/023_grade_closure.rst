.. ----------------------------------------------------------------------------
.. 023_grade_closure.rst : the 1.2 GHz grade's layout, runs 052 to 064
.. ----------------------------------------------------------------------------

==============================================
Closing the 1.2 GHz grade: runs 052 to 064
==============================================

1 Starting point
================

Run 051 (record 022) timed release 1.1's layout at 833 ps and found four
classes near -120 ps: the core reset, the 64-bit pointer increments, the tag
busy bits into the offered tag and the event counters. Each run below is
``make gds-1g2`` with the grade's constraints, so synthesis and every repair
aim at 833 ps, and only the grade's settings (tools/synth_1g2.tcl,
flow/settings_1g2.tcl) change between runs. The RTL is release 1.1's. No
RTL patch was needed, because no class stayed failing after implementation.

2 Runs
======

Run 052 (commit 82702a3) ran release 1.0's flow with the grade's
constraints alone. With synthesis and every repair aiming at 833 ps, the
pointer, tag and counter classes closed with +25 ps or more, and the SLVT
share rose from 3.2% to 7.4%. The reset class remained the worst: ``rst_n`` still ran
through the data cones, and 804 endpoints had less than 50 ps of slack, the
worst +6.6 ps. Sign-off's slack and electrical checks passed.

Run 053 added the reset gates of synthesis. ``rst_n`` and ``presetn`` are
named as the resets, and each register with a synchronous reset gets one
AND or OR before its data pin (796 AND2 and 6 OR2 on ``rst_n``). Setup after the clock
tree rose from -166.3 to -12.7 ps before repair. The run is not used
further, because its later stages took up a settings change made while it
ran.

Run 054 (commit 0d2f9b3) added the reset tree of flow/reset_tree.tcl and
hold repair for an ideal clock edge. After global placement the script
takes out the buffers and inverters that synthesis and placement had put on
the reset net, splits the 797 loads in halves across their wider span into
groups of at most 16, and puts one LVT buffer at the centre of each group,
with groups of 8 above. The tree has 73 buffers in three levels below the
port buffer, and six loads that saw the reset inverted share one inverter.
Each mode is also timed with an ideal edge at ``clk`` and ``pclk`` from the
clock tree on, so hold is repaired for both ends of the range of edges. The
reset class rose to +21.3 ps at sign-off, but the electrical check failed:
nine scan-enable pins in shift at SS had a slew of 346 ps against 320 ps,
all on one INVx1 of the scan_en tree over eight SE pins.

Run 055 held back 40% of each slew limit at placement in place of 20%. The
same net failed again at 348 ps. The stages' timer reads about 30 ps on
that net under the case analysis of ``scan_en`` with both corners loaded,
so no later repair can see it. A script that sized the tree in the ECO
stage by that timer's slews therefore changed nothing (run 057), and was
dropped. Sign-off's setup rose to +33.5 ps.

Run 056 (commit 7cbc21d) took the east output drivers and column rules of
the grade's bus plan: BUFx4 LVT port buffers and INVx2 LVT inverters behind
the register at the 212 east outputs, and the host-path column groups drawn
again after each repair round. The bus report (router's extraction) showed
four departures: three bus nets added by the ECO's own repair were never
sized for their wire, and ten east inputs each had five BUFx2 hold buffers
where the plan allows four.

Run 057 let hold repair use the kit's delay cells HB1xp67 to HB4xp67 (RVT),
added the ECO's new nets to the buses before driver sizing, and kept a
quarter of each length in hand when sizing. The east inputs then held at
most four hold cells, but the stage resized 305 drivers where it had
resized 136, and eleven west-to-centre bits ran over their cell-to-cell
length through an inverter 17 to 31 um east of the west column.

Run 058 (commit a9372ac) went back to a tenth in hand and built every
inverter of the scan_en tree at drive 2 at least (78 sized up). Sign-off's
slack and electrical checks passed and the bus report passed, but its
abstract showed that the pin placer had followed the grade's netlist:
1,041 of 1,159 pins stood elsewhere than in release 1.1.

Run 059 (commit e57e9e9) took every signal pin, its layer and shape from
release 1.1's abstract (views/orillia_dbc.lef) in place of the pin placer,
and the floorplan's pins then equalled release 1.1's final DEF, 1,157 of
1,157. With those pins, 24 east inputs (``fab_cpl_data`` and
``fab_cpl_tag``) missed setup at sign-off by up to 18.9 ps. Hold repair at
global route had padded them with delay cells, an HB4xp67 of 120 ps at SS
among them, on a router estimate of +2.0 ps, and the extracted wires took
19 ps more.

Run 060 kept 20 ps of setup slack on every path that hold repair pads
(``-setup_margin 20``). One endpoint still missed, by 0.6 ps at sign-off
(``fab_cpl_data[96]``), and the ECO's setup repair changed nothing: it does
not size cells that are locked, and the ECO stage locked every start cell
before repair. Run 061 locked them only after repair. Repair then sized two
gates on the router's extraction, but the ECO's hold repair and rerouting
took the gain back, and ``fab_cpl_data[109]`` missed by 0.6 ps at sign-off.
Its hold at FF had +60.2 ps, against an HB4xp67 of 51 ps that hold repair
had put in at the clock tree stage on placement estimates.

Run 062 added flow/delay_trim.tcl to the ECO stage. On each endpoint with
less than 5 ps of setup at SS, every HB2 to HB4 delay cell of its worst path
steps down one size at a time, and a step is taken back if the endpoint's
hold in any fast scene falls under 8 ps. On run 061's database the script
took setup from -2.9 to +5.9 ps in 12 steps on 12 endpoints, with hold at
+10.1 ps unchanged. In run 062 itself it stepped six cells down, and
sign-off's setup slack came to +0.7 ps.

Run 063 signed off run 062's layout in full (``make signoff-1g2
SIGNOFF_ARGS=--record``, commit f16bccb): SIGNOFF PASS with 30 checks. Two
of the project's checks failed on it. The bus report found one completion
control bit (``u_cpl.divert_tag[1]`` to ``u_cpl.hc_cpl_tag[1]``) at 137.8 um
from cell to cell against 128.2 um, through an inverter pair whose first
cell stood 9.4 um east of the centre column. The floorplan check read a
starting utilization of 53.55%, outside 52.5 to 53.5%: with the outline
fixed, the reset gates of both resets had added 1,227 cells to the
netlist. CI, which runs that check on the placed grade, failed on it too.

Run 064 (commit a6e3afe) keeps the reset gates for ``rst_n`` alone. The
APB registers keep ``presetn`` in their logic, which its 5 ns budget
allows, the netlist has 43,848 cells, and the starting utilization is
53.4%. Its layout is the grade's layout: sign-off's setup slack is
+32.5 ps, hold +9.1 ps, and the bus report passes.

3 Results
=========

The next table gives the worst setup slack of each class in ``func`` at SS,
from sign-off's parasitics, before and after. A class that has no endpoint
within 50 ps of the limit is shown as over +50.

=========  ============  ============  ============  ============  ============
Class      Run 051 (ps)  Run 052 (ps)  Run 054 (ps)  Run 062 (ps)  Run 064 (ps)
=========  ============  ============  ============  ============  ============
reset      -122.6        +6.6          +21.3         +24.1         +38.6
pointer    -120.3        over +50      over +50      +49.7         over +50
tags       -117.6        over +50      over +50      over +50      over +50
counter    -115.4        +25.0         +43.9         +38.4         over +50
south      -82.2         +32.4         +37.8         +38.3         +48.1
packet     -67.7         +36.2         over +50      over +50      over +50
engine     -39.6         over +50      over +50      over +50      over +50
host       +39.4         over +50      +47.7         +0.7          +32.5
=========  ============  ============  ============  ============  ============

The next table follows the flow and sign-off figures of each run. Flow
figures are the finish stage's worst over every scene it times, sign-off's
come from its slack and electrical checks.

=====  ==========  ==========  ==========  ==========  ===========  ==========  =============
Run    Flow setup  Flow hold   Sign-off    Sign-off    Electrical   SLVT share  Bus report
       (ps)        (ps)        setup (ps)  hold (ps)
=====  ==========  ==========  ==========  ==========  ===========  ==========  =============
052    +7.0        +11.7       +6.6        +11.0       pass         7.4%        5 departures
054    +19.8       +8.8        +11.5       +8.5        fail (9)
055    +28.6       +9.9        +33.5       +7.2        fail (9)
056    +26.2       +9.5                                                         4 departures
057    +28.6       +9.9                                                         2 departures
058    +22.2       +9.7        +29.6       +9.0        pass         8.3%        pass
059    -21.7       +10.1       -18.9       +9.9        pass
060    -1.7        +8.4        -0.6        +8.0        pass
061    -2.9        +10.1       -0.6        +9.9        pass
062    -0.0        +10.1       +0.7        +9.9        pass                     1 departure
064    +27.6       +10.2       +32.5       +9.1        pass         6.7%        pass
=====  ==========  ==========  ==========  ==========  ===========  ==========  =============

Run 052's bus report was read on its sign-off parasitics, run 062's in the
project's checks of run 063, and the others' on the router's extraction of
the final DEF. Run 064 has 53,280 cells, of which 3,544 are SLVT, against
the limit of 35%.

4 Not checked
=============

Runs 053, 056 and 057 had no sign-off run, and runs 052 to 062 and 064
had sign-off's slack and electrical checks alone. The hold figures of the
flow cover the ideal edge from run 054 on. The reset gates of ``rst_n``
cost 870 cells in synthesis (43,848 against 42,978 in run 052). Moving the
reset gates changes no function, and sign-off's equivalence and RTL checks
of run 067 prove the netlist against the RTL; no RTL patch was made.

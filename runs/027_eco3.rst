.. ----------------------------------------------------------------------------
.. 027_eco3.rst : release 2.2's metal-only ECO on release 2.1, runs 076 to 079
.. ----------------------------------------------------------------------------

==============================================
Metal-only ECO of release 2.2: runs 076 to 079
==============================================

1 Change
========

Release 2.2 adds PAUSE (DBGCTL bit 2) to the 1.2 GHz grade. The RTL patch
eco/eco3/rtl.patch (7944111) adds ``u_regs.pause_q`` in ``pclk``, its core
copy ``u_core_regs.pause_q`` in ``clk``, carried by the DBGCTL step of the
register replay, and one term in ``u_req``: while the core copy is 1, bit 1
of the debug history is held at 1. ``insert_allowed`` then falls one edge
later and the GAP spacing count is loaded again in every cycle, so PAUSE
enters one register ahead of ``insert_allowed`` and leaves its cone and the
merge select as they were. The model and bench patches (e74fdc1, f1162cb)
were written from the interface specification, section 5.6 (a049a48).

The layout change is flow/eco3.tcl on a copy of release 2.1's final layout
(final DEF fa14a23ea7be63df, fillers included) and changes wires and vias
only. ``scripts/eco3_map.py`` compares the fresh synthesis of the RTL with
both patches with release 2.1's synthesis endpoint by endpoint, proves the
nets it reuses equal to what they stand for, and maps the changed cones onto
the nearest spare cells. The touched nets are routed in a session that holds
every other net as a special net, and their wiring is spliced into the
patched DEF (``scripts/splice_nets.py``), because a plain incremental route
moved 44 nets that the change does not touch.

2 Runs
======

Run 076 ran ``make function-eco3`` (lock, design, bench, coverage and
mutants on the RTL with both patches) on commit 004e6c3 in 277 s.

Run 077 ran sign-off's other mutant draws (``--only mutants --seed`` 2, 3
and 4) on the RTL with both patches, first with the bench of e74fdc1 and
then with the tests of eco/eco3/tb_tests.patch (f1162cb), in 316 to 457 s a
draw.

Run 078 ran ``make eco3`` on commit edacadd (2 min 10 s with six threads)
and then sign-off with ``--only frozen,equiv,rtl,slack,electrical,antenna``
on its layout (final DEF 287a420951312e31, netlist fd236d203d41d519) in
10 min 46 s, and the path classes with sign-off's parasitics of the layout.

Run 079 ran, on the layout of run 078 in the working build, ``make
views-eco3`` (13 min 5 s), ``make read-views-eco3``, ``make
check-pins-eco3`` and their fault runs, and the project's checks with the
variables of ``make signoff-eco3`` (23 min 15 s, fault runs 18 min 37 s, on
two threads, at commit be9fa99).

3 Results
=========

The bench and the mutants of runs 076 and 077 are given in the next table.

========================================  =============================  =============================
Figure                                    Release 2.1 (run 073)          Release 2.2 (runs 076, 077)
========================================  =============================  =============================
IN, OUT at GAP = 0                        35.96, 21.36 Gb/s              35.96, 21.36 Gb/s
Spacing at GAP 0 to 3, across changes     4, 8, 16, 32; 4 cycles         4, 8, 16, 32; 4 cycles
Pauses, requests while paused             --                             16, 0
Worst resume, resumes over the bound      --                             56 cycles, 0
Host-path latency, spread                 3, 0                           3, 0
Coverage                                  98.9% lines, 98.6% branches    98.9% lines, 98.6% branches
Mutants, sign-off's draw                  30 of 30, 19 of 20             30 of 30, 19 of 20
Mutants, draws 2, 3 and 4                 28, 24, 22 of 30               30, 27, 28 of 30
========================================  =============================  =============================

The mapping of run 078 proved 14,249 endpoints equal between the two
syntheses and found three changed (``u_regs.prdata_q[2]``,
``u_regs.write_data_q[2]``, ``u_req.debug_history[1]``) and two new
registers. After the edits, all 14,254 endpoints of the patched layout were
proved equal to the fresh synthesis. The next table gives the 15 spare cells
that the change uses.

=========  ==================================  ==================================================
Group      Cells                               Function
=========  ==================================  ==================================================
00_5       SDFHx1, NAND2x1, AOI22x1            ``u_regs.pause_q``, on ``clknet_leaf_4_pclk``
00_5       OAI21x1, INVx2                      DBGCTL bit 2 into ``u_regs.prdata_q[2]``
00_4       OAI21x1, INVx2                      PAUSE into the replay word, ``u_regs.write_data_q[2]``
01_4       SDFHx1, AOI22x1, NAND2x1, NOR2x1    ``u_core_regs.pause_q``, on ``clknet_leaf_30_clk``
06_3       INVx2, NAND2x1                      PAUSE into ``u_req.debug_history[1]``
02_4       BUFx2                               repeater on the core copy's 111 um net to ``u_req``
05_4       BUFx2                               repeater on the same net
=========  ==================================  ==================================================

Sign-off's frozen check found 0 cells added, removed, resized or moved and
41 nets rerouted, and failed only on the two spare flops that now join
clock trees, which the configuration then excepted by name (d036567).
Equivalence, the RTL check, slack and the electrical check passed, with the
two spare flops paired to the new registers under their own names. The
wiring comparison found 55,672 untouched nets with release 2.1's wiring and
0 moved, and its fault run fails. DRC after the route and on the spliced
layout, and antenna violations, were 0.

The path classes with sign-off's parasitics of each layout are given in the
next table, in ps. Release 2.1's column was taken again from run 073's
parasitics and equals that run's figures.

=====================================  =================  =================
Path class                             Release 2.1        Release 2.2
=====================================  =================  =================
All setup, ``func`` at SS              +31.8              +32.7
East inputs                            +31.8              +32.7
Reset                                  +37.4              +37.2
South                                  +47.4              +48.3
Shift setup                            +549.2             +548.4
Hold at FF, both modes                 +9.2               +9.2
Reset hold at FF                       +29.1              +29.1
Merge stage (``merge_valid``)          +241.2             +240.9
Merge select, from ``insert_allowed``  +287.7             +287.7
``insert_allowed``, its own path       +237.9             +237.9
PAUSE to ``debug_history[1]``          --                 +361.9
=====================================  =================  =================

The inputs gain 0.9 ps because the new clock sinks move the port budgets'
reference register (225.5 to 224.6 ps), as in release 2.1. The reset class
loses 0.2 ps because the core copy's reset NOR2 adds 3 fF to ``net12808``,
which ``u_core_regs.u_status.req_q`` also takes. The merge stage loses 0.3
ps to coupling from a new wire beside it. ``insert_allowed`` and the merge
select keep their slack exactly.

Run 079 gave views whose abstract equals release 2.1's byte for byte (1,159
of 1,159 pins), a read-back of 16 of 16 port figures within 0.5 ps of the
block's own slack (limit 2.0 ps), and both fault runs failing as they must.
The eleven project checks passed and the nine fault runs failed as they
must. Chain 0 now holds 1,479 flops and inverts, and chain 7 holds 390 and no
longer inverts. The clock trees gained one sink each (``clk`` 10,356,
``pclk`` 390). The four-state run after reset kept 37 control outputs known
on the RTL with both patches and 29 on the final netlist.

4 Open items
============

* Four kinds of spare cell are now farther than 25 um from the north-west
  corner of the core, where groups 00_4, 00_5 and 01_4 were used: OAI21x1
  32.9 um, NAND2x1 27.0 um, AOI22x1 26.4 um and SDFHx1 26.1 um. A later fix
  there must repeat the leg or map onto a nearer kind.
* The edited read-data net ``_027080_`` (``pclk``) runs 31.6 um from its
  driver, over the 29 um leg that the plan sets for the 833 ps clock. It was
  32 um long before the change.
* The bench's upper resume bound uses the 4-cycle take of a simulation
  without delays, one cycle tighter than the specification's 5-cycle bound,
  which allows for a synchronizer that misses an edge. A netlist run with
  delays could take the fifth cycle.

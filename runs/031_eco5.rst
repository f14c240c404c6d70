.. ----------------------------------------------------------------------------
.. 031_eco5.rst : release 2.4's functional ECO on release 2.3, runs 092 to 096
.. ----------------------------------------------------------------------------

================================================
Functional ECO of release 2.4: runs 092 to 096
================================================

1 Change
========

The RTL patch eco/eco5/rtl.patch (13a43e3) mends five faults of release 2.3
in three modules. In the IN transfer unit a failed slot is dropped, and HIT
set, only once every earlier packet has been sent, and a record made at
packet position zero before the TD has a packet of its own is ready at once
(new register ``u_ring.u_in.td_has_packet``). The receive ready and the
transmit queue's enable gain a PED term, a disconnect clears DCR and the
device address, and the control endpoint answers GET_STATUS and
GET_INTERFACE to interface 0 while configured. One register is added and
none is removed.

``make eco5`` worked on copies of release 2.3's routed database, final DEF
(``da785af1602fc17e``) and final netlist (``ec9c6aac4ffb711c``). The edit
script compares that netlist with the synthesis of the RTL with the four
patches (0ac9522 lets it take a layout's netlist, with the two PAUSE
registers that release 2.2 made from spare flops named as registers). Its
edit list was the same in every run, as the next table gives.

==========================================================  ==================================
Item                                                        Figure
==========================================================  ==================================
Endpoints proved unchanged                                  14,303
Endpoints changed                                           81 (33 in ``u_ring.u_in``, 30 in
                                                            ``u_mux.u_transmit``, 13 in
                                                            ``u_mux.u_control``, 5 in ``u_mux``)
Registers added, removed                                    1, 0
Shared nets mended in place                                 3 (net4109 and eco4_net_040108
                                                            with 361 and 571 endpoints
                                                            behind them), 886 of the 962
                                                            endpoints behind the three proved
Endpoints rebuilt whole                                     76 (51 of them where a mend was
                                                            not proved)
Cells in the edit list                                      373 (335 logic, 1 SDFHx1, 13 reset
                                                            tree buffers, 24 root repeaters)
Cells of replaced logic removed                             216
==========================================================  ==================================

The new register stands in a ``clk`` chain in front of
``u_ring.u_in.record_pointer[1][5]``, on clknet_leaf_53_clk, with its test
enable from rebuffer1145 (23 loads), and every new reset gate takes the
reset from a new buffer on the reset tree, as in release 2.3.

2 Runs
======

Runs 092 to 096 are ``make eco5`` on the working build, each after the flow
change that section 3 gives. The flow of run 093 is commit 08e82b7, and
that of run 096 is 53dc2f6. Runs 092 and 095 were followed by ``signoff run
signoff/orillia_dbc_1g2_eco5.toml --only slack,electrical``. Run 096 was
stopped in its third repair round when the release moved to the grade's
full flow (6f41bdc), so it left no final layout and has no sign-off figure.

Run 092 also ran again the ECO stages of releases 2.1, 2.2 and 2.3 whose
inputs hold the edit script. Their edit lists and reports stayed the same
byte for byte, and so did their final DEFs (``fa14a23ea7be63df``,
``287a420951312e31``, ``da785af1602fc17e``). Before it, release 2.3's final
netlist against the synthesis of its own RTL gave 14,384 endpoints proved
and none changed, so an empty change gives an empty edit list.

The path classes of section 4 come from ``scripts/path_groups.tcl`` and
``scripts/path_classes.tcl`` on sign-off's parasitics: run 095's from its
slack run, and release 2.3's from ``signoff run
signoff/orillia_dbc_1g2_eco4.toml --only parasitics`` on its final DEF as
rebuilt byte for byte in the same build.

3 Attempts
==========

The five attempts differ in which nets of release 2.3 repair may buffer and
in how the new pins join them. The next table gives the setup slack at SS
in ``func``: the flow's own after placement and after routing and repair,
and sign-off's where it ran.

=====  ============================================  =====  =======  ========  ==========  ==========  ===========
Run    Method                                        Cells  Removed  Nets      Placed      Routed,     Sign-off
                                                     added           rerouted              repaired
=====  ============================================  =====  =======  ========  ==========  ==========  ===========
092    release 2.3's method: repair on every net     479    216      2,043     -21.0 ps    -27.4 ps    -4.1 ps
       that the change touches
093    every net of release 2.3 kept from repair     416    216      1,800     -123.0 ps   -122.2 ps   not run
094    repair on release 2.3's nets with new pins    412    216      1,813     -116.4 ps   -124.0 ps   not run
       where their driver had 40 ps of slack
095    as 094, with the new pins on the other nets   428    216      1,869     -45.6 ps    -24.0 ps    -3.6 ps
       behind one new buffer at the driver
096    as 095, with the reset trees kept from        --     216      --        -45.6 ps    -23.1 ps    not run
       repair and the nets under 40 ps released                                            (stopped)
       only over pins they shut in
=====  ============================================  =====  =======  ========  ==========  ==========  ===========

Run 092 missed in sign-off on ``rst_n`` to ``u_ring.u_in.packet_pos[9]``
and ``[10]`` (-4.1 and -2.9 ps, 2 endpoints, -7.0 ps in all). Repair had
buffered 61 nets of release 2.3 to which the change adds pins. On the reset
tree's trunk net12300 it put every old load behind two new inverters (INVx6
and INVx1), and on net2230, which feeds ``packet_pos`` through remap285, it
put remap285 behind an INVx6 and INVx8 pair, which left ``packet_pos[3]``
at +1.0 ps. The flow's timer reads that falling path 33 ps slower than
sign-off (arrival 1,013.4 against 980.1 ps), so its repair rounds chased it
and took the routed slack from -21.8 to -27.4 ps. Hold stayed at +9.3 ps
at FF, shift setup at +548.5 ps, and the electrical check passed.

Run 093 kept every net of release 2.3 from repair. The new pins then hang
unbuffered on weak drivers: ``u_ring.start`` (SDFHx1) drove 30.9 fF with a
495 ps slew towards the root repeaters, which stand at their loads' centre,
and the new record logic waited on _051740_ and _075425_ (INVx1, 19.6 and
18.4 fF, slews over 200 ps). Run 094 opened to repair the 328 of 343 nets
with new pins whose driver had at least 40 ps of slack in release 2.3. The
15 others are where the change's cones meet release 2.3's closest paths
(the IN unit's ``free_seq`` decode, ``packet_pos`` and the reset trunk), and
``walk_mode[0]`` still missed by 124 ps through rebuffer3418 and _051725_
(12.4 fF, 193 ps).

Run 095 moved the new pins of 9 of those 15 nets behind one new BUFx2 at
their driver, the other 6 having only reset tree buffers or a root
repeater as new pins. It
missed in sign-off by 3.6 ps on 9 endpoints (-20.5 ps in all). Seven are
reset paths to the new reset gates of ``u_ring.u_in.slot_dropped``: repair
had opened eco4_tree_reset_tree_0_13_net_net, a net of release 2.3's reset
tree with margin, and replaced the edit script's buffer there by two INVx13
inverters, whose input load slows the release 2.3 BUFx2 before them to 48.9
ps. The other two are ``free_seq[1]`` to ``packet_pos[3]`` and ``[5]``
(-2.4 and -0.6 ps): net2427, remap285's output, was routed again because
the new AND4x1 eco5_cell_052929, a load of the same signal, stands under
its M2 wire, and its new route is 66.1 um long against 35.4 um. Of the
1,003 nets released in that run, 29 grew by more than 5 um.

Run 096 kept both reset ports' repeater trees from repair and held the
wiring of every net with less than 40 ps of slack unless it shuts in a new
cell's pins. It released 969 nets and routed in one round, and stood at
-23.1 ps in the flow's timing after two repair rounds when it was stopped.

4 Result
========

No attempt met setup. The best layouts miss by 3.6 ps (run 095, final DEF
``85cc9a1ebd5a9b56``) and 4.1 ps (run 092, ``c8b8bb7ff11c9aae``) in
sign-off's timing, both with no routing violation, no slew, capacitance or
fanout violation, no kept cell moved or resized, and every net outside the
routed lists with release 2.3's wiring (wiring check of each run). The next
table gives the worst slack by path class in release 2.3 and in run 095.

======================================  ==============  ==============
Class                                   Release 2.3     Run 095
======================================  ==============  ==============
All setup, ``func`` at SS               +18.8 ps        -3.5 ps
Merge stage (``merge_valid``)           +247.9 ps       +247.8 ps
Merge select from ``insert_allowed``    +407.6 ps       +407.3 ps
``insert_allowed``, own path            +240.6 ps       +240.6 ps
TRB cache read                          +245.5 ps       +245.4 ps
IN transfer unit, all endpoints         +18.8 ps        -3.5 ps
IN transfer unit, into new register     --              +51.1 ps
IN transfer unit, from new register     --              +423.1 ps
IN ring walker                          +26.3 ps        +28.8 ps
Port mux, own registers                 +24.7 ps        +24.1 ps
Control endpoint                        +26.7 ps        +24.3 ps
Transmit queue                          +28.0 ps        +27.0 ps
Reset class                             +18.8 ps        -3.5 ps (7)
IN unit data paths into ``packet_pos``  +46.7 ps        -2.4 ps (2)
Host class                              +29.1 ps        +29.5 ps
South                                   +42.5 ps        +44.4 ps
Shift, setup at SS                      +548.5 ps       +548.5 ps
Hold at FF, both modes                  +9.3 ps         +9.3 ps
======================================  ==============  ==============

The merge select, ``insert_allowed`` and the TRB cache read keep release
2.3's margin within 0.3 ps. What decided the attempts is the IN transfer
unit. The mend of the failed read reaches the cones of release 2.3's
second walk and packet position, whose reset paths release 2.3 left at
+18.8 ps, and every way of joining the new logic to those nets (buffering
them, leaving the new loads on them, or a buffer at their driver) and the
new routes of the released nets around the held wiring took that margin. Release 2.4
is therefore made by the grade's full flow on the RTL with the four patches
(6f41bdc), and the ECO's scripts stand at 53dc2f6.

The ECO's views, layout picture, project checks, frozen check and full
sign-off were not run, since no layout met setup. The flow's timer reads
the IN unit's falling paths about 30 ps slower than sign-off, which steered
its repair rounds, and was not mended.

.. ----------------------------------------------------------------------------
.. 022_grade_start.rst : release 1.1 timed at the 1.2 GHz grade, run 051
.. ----------------------------------------------------------------------------

==============================================
The grade's start: run 051
==============================================

1 Method
========

Run 051 timed release 1.1's routed layout (build/eco1/final, final DEF
16e91e1d8e2d5823) with the grade's constraints, ``clk`` at 833 ps in
``func`` and every port budget unchanged in picoseconds. The parasitics are
those that sign-off extracted from the same layout in run 050
(build/signoff/eco1/parasitics, one SPEF a corner). ``make
report-classes-1g2-start`` ran scripts/path_classes.tcl once for each corner
and mode, on commit 550fab1. The script groups every endpoint by the start
and end of its worst path, with the first matching rule of the next table.

=========  ==========================================================================
Class      Start or end of the worst path
=========  ==========================================================================
reset      starts at ``rst_n`` or ``presetn``
pointer    starts or ends at a 64-bit buffer address or ring pointer
tags       starts in the tag table, or ends at the tag table or ``u_dma.offer_*``
counter    starts at a TRB, packet, event or split counter, index or distance
host       starts and ends on the host path (ports, request and completion pipes)
south      starts or ends at a root-port pin
engine     starts at the ring engine's state or ``u_dma.dma_idle``
packet     starts in the port multiplexer, packet buffers or DMA writer
other      any other path
=========  ==========================================================================

2 Results
=========

Only setup in ``func`` at SS fails. The next table gives each class's
endpoints with less than 50 ps of setup slack there, the failing ones among
them, the worst slack and the total negative slack.

=========  =========  =======  ===========  ============  ====================================================
Class      Endpoints  Failing  Worst (ps)   TNS (ps)      Worst path
=========  =========  =======  ===========  ============  ====================================================
reset      920        800      -122.6       -42,339.7     ``rst_n`` to ``u_dma.offer_len[6]``
pointer    561        172      -120.3       -8,304.0      ``u_ring.u_in.buffer_addr[33]`` to ``[60]``
tags       1,369      407      -117.6       -10,001.7     ``u_dma.u_tags.busy[0]`` to ``u_dma.offer_index[2]``
counter    163        91       -115.4       -4,448.1      ``u_ring.u_events.posted_index[0]`` to
                                                          ``dequeue_distance[11]``
south      41         13       -82.2        -664.2        ``rp3_rx_ep`` to ``u_mux.out_rx_ready_q[0][1]``
packet     680        128      -67.7        -1,881.3      ``u_mux.u_transmit.index_q[4]`` to
                                                          ``u_mux.store_word_q[7]``
engine     133        43       -39.6        -906.7        ``u_ring.engine_state[0]`` to ``u_ring.cmd_addr[31]``
host       1          0        +39.4        0.0
other      14         0        +2.6         0.0           ``u_core_regs.u_write.data_q[15]`` to ``scan_out[0]``
=========  =========  =======  ===========  ============  ====================================================

The other corners and modes pass, as the next table shows.

======  ======  ===============  ===============  ==========
Corner  Mode    Setup WNS (ps)   Setup TNS (ps)   Hold (ps)
======  ======  ===============  ===============  ==========
SS      func    -122.6           -68,545.8        +25.1
SS      shift   +553.2           0.0              +25.1
FF      func    +56.9            0.0              +9.9
FF      shift   +701.6           0.0              +9.9
======  ======  ===============  ===============  ==========

The reset, pointer and tag classes match the estimates of the plan's
section 10 (-122, -120 and -118 ps) and its example paths. The host-path
request control is better than the plan's estimate of -40 and -24 ps: its
worst endpoint has +39.4 ps at 833 ps. Four classes that the plan does not
list fail as well, the event and TRB counters, the root-port inputs, the port
multiplexer's packet store and the ring engine's state decode. Hold is met at
both corners in both modes, so the faster cells of the closure must keep it.

3 Not checked
=============

The run timed the layout as it stands. Clock trees, skew and register-file
arcs are release 1.1's, and nothing was repaired.

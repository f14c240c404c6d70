.. ----------------------------------------------------------------------------
.. plan.rst : implementation plan of ORILLIA-DBC
.. ----------------------------------------------------------------------------

==========================
ORILLIA-DBC Design Plan
==========================

1 Design
========

ORILLIA-DBC is one flat block in ASAP7 at 1.0 GHz with 20 register-file macros.
The ports, protocols and registers are given in the interface specification.
This plan gives the units, their interfaces, the memories, clocking, resets and
floorplan.

2 Units
=======

2.1 Hierarchy
-------------

The units and their instance names are listed below.

=================  ==============  ==========================================================
Instance           Module          Function
=================  ==============  ==========================================================
u_req              host_req_pipe   request channel, debug insertion, request credits
u_cpl              host_cpl_pipe   completion channel, divert, completion credits
u_dma              ring_dma        debug request generation, tag table, byte alignment
u_ring             ring_mgr        ring walks, TRB prefetch, events, contexts
u_rxbuf            pkt_buf         RX packet buffer, eight sram_1r1w_128x64
u_txbuf            pkt_buf         TX packet buffer, eight sram_1r1w_128x64
u_trbc             trb_cache       TRB cache, four sram_1r1w_64x64
u_mux              ep_port_mux     root port select, packet streams, control endpoint, port status
u_core_regs        core_regs       ``clk`` side of the register crossing
u_regs             apb_regs        APB register file on ``pclk``
=================  ==============  ==========================================================

Every unit but ``apb_regs`` runs on ``clk`` and is reset by ``rst_n`` through
the top's reset logic (section 5). Every SRAM wrapper takes ``test_en``, driven
by ``scan_en``.

2.2 host_req_pipe
-----------------

The request pipe has the top's ``hc_req_*``, ``hc_req_credit``, ``fab_req_*``,
``fab_req_credit`` and ``fab_req_dbg_credit`` ports and the debug offer below.

==================  =====  =====  ===============================================================
Signal              Dir    Width  Description
==================  =====  =====  ===============================================================
dbg_req_valid       in     1      a debug request is offered, held until taken
dbg_req_write       in     1      write
dbg_req_addr        in     64     byte address
dbg_req_len         in     8      byte count
dbg_req_tag         in     8      tag, {2'b11, index} on reads
dbg_req_data        in     128    write data in address lanes
dbg_req_take        out    1      the merge register loads the offer at the next edge
==================  =====  =====  ===============================================================

``dbg_req_*`` come straight from registers of ``ring_dma``. ``dbg_req_take`` is
decoded from the pipe's own registers and ``dbg_req_valid``, and ``ring_dma``
moves to its next offer on the same edge.

2.3 host_cpl_pipe
-----------------

The completion pipe has the top's ``fab_cpl_*``, ``fab_cpl_credit``,
``fab_cpl_dbg_credit``, ``hc_cpl_*`` and ``hc_cpl_credit`` ports and the divert
outputs below, driven from the divert register.

==================  =====  =====  ===============================================================
Signal              Dir    Width  Description
==================  =====  =====  ===============================================================
dbg_cpl_valid       out    1      a debug beat is in the divert register
dbg_cpl_index       out    6      tag index, ``tag[5:0]``
dbg_cpl_data        out    128    chunk data
dbg_cpl_last        out    1      last beat of the read
dbg_cpl_status      out    2      completion status
==================  =====  =====  ===============================================================

2.4 pkt_buf
-----------

The packet buffer is 512 rows of 16 bytes in four banks of two macros. Row ``r``
lies in bank ``r[1:0]`` at macro address ``r[8:2]``. Half 0 of a bank holds row
bytes 0 to 7 and half 1 bytes 8 to 15. The port side addresses 32-bit words
``w`` (row ``w[10:2]``, word ``w[1:0]`` of the row). The memory side reads or
writes two adjacent rows ``r`` and ``r + 1`` (modulo 512) at once, which always
lie in different banks. Reads return data in the cycle after the request.

The parameter ``RX`` selects the direction. With ``RX`` = 1 the port side writes
and the memory side reads. With ``RX`` = 0 the memory side writes and the port
side reads. Inputs of the unused side are ignored and its outputs are 0.

==================  =====  =====  ===============================================================
Signal              Dir    Width  Description
==================  =====  =====  ===============================================================
clk, test_en        in     1      clock and clock-gate test enable
port_wen            in     1      write one word (RX)
port_waddr          in     11     word address
port_wdata          in     32     word data
port_wstrb          in     4      byte enables
port_ren            in     1      read one word (TX)
port_raddr          in     11     word address
port_rdata          out    32     word data, the cycle after ``port_ren``
mem_wen             in     1      write two rows (TX)
mem_wrow            in     9      first row
mem_wdata           in     256    row ``mem_wrow`` in bits 127:0, the next row in bits 255:128
mem_wstrb           in     32     byte enables, same order
mem_ren             in     1      read two rows (RX)
mem_rrow            in     9      first row
mem_rdata           out    256    row ``mem_rrow`` in bits 127:0, the next row in bits 255:128
==================  =====  =====  ===============================================================

Both buffers are split into eight slots of 1024 bytes (64 rows). Slot ``s``
holds rows ``64 * s`` to ``64 * s + 63``.

2.5 trb_cache
-------------

The TRB cache holds 64 TRBs for each ring. It has one write port and one read
port for each ring.

==================  =====  =====  ===============================================================
Signal              Dir    Width  Description
==================  =====  =====  ===============================================================
clk, test_en        in     1      clock and clock-gate test enable
wen                 in     1      write one TRB
wring               in     1      0 OUT ring, 1 IN ring
windex              in     6      TRB slot
wdata               in     128    TRB, dword 0 in bits 31:0
out_ren             in     1      read one TRB of the OUT ring
out_rindex          in     6      TRB slot
out_rdata           out    128    TRB, the cycle after ``out_ren``
in_ren              in     1      read one TRB of the IN ring
in_rindex           in     6      TRB slot
in_rdata            out    128    TRB, the cycle after ``in_ren``
==================  =====  =====  ===============================================================

2.6 core_regs
-------------

``core_regs`` holds the engine's copies of the software-owned fields, applies
writes that arrive over the crossing, turns the doorbell toggles into pulses,
and sends the status word back. Its outputs to the engine are below. All are
registers.

==================  =====  =====  ===============================================================
Signal              Dir    Width  Description
==================  =====  =====  ===============================================================
cfg_dce             out    1      DCCTRL.DCE, forced to 0 while ``presetn`` is seen in reset
cfg_erstsz          out    16     DCERSTSZ
cfg_erstba          out    60     DCERSTBA[63:4]
cfg_erdp            out    60     DCERDP[63:4]
cfg_dccp            out    58     DCCP[63:6]
cfg_ddi1, cfg_ddi2  out    32     DCDDI1, DCDDI2
cfg_portsel         out    2      PORTSEL
doorbell_out        out    1      pulse, OUT ring doorbell
doorbell_in         out    1      pulse, IN ring doorbell
clear_hot           out    1      pulse, DCCTRL.HOT written 1 (likewise the five below)
clear_hit           out    1      pulse
clear_drc           out    1      pulse
clear_csc           out    1      pulse
clear_prc           out    1      pulse
clear_plc           out    1      pulse
==================  =====  =====  ===============================================================

Its status inputs are below.

==================  =====  =====  ===============================================================
Signal              Dir    Width  Description
==================  =====  =====  ===============================================================
st_pending          in     1      DCST.ER, from ring_mgr
st_idle             in     1      DCST.IDLE, from ring_mgr
st_ctxerr           in     1      DCST.CTXERR, from ring_mgr
st_dropcnt          in     16     DROPCNT, from ring_dma
st_dcr              in     1      DCCTRL.DCR, from ep_port_mux
st_hot, st_hit      in     1      DCCTRL.HOT and HIT, from ep_port_mux
st_drc              in     1      DCCTRL.DRC, from ep_port_mux
st_devaddr          in     7      DCCTRL device address, from ep_port_mux
st_portsc           in     23     DCPORTSC[22:0], from ep_port_mux
==================  =====  =====  ===============================================================

2.7 ring_mgr and ring_dma
-------------------------

``ring_mgr`` and ``ring_dma`` share a command interface of their own. The
signals that leave them are below.

=======================  =====  =====  ==========================================================
Signal                   Dir    Width  Description
=======================  =====  =====  ==========================================================
cfg_*, doorbell_*        in            from core_regs
st_pending, st_idle,     out           to core_regs
st_ctxerr, st_dropcnt
halt_out_set             out    1      pulse to ep_port_mux, sets HOT
halt_in_set              out    1      pulse to ep_port_mux, sets HIT
ep_hot, ep_hit           in     1      HOT and HIT from ep_port_mux
rx_pkt_valid             in     1      a received bulk packet is in the RX buffer
rx_pkt_ready             out    1      ring_mgr takes it
rx_pkt_slot              in     3      its slot
rx_pkt_len               in     11     its length, 0 to 1024
rx_slot_free             out    1      pulse, the oldest taken RX slot is free
tx_pkt_valid             out    1      a whole IN packet is in the TX buffer
tx_pkt_ready             in     1      ep_port_mux takes it
tx_pkt_slot              out    3      its slot
tx_pkt_len               out    11     its length, 0 to 1024
tx_pkt_sent              in     1      pulse, the oldest taken TX packet has been sent
tx_slot_count            n/a           TX slots are used in order, ``ring_mgr`` keeps the count
psc_event_req            in     1      ep_port_mux asks for a Port Status Change event
psc_event_ack            out    1      pulse, the event is written
str_req_valid            in     1      ep_port_mux asks for string descriptor ``str_req_index``
str_req_index            in     2      0 to 3
str_req_ready            out    1      the request is taken
str_done                 out    1      pulse, the descriptor store holds it
str_done_len             out    8      its length from the context
str_done_error           out    1      a read of it failed
desc_wen                 out    1      write two rows of the descriptor store (256 bytes)
desc_wrow                out    4      first row
desc_wdata               out    256    as ``mem_wdata`` of pkt_buf
desc_wstrb               out    32     byte enables
engine_running           out    1      contexts are read, the port may attach; 0 from a disable on
configured               in     1      DCR, bulk endpoints may move data
port_idle                in     1      no packet is open on the port and every slot handshake is flushed
port_attached            in     1      PED, the port has left bus reset
=======================  =====  =====  ==========================================================

``ring_dma`` also drives the memory side of both packet buffers, the write port
of the TRB cache and the debug offer of ``host_req_pipe``, and takes the
divert outputs of ``host_cpl_pipe``. ``ring_mgr`` reads the TRB cache.

2.7.1 Command interface
^^^^^^^^^^^^^^^^^^^^^^^

``ring_mgr`` gives ``ring_dma`` one command at a time over a valid and ready
handshake. The fields are below.

==================  =====  =====  ===============================================================
Signal              Dir    Width  Description
==================  =====  =====  ===============================================================
cmd_valid           out    1      a command is offered (ring_mgr to ring_dma)
cmd_ready           in     1      ring_dma takes it at this edge
cmd_read_ready      in     1      the read lane (READ_REG, READ_TRB, READ_IN, READ_STR) can take one
cmd_write_ready     in     1      the write lane (WRITE_OUT, WRITE_EVT, FENCE) can take one
cmd_op              out    3      operation, table below
cmd_addr            out    64     memory byte address
cmd_len             out    11     byte count
cmd_offset          out    13     packet buffer byte offset
cmd_ring            out    1      TRB cache ring, 0 OUT, 1 IN
cmd_index           out    6      first TRB cache slot, or the event number on WRITE_EVT
cmd_data            out    128    event TRB
==================  =====  =====  ===============================================================

The operations are listed below. ``ring_dma`` splits reads at 128-byte lines
and writes at 16-byte lines.

======  =========  ==============================================================================
Code    Name       Action
======  =========  ==============================================================================
0       READ_REG   read up to 128 bytes within one line, beats returned on ``rsp_*``
1       READ_TRB   read up to 8 TRBs within one line into ring ``cmd_ring`` from slot ``cmd_index``
                   (modulo 64), one TRB a beat
2       READ_IN    read up to 1024 bytes of one packet into the TX buffer at ``cmd_offset``
3       READ_STR   read up to 255 bytes into the descriptor store at offset 0
4       WRITE_OUT  write up to 1024 bytes from the RX buffer at ``cmd_offset`` to ``cmd_addr``
5       WRITE_EVT  write the 16 bytes of ``cmd_data`` at ``cmd_addr``, then fence-read that line
6       FENCE      read the 16-byte line at ``cmd_addr`` and discard it
======  =========  ==============================================================================

``ring_dma`` answers with the pulses below, one a cycle at most for each
signal. ``READ_IN`` commands and event fences may complete out of order. The
two lanes work side by side, so reads may pass writes inside the engine, and
``ring_mgr`` offers a command only to a lane that is ready. ``trb_beat``, the
TRB cache write strobe, lets ``ring_mgr`` judge each TRB's ownership as it
arrives.

==================  =====  =====  ===============================================================
Signal              Dir    Width  Description
==================  =====  =====  ===============================================================
rsp_valid           in     1      a READ_REG beat
rsp_data            in     128    its chunk
rsp_chunk           in     3      its chunk number, address bits 6:4
rsp_last            in     1      last beat of the read
rsp_error           in     1      the read failed, ``rsp_last`` is 1
trb_done            in     1      a READ_TRB has completed
trb_done_ring       in     1      its ring
trb_done_error      in     1      it failed, no TRB of it is valid
in_done             in     1      every read of a READ_IN has completed
in_done_slot        in     3      ``cmd_offset[12:10]`` of that command
in_done_error       in     1      one of its reads failed
str_done_dma        in     1      every read of the READ_STR has completed
str_error_dma       in     1      one of them failed
out_done            in     1      every write of a WRITE_OUT has been taken by the merge stage
evt_done            in     1      the fence read after a WRITE_EVT has completed
evt_done_seq        in     5      the event number of that WRITE_EVT
fence_done          in     1      a FENCE has completed
dma_idle            in     1      no tag is busy and no command is open
==================  =====  =====  ===============================================================

2.8 ep_port_mux
---------------

``ep_port_mux`` has the top's ``rp0_`` to ``rp3_`` ports, the port side of both
packet buffers, the descriptor store (256 bytes of flops, written by
``ring_dma``), the control endpoint, DCPORTSC and the engine-owned DCCTRL
fields. It takes ``cfg_dce``, ``cfg_portsel``, ``cfg_ddi1``, ``cfg_ddi2``,
``clear_*`` and ``halt_*_set``, and the packet, string and event signals of
section 2.7 from the other side. The chosen port follows ``cfg_portsel`` only
while the engine is stopped and the port is quiet, so it is fixed when
``engine_running`` rises.

3 Clocks and resets
===================

3.1 Clocks
----------

``clk`` clocks every unit but ``apb_regs``, which runs on ``pclk`` with its side
of the crossings. Each macro's read and write clocks pass through a
``clock_gate`` enabled by the port's enable, with ``scan_en`` on the test
enable.

3.2 Crossings
-------------

The crossings between the two clocks are listed below. Each uses ``sync_2ff``
for its control bit, and every multi-bit value is held stable while it crosses.

=====================  ===========  =====================================================
Crossing               Direction    Scheme
=====================  ===========  =====================================================
register write         pclk to clk  request toggle, index and value held until acknowledged
status word            clk to pclk  request toggle, word held until acknowledged
write acknowledge      clk to pclk  echo toggle inside the status word
doorbell OUT, IN       pclk to clk  one toggle each, edge detected in ``clk``
presetn                pclk to clk  ``sync_2ff``, seen as a disable
rst_n                  clk to pclk  ``sync_2ff``, holds the pclk side of each crossing
=====================  ===========  =====================================================

The write channel carries a 4-bit register index, 32 bits of data and the four
byte strobes, which ``core_regs`` applies to its copy. The status word carries every engine-owned
field, the pending level and the echo toggle of the last applied write. The
``clk`` side sends a new status word when the word changes or a write has been
applied, and only after the previous word was acknowledged.

3.3 Resets
----------

``rst_n`` is synchronous to ``clk`` and resets every ``clk`` register directly.
``presetn`` resets ``apb_regs``. Each reset is synchronized into the other
domain. While ``presetn`` is seen low in ``clk``, ``core_regs`` holds its
receivers in reset and its configuration copies at 0, so the engine sees a
disable. While ``rst_n`` is seen low in ``pclk``, ``apb_regs`` holds its side of
the crossings in reset and clears DCE and the engine-owned fields. When it
rises, ``apb_regs`` sends every software-owned register again before it accepts
a new write.

4 Memories
==========

The 20 macros are listed below. Both macro views are typical only, with a
registered read of 218 ps from the read clock, so the flow and sign-off apply a
10% derate to them.

=============  ==================  =====  ===========================================
Memory         Macro               Count  Organisation
=============  ==================  =====  ===========================================
RX buffer      fakeregfile_128x64  8      4 banks x 2 halves, 512 rows of 16 bytes
TX buffer      fakeregfile_128x64  8      as the RX buffer
TRB cache      fakeregfile_64x64   4      2 for each ring, 64 TRBs of 16 bytes
=============  ==================  =====  ===========================================

Rows are interleaved across the four banks, so two adjacent rows always lie in
different banks and can be read or written in the same cycle. This is what lets
a rotated beat of any alignment be written, or read for an OUT write, in one
cycle.

Each read tag reserves the bytes of its read at issue. IN reads are split at
128-byte lines and at packet boundaries, so each read belongs to one packet and
one TX slot. With ``TAGS`` = 32 at most 4 KB of the 8 KB TX buffer is in
flight.

5 Throughput
============

The IN rate that the tags sustain is ``TAGS`` x 128 bytes per round trip. A tag
is held for the 1,000-cycle memory round trip plus up to 8 beats and the
pipeline, about 1,010 cycles, so 32 tags give 4,096 / 1,010 = 4.06 bytes a
cycle (32.4 Gb/s) with 128-byte aligned buffers. The 32-bit port carries at
most 4 bytes a cycle (32 Gb/s), so the port sets the IN rate. With a buffer
that is not 128-byte aligned each 1024-byte packet takes 9 reads, and 32 tags
then give 28.8 Gb/s with no margin. The released design has 64 tags, which
give 57.7 Gb/s even then. The workload places each IN buffer at a random
offset in its 16-byte line, so most of its packets take 9 reads.

OUT data takes one 16-byte write request per 16 bytes, and debug requests take
at most one slot in four, so OUT writes are capped at 32 Gb/s less the read,
TRB and event requests. The debug request loop is 5 engine cycles plus up to 20
in the fabric, and 8 credits over 25 cycles (0.32 a cycle) cover the quarter
slot rate.

The workload run measures these rates and the host-path latency with a
1,000-cycle round trip. The next table gives its figures on the RTL with the
released 64 tags (run 044), on the final netlist of release 1.1 (run 046),
and on the RTL with 16 tags (run 045), all with the RTL of release 1.0. The
netlist runs without delays, from a random start state, with ``scan_en`` at
0.

==============================  ==========  ==========  ==========  ==================
Figure                          RTL,        Netlist,    RTL,        Goal
                                64 tags     64 tags     16 tags
==============================  ==========  ==========  ==========  ==================
``in_gbps``                     30.46       30.46       11.52       28.8, or 10 at 16
``out_gbps``                    17.36       17.42       13.46       10
``host_latency_cycles``         3           3           3           at most 4
``host_latency_spread_cycles``  0           0           0           0
==============================  ==========  ==========  ==========  ==================

The routed netlist keeps every host request, completion and credit at 3 cycles
under full debug load, as the RTL does. Its OUT figure differs from the RTL's
only through the bench's random stimulus.

At 16 tags the tags set the IN rate, at most 14.4 Gb/s with the workload's
buffers. Each event write is followed by a fence read, which holds the write
lane until it has a tag. A waiting fence takes a free tag ahead of the read
lane, so its wait is bounded by one round trip. Before that rule a free tag went
to the reads first, a fence waited up to 5,183 cycles behind IN reads, and OUT
fell to 1.73 Gb/s (run 028). With it, both directions carry more than the
specification's 10 Gb/s at 16 tags in a workload whose port offers IN at
32 Gb/s. A port held to 10 Gb/s has not been measured, since the bench's port
model has no rate setting.

6 Floorplan
===========

6.1 Outline
-----------

The outline is a 2:1 rectangle with its long side east-west. The core is sized
at the starting utilization of 53% from the synthesized netlist, with every flop
counted at the area of its scan twin. The derivation is given below for the
first synthesis with 64 tags (run 009 of the run table).

==================  ===================  ================================================
Figure              Value                Derivation
==================  ===================  ================================================
Standard cells      about 6,700 um2      synthesized netlist, flops as SDFHx1
Macros              5,430.7 um2          16 x 8.36 x 33.6 um plus 4 x 8.36 x 28.0 um
Core area           about 22,900 um2     (cells + macros) / 0.53
Core                about 214 x 107 um   width = 2 x height
Die                 core + 4.32 um       a ring of rows around the core for the grid
==================  ===================  ================================================

The outline is recomputed from each synthesis until the RTL is frozen, and is
then fixed in the floorplan script.

6.2 Macros and host band
------------------------

The north macro row holds the eight TX buffer macros and the four TRB cache
macros as six back-to-back pairs, with the TRB cache pairs nearest the centre.
The south row holds the eight RX buffer macros as four back-to-back pairs. Each
row is flush with its core edge, so no row of cells is cut short beside a macro.
Each pair stands back to back, so every macro's pins face a channel of about
16 um, which holds the hold buffers at the macro inputs and a tap in every row.
The band between the rows, about 37 um tall, is free of macros and carries the
host path and the buffer buses on M4 and M6. Its register columns and buses are
given in the bus plan.

6.3 Pins
--------

The pins per edge are listed below. Every edge holds its pins at a pitch well
above the track pitch of its layers.

=====  =====  ============================================  =======================
Edge   Pins   Interfaces                                    Pitch at 107 or 214 um
=====  =====  ============================================  =======================
West   352    hc_req, hc_req_credit, hc_cpl, hc_cpl_credit  0.30 um
East   354    fab_req, its two credits, fab_cpl, its two    0.30 um
              credits
South  344    rp0 to rp3, west to east                      0.62 um
North  107    APB, irq, scan, clocks and resets             2.0 um
=====  =====  ============================================  =======================

6.4 The 1.2 GHz grade
---------------------

The grade keeps release 1.1's outline, macro rows, host band, grid and pins.
Its pins are taken from release 1.1's abstract in place of the pin placer,
which would follow the grade's own netlist. No path class of the grade's
runs (runs 051 to 064) ran into a macro or the band: the worst classes were
the reset, the pointer increments, the tag encoder and the counters, all
inside the units, and the east inputs, whose registers sit beside their
pins. So no macro was moved. The grade's core reset tree, east output
drivers and column rules are given in the closure record of runs 052 to 064.
With the outline fixed, the starting utilization follows the grade's
netlist. It is 53.4% in release 2.0 and 54.0% in release 2.4, whose RTL
carries the changes of releases 2.1 to 2.4, above the floorplan check's
window of 52.5 to 53.5%. That miss stands in signoff/pending.

6.5 Spare cells
---------------

Release 2.1 reopens the base layers, so its ECO also places groups of spare
cells for later fixes in metal only. Releases 2.1 to 2.3 carry them.
Release 2.4 is a new run of the grade's flow, which places none. Each group holds a fixed mix of small
gates and one scan flop, with its inputs tied low and its outputs open. The
groups stand on a grid over the standard-cell area outside the register
columns and the macro halos. ``flow/spare_cells.tcl`` places them and
``scripts/spare_report.py`` reports them.

6.5.1 Count and mix
^^^^^^^^^^^^^^^^^^^

One percent of release 2.0's 53,280 placed cells is 533. The grid of
section 6.5.3 has 71 groups, so each group holds nine spare cells and a tie
cell. That makes 639 spare cells (1.2%) and 710 cells in all, 81.8 um2,
which raises the placed utilization by 0.35% of the core. The mix of a
group is given in the next table.

==========  =====  ================================================================
Cell        Count  Use in a fix
==========  =====  ================================================================
INVx2       2      an inversion, the select of a multiplexer, drive for a long detour
NAND2x1     1      a term added to or taken from an enable
NOR2x1      1      the same in the other polarity
AOI21x1     1      an and-or term in one stage
OAI21x1     1      an or-and term in one stage
AOI22x1     1      a 2:1 multiplexer with one of the inverters
BUFx2       1      a net that the fix lengthens, buffered again
SDFHx1      1      a missing register stage or state bit
TIELOx1     1      holds every input of the group low
==========  =====  ================================================================

The kit has no multiplexer cell, so the AOI22 and an inverter stand in for
one. Every cell is RVT, the threshold of most of the design, because a
metal fix cannot change a cell's implant. The gates have drive 1, the
smallest that the flow uses. The inverters have drive 2 so that they can
drive the wire of a detour, and so that one can serve as the ``scan_en``
leaf inverter that a new flop's SE pin needs.

6.5.2 Ties, names and spare flops
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each group has one TIELOx1, whose net holds every input of the group at 0,
the flop's CLK, D, SE and SI included. Every output is left open. With every
input low the spare flop's clock stays at rest and its SE at its functional
value, and each gate's output has a known static value. The tie net has 22
pins, and a group spans at most 3.5 um by 3.3 um, so a fix cuts one input
from a short net in metal.

Every spare cell and tie net carries the prefix ``spare_`` and the group's
grid column and row, as the next table gives.

==========  ==================  ===================
Object      Name                Example
==========  ==================  ===================
Cell        spare_CC_R_KIND     ``spare_04_3_nand2``
Tie cell    spare_CC_R_tie      ``spare_04_3_tie``
Tie net     spare_CC_R_low      ``spare_04_3_low``
==========  ==================  ===================

The kinds are inv0, inv1, nand2, nor2, aoi21, oai21, aoi22, buf and flop.

An unused spare flop joins no scan chain. On a chain it would be a sink of
the frozen clock trees, with a clock leaf, an exception in the frozen table
and a chain stitched again, for a cell that does nothing until a fix uses it.
The checks therefore count unused spare flops apart, and section 6.5.5 gives
how they tell an unused spare from one that a fix has put to use.

6.5.3 Grid and distance
^^^^^^^^^^^^^^^^^^^^^^^

A metal fix runs a signal from its net to a spare cell and from the cell back
to the load, and each leg is as long as the distance to the nearest group.
Each leg is given 5% of the 833 ps period at SS (41.7 ps), so the detour
costs at most a tenth of the period beyond the spare cell's own delay. The
next table gives the delay that each um of M4 adds behind each driver, and
the longest leg within 41.7 ps. The figures follow the method of the bus
plan's section 5: the SS tables of the RVT cells at a 40 ps input slew, the
kit's M4 values, the Elmore delay of the wire and the 5% late derate, here
with a NAND2x1 input (0.92 fF) as the load.

=====================  ===========  ===========
Driver                 Added delay  Longest leg
=====================  ===========  ===========
INVx1, a net's driver  1.55 ps/um   29.0 um
INVx2                  1.00 ps/um   49.5 um
NAND2x1                1.42 ps/um   30.1 um
NOR2x1                 1.33 ps/um   30.6 um
AOI21x1                1.45 ps/um   29.6 um
OAI21x1                1.38 ps/um   30.2 um
AOI22x1                1.36 ps/um   30.4 um
BUFx2                  0.68 ps/um   56.6 um
SDFHx1 (QN)            1.98 ps/um   25.3 um
=====================  ===========  ===========

The flop sets the bound. Every point of the standard-cell rows must lie within
25 um of a group, measured to the group's farthest cell, so that every cell
of the mix is within that distance.

The grid's columns stand half the pitch of the macro pairs apart (16.704 um),
from the middle of the west end channel (12.64 um), so every channel between
macro pairs holds one column of groups. Seven rows divide the core height
(15.506 um, from 9.91 um). On a full grid the worst distance would be
(16.70 + 15.51) / 2 = 16.1 um. Of the 91 points, 20 lie over a macro and hold
no group. Nine points fall in a register column and move out across its
nearest edge, so their neighbours must reach into the column, and the worst
point lies there. Six rows would leave about 24 um from the middle of the
centre column to the nearest grid point, too near the bound once a group's
cells spread around it. With the 71 groups placed on a copy of release 2.0's
routed database, the worst distance is 22.76 um, at the east edge of the
east column (221.40, 48.73 um).

6.5.4 Placement and check
^^^^^^^^^^^^^^^^^^^^^^^^^

The ECO sources ``flow/spare_cells.tcl`` once the change's own cells are
placed, and before routing. The script puts each cell on the free site
nearest to its group's point, outside the halos and the register columns, and
never moves or removes a cell. It marks the spare cells and tie nets
do-not-touch, so that later repairs leave them alone, and prints one line a
group. A fix that uses a spare in that database clears the mark first.

``make check-spares`` reports every group with its cells and centre, and the
worst distance from the rows' centre lines to the nearest group with the
point where it lies. It fails when a planned group is missing, a group's mix
differs from the table, a spare cell lies in a register column or a halo, a
spare cell is in none of the states of section 6.5.5, or the worst distance
exceeds 25 um. The distance bound holds for the groups as placed, whether
their cells are used or not, because a metal fix moves no cell.

6.5.5 Spares in use
^^^^^^^^^^^^^^^^^^^

A fix in metal only turns spare cells into functional cells, which keep the
prefix. The scan shift check, the floorplan check, the clock report and the
spare report therefore judge each spare cell by its connections. The next
table gives the two states that they accept.

======  =====================================================  ==================================================
State   Spare flop                                             Spare gate
======  =====================================================  ==================================================
Unused  CLK, D, SE and SI on a tie cell, QN open               every input on a tie cell, the output open
In use  CLK on a leaf of ``clk`` or ``pclk``, D on a signal,   the output drives a load, at least one input takes
        SE reached from ``scan_en`` without inversion, on a    a signal, and every other input stays on the
        chain of its clock like every functional flop          group's tie net
======  =====================================================  ==================================================

A spare cell in any other state fails. A spare flop with any pin off its tie
net is a functional flop, so the scan shift check and the floorplan check
hold it to every rule of a functional flop and fail it when it is on no
chain. A half-made connection therefore fails as well, for example a flop
clocked from a leaf but never stitched, a flop whose SE was cut and left
open, or a gate with an input cut from the tie net and its output open. A
cell that carries the prefix must also name its group in the form of section
6.5.2, so a functional flop renamed with the prefix fails both checks. The
spare report holds the tie connections to the group's own tie net, where the
other checks accept any tie cell. The next table gives what each check does
with spares.

=====================  =========================================================================================
Check                  Spares
=====================  =========================================================================================
Scan shift             counts unused spare flops apart, traces spare flops in use with the functional flops and
                       names the chain and position of each
Floorplan and layout   as the scan shift check, and also requires ``scan_en`` to reach the SE pin of every
                       functional flop, spare flops in use included. Counts the spare gates unused and in use.
Clock report           requires every flop to be a sink of ``clk`` or ``pclk``, except an unused spare flop
                       with CLK on a tie cell, and counts the spare flops in use among the sinks of each clock
Spare report           judges every spare cell against its group's tie net, and gives the groups left whole,
                       for each cell of the mix the worst distance from the rows to the nearest unused cell of
                       that kind with the point where it lies, and every spare in use with its group, its
                       inputs and the loads that it drives
=====================  =========================================================================================

The distances to the nearest unused cell of each kind are reported without a
bound, because each cell that a fix uses widens the gap around it and a fix
in metal cannot add a cell. They tell the next fix how far its legs may have
to reach. With every group whole
on release 2.1's layout they range from 20.90 um (INVx2) to 22.87 um
(SDFHx1).

``make check-spares-fault`` gives the spare report three copies of the DEF,
each of which must fail: one without group 04_3, one with that group's flop
SE untied, and one with that flop clocked from the leaf of its nearest
functional flop and its other pins left tied. ``make
check-spare-flops-fault`` gives the floorplan check and the chain script a
copy with a functional flop renamed with the prefix, a copy with a spare
flop's SE untied and a copy with a spare flop clocked from a leaf and left
off every chain, and all six runs must fail. Their group is 04_3 unless
``SPARES_GROUP`` names another, and it must be left whole by the layout
under check.

6.6 Power grid
--------------

The grid has M1 and M2 rails in every row and an M8 and M9 mesh with via stacks
down to the rails and to the macros' M4 supply bars. The top-level supply pins
are on M9. Signal routing uses M1 to M7.

7 Verification and sign-off
===========================

The interface specification and the SystemVerilog reference model came before
the RTL. Two Murphi models checked the message protocol and the merge pipeline
first. The self-checking bench was written from the specification by an
engineer who did not write the RTL. Its runs are listed in the test plan.

Sign-off is the installed sign-off command, configured in signoff/. Its limits
are the specification's, locked. What it does not measure is covered by the
project's own scripts: the scan shift simulation, a short four-state run in which
no control output is unknown after reset, the clock skew and insertion delay
report, the SLVT share, and the bus report against the bus plan.

.. ----------------------------------------------------------------------------
.. interface.rst : ports, protocols and registers of ORILLIA-DBC
.. ----------------------------------------------------------------------------

=====================================
ORILLIA-DBC Interface Specification
=====================================

1 Overview
==========

ORILLIA-DBC is the xHCI Debug Capability (DbC) engine of a chipset USB host
controller. It sits on the controller's upstream memory path. Host requests pass
from the host controller (west) to the fabric router (east), and completions
pass back, through a fixed three-stage pipeline in each direction. The engine
inserts its own memory requests into idle request slots, takes completions that
carry its own tags, and moves packet data between target memory and one of four
root ports (south). Software controls it through an APB register file (north) on
its own clock.

All times in this document are in cycles of ``clk`` (1.0 GHz) unless stated.
The parameter ``TAGS`` (range 16 to 64) sets the number of outstanding debug
reads. The block is built with ``TAGS`` = 64, the count that brings the design
nearest its planned size.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The table below lists the clock, reset and scan ports on the north edge.

=============  =====  =====  ==========================================================
Port           Dir    Width  Description
=============  =====  =====  ==========================================================
clk            in     1      core clock, 1.0 GHz
pclk           in     1      APB clock, 100 MHz, asynchronous to ``clk``
rst_n          in     1      core reset, active low, synchronous to ``clk``
presetn        in     1      APB reset, active low, synchronous to ``pclk``
scan_en        in     1      scan shift enable, 0 in functional mode
scan_in        in     8      scan chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``pclk``
scan_out       out    8      scan chain outputs, driven low until scan insertion
=============  =====  =====  ==========================================================

2.2 Host request channel
------------------------

The request channel enters on the west edge (``hc_req_``) and leaves on the east
edge (``fab_req_``) with the same fields. Every field is sampled on the rising
edge of ``clk``.

===================  =====  =====  ======================================================
Port                 Dir    Width  Description
===================  =====  =====  ======================================================
hc_req_valid         in     1      one request beat in this cycle
hc_req_write         in     1      1 for a write, 0 for a read
hc_req_addr          in     64     byte address
hc_req_len           in     8      byte count, 1 to 128 for a read, 1 to 16 for a write
hc_req_tag           in     8      read tag, 0x00 to 0xBF from the host controller
hc_req_data          in     128    write data in the byte lanes of the address
hc_req_credit        out    1      one host-class request credit returned
fab_req_valid        out    1      as ``hc_req_valid``
fab_req_write        out    1      as ``hc_req_write``
fab_req_addr         out    64     as ``hc_req_addr``
fab_req_len          out    8      as ``hc_req_len``
fab_req_tag          out    8      as ``hc_req_tag``; 0xC0 to 0xFF on debug requests
fab_req_data         out    128    as ``hc_req_data``
fab_req_credit       in     1      one host-class request credit returned by the fabric
fab_req_dbg_credit   in     1      one debug-class request credit returned by the fabric
===================  =====  =====  ======================================================

2.3 Host completion channel
---------------------------

The completion channel enters on the east edge (``fab_cpl_``) and leaves on the
west edge (``hc_cpl_``).

===================  =====  =====  ======================================================
Port                 Dir    Width  Description
===================  =====  =====  ======================================================
fab_cpl_valid        in     1      one completion beat in this cycle
fab_cpl_tag          in     8      tag of the read
fab_cpl_data         in     128    data of one 16-byte chunk of the line
fab_cpl_last         in     1      last beat of the read
fab_cpl_status       in     2      0 success, 1 unsupported request, 2 completer abort
fab_cpl_credit       out    1      one host-class completion credit returned
fab_cpl_dbg_credit   out    1      one debug-class completion credit returned
hc_cpl_valid         out    1      as ``fab_cpl_valid``, host-class beats only
hc_cpl_tag           out    8      as ``fab_cpl_tag``
hc_cpl_data          out    128    as ``fab_cpl_data``
hc_cpl_last          out    1      as ``fab_cpl_last``
hc_cpl_status        out    2      as ``fab_cpl_status``
hc_cpl_credit        in     1      one host-class completion credit returned by the host controller
===================  =====  =====  ======================================================

2.4 Root ports
--------------

Each of the four root ports ``rp0_`` to ``rp3_`` on the south edge carries the
signals below. Only the port chosen by PORTSEL is used. The others see
``rx_ready`` = 0, ``tx_valid`` = 0 and all other outputs at 0.

==============  =====  =====  ============================================================
Port            Dir    Width  Description
==============  =====  =====  ============================================================
rpN_rx_valid    in     1      packet beat from the debug host
rpN_rx_ready    out    2      room for one whole packet, bit 0 control, bit 1 bulk OUT
rpN_rx_data     in     32     packet bytes, byte 0 in bits 7:0
rpN_rx_keep     in     4      valid bytes of the beat
rpN_rx_last     in     1      last beat of the packet
rpN_rx_ep       in     1      endpoint, 0 control, 1 bulk OUT
rpN_rx_setup    in     1      the packet is a SETUP packet (endpoint 0 only)
rpN_tx_valid    out    1      packet beat to the debug host
rpN_tx_ready    in     2      room for one whole packet, bit 0 control, bit 1 bulk IN
rpN_tx_data     out    32     packet bytes, byte 0 in bits 7:0
rpN_tx_keep     out    4      valid bytes of the beat
rpN_tx_last     out    1      last beat of the packet
rpN_tx_ep       out    1      endpoint, 0 control, 1 bulk IN
rpN_tx_stall    out    1      STALL handshake on endpoint 0 instead of data
rpN_connect     in     1      a debug host is attached to this port
rpN_bus_reset   in     1      the debug host drives a bus reset on this port
==============  =====  =====  ============================================================

2.5 APB
-------

The APB port is APB4 on ``pclk``. Its signals are listed below.

=============  =====  =====  ===============================================
Port           Dir    Width  Description
=============  =====  =====  ===============================================
apb_psel       in     1      select
apb_penable    in     1      access phase
apb_pwrite     in     1      write
apb_paddr      in     12     byte address, bits 1:0 ignored
apb_pwdata     in     32     write data
apb_pstrb      in     4      byte strobes of a write
apb_prdata     out    32     read data
apb_pready     out    1      end of the access phase
apb_pslverr    out    1      error response, valid with ``apb_pready``
irq            out    1      level interrupt on ``pclk``
=============  =====  =====  ===============================================

3 Host path
===========

3.1 Request beats
-----------------

A request is one beat. A read asks for ``len`` bytes (1 to 128) starting at
``addr``, all within one 128-byte line, so ``addr[6:0] + len`` is at most 128.
A write carries ``len`` bytes (1 to 16) within one 16-byte line, so
``addr[3:0] + len`` is at most 16. Its bytes sit in the byte lanes of their
addresses (byte ``addr + i`` in lane ``(addr[3:0] + i) mod 16``, bits
``8 * lane + 7`` to ``8 * lane``). Lanes outside the write are don't care. A
write has no completion. ``tag`` selects the credit class of a write as it
does for a read (section 3.3). The host controller uses tags 0x00 to 0xBF on
every request, and the engine writes with tag 0xC0.

3.2 Completion beats
--------------------

A read with status 0 returns one beat for each 16-byte chunk of the line that
holds a requested byte, in address order, from chunk ``addr[6:4]`` up to the
chunk that holds the last byte. Each beat carries its whole chunk, byte ``i`` of
the chunk in lane ``i``. Only the requested bytes are defined. ``last`` is 1 on
the final beat. A read that fails returns one beat with ``status`` 1 or 2,
``last`` 1 and undefined data. Beats of different tags may interleave in any
order. Beats of one tag arrive in order.

3.3 Credit classes
------------------

Both channels use credits of two classes at the east edge. Tags with
``tag[7:6]`` = 2'b11 (0xC0 to 0xFF) are debug tags and belong to the engine. The
host controller never uses them, on reads or writes. Every other beat is host
class. The class of a request beat, read or write, is given by its tag alone.

The table below states who grants each credit and how many the receiver holds
after ``rst_n``.

===================  ===================  =========================  =====================
Credit               Granted by           Spent by                   Count after reset
===================  ===================  =========================  =====================
host request         fabric               host controller            fabric's own count
debug request        fabric               engine                     8
host completion      host controller      fabric                     host controller's own
debug completion     engine               fabric                     8
===================  ===================  =========================  =====================

A credit pulse (``*_credit`` = 1 for one cycle) returns one credit. A sender
never spends a credit of one class on a beat of the other. Host-class credits
pass through the engine unchanged. The engine returns a debug completion credit
on ``fab_cpl_dbg_credit`` for every debug beat, whether or not its tag is
outstanding. The fabric samples the credit 2 cycles after the engine sampled
the beat. The fabric returns each debug request credit within 20 cycles of the
request.

3.4 Pipeline and latency
------------------------

Each channel is a fixed pipeline of three registers with no stall. A beat or
credit sampled by the engine at clock edge ``n`` is driven on the opposite edge
after edge ``n + 2`` and sampled by the neighbour at edge ``n + 3``. The
latency is therefore exactly 3 cycles for every host request, host completion
and credit, with or without debug traffic, against the limit of 4. The
latency spread of each kind is 0.

The table below names the paths and their stages.

===============================  ====================  ===================  =====================
Path                             Stage 1 (edge)        Stage 2 (centre)     Stage 3 (edge)
===============================  ====================  ===================  =====================
hc_req to fab_req                west input            merge                east output
fab_cpl to hc_cpl                east input            divert               west output
fab_req_credit to hc_req_credit  east input            centre               west output
hc_cpl_credit to fab_cpl_credit  west input            centre               east output
===============================  ====================  ===================  =====================

3.5 Debug request insertion
---------------------------

The merge stage inserts one debug request into the output slot of a cycle only
when all of the following hold.

* Stage 1 holds no host request in that cycle.
* The engine holds at least one debug request credit.
* No debug request entered the merge stage in the 4 x 2^GAP - 1 cycles before,
  where GAP is the field of DBGCTL (section 5.5).
* The engine held PAUSE = 0 (section 5.6) in each of the cycles from
  4 x 2^GAP - 1 cycles before to 3 cycles before.

A debug request that is waiting enters in the first cycle in which all four
hold. Debug requests therefore take at most one slot in 4, 8, 16 or 32 for GAP
= 0 to 3. GAP = 0, the reset value, gives the one slot in four of the releases
before 2.1. A host request is never delayed, at any setting. Debug requests
leave the engine in the order the engine issued them.

The PAUSE term reaches back only to 3 cycles before, because PAUSE acts one
register ahead of the insertion. Each cycle of a pause therefore counts for
the spacing as a cycle in which a request entered, but the pause starts to
hold requests two cycles late.

Software may change GAP at any time, also while DCE is 1 and debug requests
are flowing. The engine applies the new value in the cycle in which it takes
the write, which is before the write completes (section 6.2). Two consecutive
debug requests on either side of that cycle are never closer than the smaller
of the old and the new spacing, and never closer than 4 cycles. Every later
pair keeps the new spacing.

3.6 Completion divert
---------------------

The divert stage compares ``tag[7:6]`` with 2'b11. A debug beat is removed from
the west-bound stream, which carries ``hc_cpl_valid`` = 0 in its slot, and is
passed to the engine. A debug beat whose tag is not outstanding is dropped and
counted in DROPCNT. Host-class beats pass unchanged.

3.7 Ordering of debug requests
------------------------------

The fabric performs debug-class requests in the order in which it receives them,
reads included. A later debug request never passes an earlier one, and a debug
read returns data that includes every earlier debug write. The engine relies on
this rule in two places.

* A transfer event is written after the data writes of its transfer. The engine
  raises the event as pending (section 6.4) only after a fence read of the event
  has completed, so software never sees an event before its data.
* After a disable, the engine issues a fence read of the last line of OUT data
  it wrote (section 6.1) and shows itself idle (DCST.IDLE) only when that read
  and every other outstanding read have completed.

The fabric completes every read within a bounded time that does not depend on
any later request. A fence read is a 16-byte read of the 16-byte line that holds
the last byte written. Its data is discarded. The fabric completes a read only after every
earlier debug write is visible to the processors of the target, so a completed
fence proves that the writes before it have landed.

4 Debug memory traffic
======================

4.1 Tags
--------

Debug read tags are ``{2'b11, index}`` with ``index`` from 0 to ``TAGS - 1``.
A tag is allocated when its read is issued and freed when the beat with
``last`` = 1 (or an error beat) arrives. A tag stays busy through a disable, a
port switch, a bus reset or an error, until its last beat has arrived. A freed
tag may be issued again from the next cycle on. The engine never reuses a busy
tag, so a completion always matches the read that was issued with its tag.

4.2 Reads the engine issues
---------------------------

The table below lists every read kind and where its data goes.

=================  =========================  =======================================
Kind               Size                       Destination
=================  =========================  =======================================
context            64 bytes at DCCP, then     DbC info and endpoint contexts
                   8 bytes at DCCP + 0x48
                   and at DCCP + 0x88
ERST entry         16 bytes                   event ring segment base and size
TRB prefetch       up to 128 bytes            TRB cache of the OUT or IN ring
IN data            up to 128 bytes            TX packet buffer, at the packet position
string             up to 128 bytes a read     string descriptor store
fence              16 bytes                   discarded
=================  =========================  =======================================

A read never crosses a 128-byte line. IN data reads are also split at packet
boundaries (1024 bytes of the TD), so each read belongs to one packet.

4.3 Writes the engine issues
----------------------------

OUT data is written in beats of up to 16 bytes, each within one 16-byte line of
memory, in ascending address order. Events are written as one 16-byte write at
the event ring's enqueue pointer.

4.4 Byte alignment
------------------

IN data from memory address ``A`` that lands at TX buffer offset ``P`` is
rotated by ``(P - A) mod 16`` bytes, so each completion beat is written as up to
two byte-masked rows of the buffer. OUT data from RX buffer offset ``Q`` to
memory address ``B`` is rotated by ``(B - Q) mod 16`` bytes, and each write beat
is assembled from at most two adjacent buffer rows. Buffers and memory may be
aligned differently at every byte offset from 0 to 15.

5 Registers
===========

5.1 Access rules
----------------

Registers are 32 bits wide at 4-byte aligned offsets. ``apb_pstrb`` selects the
bytes of a write. Reads of unmapped offsets return 0. Accesses to offsets at or
above 0x050 complete with ``apb_pslverr`` = 1 and no effect.

Reads complete with no wait state. Writes to DCDB and INTEN complete with no wait
state. Writes to every other register cross to the ``clk`` domain and hold
``apb_pready`` low until the engine has taken the value and the status it
returns (section 6.2) has arrived. A read that follows the completed write
therefore shows the write's effect, including bits that it cleared. A typical
write takes 4 to 6 ``pclk`` cycles.

5.2 Register map
----------------

The register map is given below. RO is read only, RW read and write, RW1C
cleared by writing 1, WO write only.

=======  ==========  =====================================================================
Offset   Name        Contents
=======  ==========  =====================================================================
0x000    DCID        RO. [7:0] capability ID 0x0A, [15:8] next 0, [20:16] DCERST max 0
0x004    DCDB        WO, reads 0. [15:8] doorbell target, 0 OUT ring, 1 IN ring. Other
                     targets are ignored.
0x008    DCERSTSZ    RW. [15:0] event ring segment table size, written 1 (section 6.1)
0x010    DCERSTBA    RW. [31:4] event ring segment table base, low word; [3:0] read 0
0x014    DCERSTBA    RW. high word
0x018    DCERDP      RW. [31:4] event ring dequeue pointer, low word; [3:0] read 0
0x01C    DCERDP      RW. high word
0x020    DCCTRL      [0] DCR RO, [2] HOT RW1C, [3] HIT RW1C, [4] DRC RW1C,
                     [23:16] max burst RO 0x0F, [30:24] device address RO, [31] DCE RW
0x024    DCST        RO. [0] ER event pending (section 6.4), [1] IDLE (section 6.1),
                     [2] CTXERR, [31:24] debug port number (PORTSEL + 1 while DCE = 1,
                     else 0)
0x028    DCPORTSC    [0] CCS RO, [1] PED RO, [4] PR RO, [8:5] PLS RO, [13:10] speed RO,
                     [17] CSC RW1C, [21] PRC RW1C, [22] PLC RW1C
0x030    DCCP        RW. [31:6] DbC context pointer, low word; [5:0] read 0
0x034    DCCP        RW. high word
0x038    DCDDI1      RW. [7:0] DbC protocol, [31:16] vendor ID
0x03C    DCDDI2      RW. [15:0] product ID, [31:16] device revision
0x040    PORTSEL     RW. [1:0] root port used by the engine
0x044    INTEN       RW. [0] interrupt enable
0x048    DROPCNT     RO. [15:0] debug beats dropped for a tag that was not outstanding,
                     saturating at 0xFFFF
0x04C    DBGCTL      RW. [1:0] GAP, spacing of debug requests (section 5.5), [2] PAUSE,
                     debug requests held (section 5.6); [31:3] read 0
=======  ==========  =====================================================================

Every RW field resets to 0. DCCTRL.DCE, the engine-owned status bits (DCR, HOT,
HIT, DRC, device address, DCST, DCPORTSC and DROPCNT) and every RW field reset
to 0 on ``presetn``. The engine-owned fields and DCE also clear on ``rst_n``
alone (section 7).

5.3 Port status
---------------

DCPORTSC follows the chosen port while DCE is 1. While DCE is 0 it reads 0,
PLS included, and no change bit is set. A disable clears DCR, DRC, HOT, HIT
and the device address. The fields are set as follows.

=======  =============================================================================
Field    Behaviour
=======  =============================================================================
CCS      ``rpN_connect`` of the chosen port
PR       ``rpN_bus_reset`` while CCS is 1
PED      set when a bus reset ends with CCS 1, cleared on disconnect or disable
PLS      5 (RxDetect) with CCS 0, 7 (Polling) with CCS 1 and PED 0, 0 (U0) with PED 1
speed    4 (SuperSpeed) while CCS is 1, else 0
CSC      set when CCS changes
PRC      set when a bus reset ends
PLC      set when PLS changes
=======  =============================================================================

One Port Status Change event is written for each cycle in which CSC, PRC or
PLC, one or more, is set from 0. Up to seven such events can wait to be
written, and further changes while seven wait write no event of their own. A
change that sets a bit that is already 1 writes no event.

5.4 Concurrent updates
----------------------

Where software and the engine update one register, the outcome is fixed by the
table below.

=====================================  ==================================================================
Case                                   Outcome
=====================================  ==================================================================
RW1C write and engine set, same cycle  the engine's set wins, the bit stays 1 and a new event is written
DCE write 0 with transfers open        packets that have started on the port finish, then the engine stops
DCE write 1 while tags are busy        the enable waits until DCST.IDLE is 1, then proceeds
doorbell with DCE 0                    ignored
doorbell while DCE is 1                latched, and served once the enable has completed
PORTSEL write while DCE is 1           refused with ``apb_pslverr`` = 1, no change
DCERDP write and a new event           DCST.ER follows section 6.4
two doorbells on one ring              the second is merged into the first, since a ring is walked
                                       until it runs out of owned TRBs
DBGCTL write while DCE is 1            accepted, the spacing changes as section 3.5 gives, and PAUSE
                                       holds or releases the requests as section 5.6 gives
DCE write 0 while PAUSE is 1           the disable's writes and fence read wait with the other requests,
                                       and while any of them remain DCST.IDLE stays 0 until PAUSE = 0
                                       is taken and they have completed
DCE write 1 while PAUSE is 1           the enable starts, and its first read waits until PAUSE = 0 is
                                       taken
=====================================  ==================================================================

5.5 Debug share control
-----------------------

DBGCTL lets the chipset hold the engine's share of the request slots below a
quarter while the host controller carries latency-sensitive traffic. GAP sets
the spacing of debug requests at the merge stage (section 3.5), and PAUSE
stops them for a while (section 5.6). Host requests, completions and credits
keep their latency of 3 cycles and spread 0 at every setting. The fields are
given below.

=======  =====  ======  =====  ==========================================================
Bits     Field  Access  Reset  Description
=======  =====  ======  =====  ==========================================================
1:0      GAP    RW      0      debug requests at least 4 x 2^GAP cycles apart
2        PAUSE  RW      0      1 holds every debug request back (section 5.6)
31:3     --     RO      0      read 0, written bits are ignored
=======  =====  ======  =====  ==========================================================

GAP is software-owned like PORTSEL. A write crosses to ``clk`` with wait states
(section 5.1) and is accepted at any time, DCE = 1 included. GAP returns to 0
on ``presetn``, in the register file and in the engine. Through ``rst_n`` alone
it keeps its value and is sent to the engine again with the other
software-owned registers (section 7), before any later write takes effect.

The share costs debug bandwidth, mostly OUT. An OUT write carries at most 16
bytes, so OUT moves at most 16 / (4 x 2^GAP) bytes a cycle. An IN read fetches
up to 128 bytes, so the spacing allows IN at most 128 / (4 x 2^GAP) bytes a
cycle. That is 4 bytes a cycle (38.4 Gb/s at 1.2 GHz) at GAP = 3, and 8, 16
and 32 bytes a cycle at GAP = 2, 1 and 0. The 32-bit port stream carries 4
bytes a cycle, and 64 tags carry 64 x 128 bytes per round trip (8.2 bytes a
cycle at 1,000 cycles), so at GAP = 0 to 2 the port stream and the tags limit
IN before the spacing does. The two directions share the slots with the TRB
prefetch, context and event requests, so IN / 128 + OUT / 16, in bytes a
cycle, is at most 1 / (4 x 2^GAP). The table below gives the resulting bounds
at the 1.2 GHz grade.

===  ============  ==============  =====================  ==============================================
GAP  Spacing       Share of slots  OUT at most            IN at most
===  ============  ==============  =====================  ==============================================
0    4 cycles      1 in 4          38.4 Gb/s              38.4 Gb/s, the port stream
1    8 cycles      1 in 8          19.2 Gb/s              38.4 Gb/s, the port stream
2    16 cycles     1 in 16         9.6 Gb/s               38.4 Gb/s, the port stream
3    32 cycles     1 in 32         4.8 Gb/s               38.4 Gb/s with no other debug request, less
                                                          128 bytes for each slot that another takes
===  ============  ==============  =====================  ==============================================

DBGCTL exists from release 2.1 of the 1.2 GHz grade. In releases 1.0, 1.1
and 2.0, 0x04C is an unmapped offset inside the decoded range: it reads 0, and
a write has no effect and completes without a wait state and without
``apb_pslverr``. Software finds the register by writing a non-zero GAP and
reading it back, since a release without it reads 0.

5.6 Debug pause
---------------

PAUSE stops the engine's memory requests without a disable, for example while
the chipset changes the host controller's memory map, and keeps the engine's
state. While the engine holds PAUSE = 1, no debug request enters the merge
stage. The engine's own requests wait inside it in the order of issue, and
debug requests that have already entered the merge stage leave as usual.
Completions are still diverted and their tags freed, debug completion credits
are returned, and the root-port streams, the APB and ``irq`` keep working.
OUT packets stay in the RX buffer and IN data is not read, so the ports see
back-pressure once the buffers fill (``rx_ready[1]`` falls when no RX slot is
free). Events and string descriptors wait for their writes and reads in the
same way. Host requests, completions and credits keep their latency of 3
cycles and spread 0, paused or not.

The engine takes a write of DBGCTL at the ``clk`` edge at which its own copy
of the register loads the value, and it holds the value from that edge on.
The write's setup edge t_S is the rising ``pclk`` edge at which ``apb_psel``
= 1 and ``apb_penable`` = 0 are sampled. When the engine is out of reset and
no replay is under way (section 7), the register file sends the write to the
engine at t_S + 10 ns. The engine takes it at a ``clk`` edge later than
t_S + 10 ns + 3 cycles and no later than t_S + 10 ns + 5 cycles. The first
``clk`` edge to capture the write is followed by the synchronizer's second
stage, the receiving register and the engine's copy. The fifth cycle allows
the synchronizer to resolve a toggle that arrives with a ``clk`` edge. In a
simulation without delays the take is no later than t_S + 10 ns + 4 cycles.

A write of DBGCTL completes (``apb_pready`` = 1 sampled) no earlier than
t_S + 50 ns. The status word that carries the write's echo leaves the engine
4 cycles after the take, which is before t_S + 20 ns, and returns through the
two-flop synchronizer and the status register in ``pclk``. The write thus
completes at least 40 ns - 5 cycles after the take (35.8 ns, 43 cycles at
833 ps). It completes later while the status crossing still carries an
earlier word.

After the engine takes PAUSE = 1 at edge E, a debug request can still enter
the merge stage at edge E + 1 or E + 2, and at most one of the two. None
enters from E + 3 until PAUSE = 0 is taken. N, the number of cycles after the
take in which a request can still be inserted, is therefore 2. Such a request
is sampled by the fabric at ``fab_req`` at E + 3 or E + 4 (section 3.4),
no later than t_S + 10 ns + 9 cycles, which is more than 30 ns before the
write completes. No debug request appears at ``fab_req`` after a write of
PAUSE = 1 has completed.

After the engine takes PAUSE = 0 at edge R, the first debug request enters
the merge stage at edge R + 4 x 2^GAP - 1, when a request is waiting and
stage 1 holds no host request in that slot. The pause spaces it as if a debug
request had entered at edge R - 1. GAP is the value written with PAUSE = 0,
so a write that clears PAUSE and changes GAP resumes at the new spacing. Each
slot in which stage 1 then holds a host request delays the request by one
cycle, and the fabric samples it at ``fab_req`` 2 cycles after it enters.
The credit condition of section 3.5 always holds at a resume. The engine
takes the write of 0 only after the write of 1 has completed, at least 43
cycles after the take of 1, and the fabric returns each credit within 20
cycles (section 3.3). The table below gives these counts for each GAP, with
no host request in the way.

===  ======================  =====================  ==============================
GAP  Enters the merge stage  Sampled at fab_req     Bound after t_S + 10 ns
===  ======================  =====================  ==============================
0    R + 3                   R + 5                  10 + H cycles
1    R + 7                   R + 9                  14 + H cycles
2    R + 15                  R + 17                 22 + H cycles
3    R + 31                  R + 33                 38 + H cycles
===  ======================  =====================  ==============================

A testbench checks a resume from the ports. Let t_D be the ``clk`` edge at
which the fabric samples the first debug request at ``fab_req`` after t_S,
and H the number of host requests that the fabric samples at ``fab_req`` at
edges after t_S + 10 ns + (4 x 2^GAP + 4) cycles and before t_D. Then::

    t_S + 10 ns + (4 x 2^GAP + 4) cycles  <  t_D  <=  t_S + 10 ns + (4 x 2^GAP + 6 + H) cycles

The upper bound adds the take (at most 5 cycles), the merge stage's
4 x 2^GAP - 1 cycles, one cycle for each slot that stage 1 holds from the
earliest possible end of the spacing on, and the 2 cycles from the merge
stage to ``fab_req``. Each host request counted in H was sampled at ``hc_req``
3 cycles earlier. H can include a host request that did not delay the resume,
so the bound is safe but not tight. The bound holds when a debug request is
waiting from the take on. A request that the engine offers later enters as
section 3.5 gives.

GAP and PAUSE are independent, and one write may change both. They share
byte 0, so every write of PAUSE also writes GAP. The spacing of section 3.5
holds across a pause. The first request after a resume is spaced from edge
R - 1, and therefore lies further from the last request before the pause.

PAUSE is software-owned like GAP. It can be written at any time, DCE = 1
included, and a write completes only after the engine holds the value. It is
sent to the engine with GAP in the DBGCTL step of the replay after ``rst_n``
alone, and a write of DBGCTL made while the replay runs is sent at that step.
PAUSE returns to 0 on ``presetn``, in the register file and in the engine.
Through ``rst_n`` alone the register file keeps it and the replay restores the
engine's copy. Section 7 gives the order of events after each reset alone.

DBGCTL bit 2 exists from release 2.2. A release 2.1 part reads bit 2 as 0
and ignores it on a write, which completes as a GAP write does, with wait
states. In releases 1.0 to 2.0, 0x04C is unmapped (section 5.5). Software
detects release 2.2 or later while the engine is disabled and idle (DCE = 0
and DCST.IDLE = 1), where a pause holds no request back. It writes DBGCTL
with PAUSE = 1 and the GAP that it wants, reads bit 2, and writes PAUSE = 0
with the same GAP. Bit 2 reads 1 from release 2.2 on, and no register tells
a later release from release 2.2.

6 Operation
===========

6.1 Enable
----------

Software writes DCCP, DCERSTSZ, DCERSTBA, DCERDP, DCDDI1, DCDDI2, PORTSEL and
INTEN, then sets DCCTRL.DCE. The engine then performs these steps.

1. It waits until the last disable has completed (DCST.IDLE = 1).
2. It reads the DbC info context (64 bytes at DCCP), the OUT endpoint context
   (DCCP + 0x40) and the IN endpoint context (DCCP + 0x80).
3. It reads entry 0 of the event ring segment table at DCERSTBA.
4. It sets the event enqueue pointer to the segment base with cycle state 1,
   and each transfer ring's dequeue pointer and cycle state from its endpoint
   context.
5. It samples PORTSEL and attaches to the chosen root port. If ``rpN_connect``
   is 1, CCS and CSC are set and a Port Status Change event is written.
6. It walks both transfer rings once, whether or not a doorbell was rung.

The enable always starts the event ring at the segment base and each transfer
ring at its context's dequeue pointer. Before every enable, after a disable or a
reset alike, software initializes the contexts, the transfer rings and the event
ring in memory and points DCERDP at the segment base. The registers need not be
written again after a reset of ``rst_n`` alone, since the register file sends
them to the engine again.

If a context or ERST read fails, DCST.CTXERR is set and the engine stays
disabled until DCE is written 0 and then 1. Software writes DCERSTSZ = 1. With
0 the enable sets CTXERR in the same way, and a larger value is taken as 1.

The context layout is given below.

=============  ========  ======================================================
Offset         Size      Field
=============  ========  ======================================================
0x00           8         String 0 descriptor address
0x08           8         Manufacturer string descriptor address
0x10           8         Product string descriptor address
0x18           8         Serial number string descriptor address
0x20           1 each    lengths of the four string descriptors, in the order above
0x40 + 0x08    8         OUT ring dequeue pointer [63:4], dequeue cycle state [0]
0x80 + 0x08    8         IN ring dequeue pointer [63:4], dequeue cycle state [0]
=============  ========  ======================================================

Each ERST entry holds the segment base (bytes 0 to 7, [63:6]) and the segment
size in TRBs (bytes 8 and 9, 16 to 4096).

A disable (DCE written 0, or ``presetn``) proceeds as follows. Packets that
have started on the port finish, and no new packet starts. OUT packets in the
RX buffer that have not been written to memory are discarded, and IN packets in
the TX buffer that have not started are discarded. A WRITE of data or an event
that has been issued completes, and events not yet issued are dropped. Reads
that are outstanding complete and their data is discarded. The engine then
issues a fence read of the last line of OUT data it wrote since the last such
fence. It may also issue it when an event's own fence already covers that
line, and it omits it when an event was issued after the last OUT write while
no OUT packet or write was in progress. DCST.IDLE becomes 1 only when all of
this has completed, so software may reuse its buffers, rewrite the contexts
and rings, and switch ports once it reads IDLE, and not before. While DCE is 0
every arriving debug beat is discarded, its debug completion credit is
returned, and its tag is freed at its last beat.

IDLE is 1 while no enable or disable step is under way, no debug request waits
to leave, no debug read is outstanding, no fence is owed and no packet moves
on the port, DCE = 1 included. After either reset it reads 0 until the first
status word sent after the release arrives. With the engine idle, that word
arrives at the fourth ``pclk`` edge after the release at the latest, so a read
whose setup edge is the fifth or a later one reads IDLE = 1.

6.2 Register crossing
---------------------

Software-owned fields live in the ``pclk`` domain and are sent to the engine by
a request and acknowledge handshake that holds the register index, the value and
the byte strobes stable. In the engine an unwritten byte keeps its value, and an
RW1C bit acts only when its byte is written. Engine-owned fields live in the ``clk`` domain and return as a status
word by a second handshake. A write completes when a status word that was taken
after the engine applied the write has arrived. The status sender and its held
word are reset while either reset is seen, and the ``pclk`` side ignores status
words until the first one sent after its own reset. Doorbells cross as one toggle
for each ring. ``irq`` is INTEN[0] and DCST.ER.

6.3 Transfer rings
------------------

Each ring is walked from its dequeue pointer. A TRB is owned by the engine when
its cycle bit equals the ring's cycle state. The engine prefetches up to one line
of TRBs (8 TRBs) at a time into the TRB cache, which holds 64 TRBs for each
ring, and processes them in order. An unowned TRB stops the walk until the next
doorbell of that ring. The ownership of each TRB is judged as its beat arrives,
against the ring's cycle state at that point, and an unowned TRB is not kept.
The prefetch stops there. It reads that TRB again at once if a doorbell of the
ring arrived after the read was issued, and otherwise at the next doorbell. A
TRB that software wrote after a prefetch read is therefore never missed. The
prefetch follows a Link TRB as soon as it arrives, so the cache can hold the end
of one lap and the start of the next. A TRB read that fails writes no event, and the ring waits for its next
doorbell. A Link TRB moves the dequeue pointer to its target and
toggles the cycle state when its TC bit is 1. A Normal TRB is a transfer
buffer. Any other type ends its TD with a Transfer event of completion code 5
(TRB Error) and halts the endpoint.

The TRB fields the engine reads are listed below.

=====================  =============================================================
Field                  Meaning
=====================  =============================================================
dword 0 and 1          data buffer pointer (Normal) or ring segment pointer [63:4] (Link)
dword 2 [16:0]         transfer length in bytes (Normal)
dword 3 [0]            cycle bit
dword 3 [1]            toggle cycle, TC (Link)
dword 3 [2]            interrupt on short packet, ISP
dword 3 [4]            chain, CH (Normal; a TD ends at a TRB with CH = 0)
dword 3 [5]            interrupt on completion, IOC
dword 3 [15:10]        TRB type, 1 Normal, 6 Link
=====================  =============================================================

A zero-length Normal TRB is allowed and moves no data. Software keeps at least
one TRB of each transfer ring free, as the xHCI ring-full rule requires, since
the engine may still hold the Link TRB of the previous lap. As xHCI also
requires, software writes a TRB slot again only after a Transfer event for a
TRB at or after that slot in ring order has been written, so the TRBs of a TD
stay in memory until then. The IN transfer unit may read them again in that
time (section 6.6).

6.4 Events
----------

Events are 16-byte TRBs written at the enqueue pointer of the event ring, with
the ring's cycle state in dword 3 bit 0. The enqueue pointer wraps to the
segment base after the segment's last TRB, and the cycle state toggles. The
ring is full when the next enqueue position equals the dequeue pointer in
DCERDP, and the engine then waits before writing. The segment holds at least 16 TRBs, and the engine never writes an event at the
position of DCERDP, so the ring holds one entry less than its size. Each event
is followed by its own fence read, and at most 14 events are written ahead of
the posted pointer. Events are numbered modulo 32, and a number is not used
again while the fence read of the event that last had it is open, so a late
fence can never post a newer event. An event is posted once its fence read
completes, and a fence read that fails posts its event as one that succeeds.
DCST.ER (the pending level) is 1 while DCERDP lies behind the posted enqueue
pointer in ring order, that is, while it lies outside the positions from the
posted pointer to the enqueue pointer, both included. ER is 0 while the engine
holds DCE = 0, from the ``clk`` edge after the one at which it takes the
write. The engine uses DCERDP[16:4] alone, so the high word may be written in
either order or not at all.

The event formats are below.

============================  ==============================================================
Event                         Fields
============================  ==============================================================
Transfer (type 32)            dword 0 and 1 TRB pointer; dword 2 [23:0] residual length,
                              [31:24] completion code; dword 3 [15:10] 32, [20:16] endpoint
                              ID (0 OUT, 1 IN)
Port Status Change (type 34)  dword 0 [31:24] port number (PORTSEL + 1); dword 2 [31:24]
                              completion code 1; dword 3 [15:10] 34
============================  ==============================================================

A Transfer event is written for a TRB with IOC = 1 when its transfer completes,
for a TRB with ISP = 1 on a short packet (section 6.5), and for any TRB that
ends in an error.
Apart from a disable or a reset (sections 6.1 and 7), an IN TRB loses its
event only to a failed read of its own TD (section 6.6).
The completion codes are 1 Success, 13 Short Packet, 2 Data Buffer Error (a read
that failed), 3 Babble (an OUT packet longer than the TD had room for) and 5 TRB
Error.

6.5 OUT transfers
-----------------

Bulk OUT packets of up to 1024 bytes arrive on endpoint 1 into one of eight
1 KB slots of the RX buffer. ``rx_ready[1]`` is 1 while a slot is free, the
port is enabled (PED = 1, after a bus reset), the device is configured (DCR = 1)
and HOT is 0. Bulk data moves in either direction only while PED and DCR are
both 1. The engine writes each packet into the buffers of the current OUT TD
in order. A packet shorter than 1024 bytes ends the TD, and so does a packet
that fills the TD's buffers exactly. A packet that does not fit in the TD's
remaining space fills it, the rest is discarded and the TD ends with code 3
(Babble). Babble does not halt the endpoint. A packet's slot is freed when all
of its write requests have been issued.

The TRB where the data ended gets residual length ``TRB length - bytes
written`` and completion code 13 if the residual is non-zero, else 1. It gets
its event when it has IOC, or when it has ISP and either the residual is
non-zero or a packet shorter than 1024 bytes ended the TD there. A short
packet that ends exactly at the end of a TRB with ISP therefore gives that
TRB an event with residual 0 and code 1. The TD's later TRBs get none, even
with IOC. This departs from xHCI, which also gives the TD's last TRB its
event when it has IOC, so software sets ISP on every TRB of an OUT TD of
several TRBs.

A zero-length TRB completes when the engine reaches it, before the data of any
later TRB, so its event can come before the packet that holds that data. Only
the last TRB of a TD whose TRBs are all zero-length waits for a packet. A
packet that writes no byte (a zero-length packet) ends the TD in the first of
its TRBs that still has room, or in its last TRB when none has room.

Where the data ends exactly at the end of a TRB that only zero-length TRBs
follow in its TD, the outcome depends on the packet. A packet shorter than
1024 bytes ends the TD at that TRB, which gets its event by the rule above,
and the zero-length TRBs get none. After a packet of 1024 bytes the engine
reaches the zero-length TRBs, each completes with its event when it has IOC,
and the TD ends at its last TRB without waiting for another packet.

Releases 1.0 to 2.4 carry erratum E-7, which loses the event of a TRB with
ISP where a short packet ends exactly at its end (integration notes, section
16).

6.6 IN transfers
----------------

The engine reads each IN TD's buffers into the TX buffer as packets of 1024
bytes, the last packet holding the rest of the TD. A TD whose length is a
multiple of 1024 (including 0) ends with a zero-length packet. A packet is
offered on endpoint 1 once all its reads have completed and ``tx_ready[1]`` is
1. IN TDs are served one at a time, in ring order. A packet starts on the port
only while PED = 1, DCR = 1 and HIT = 0, also when it is already queued for
transmission, so a packet queued before a disconnect or a bus reset waits
until the device is configured again.

An event TRB is a TRB that may need a Transfer event: one with IOC = 1, and
the last TRB of every TD, which a failed read gives an event. Once every
packet that holds data of a TRB with IOC = 1 has been sent, its Transfer event
is written with residual 0 and code 1. The event of a TD's last TRB, when it
has IOC = 1, also waits for the zero-length packet that closes a TD whose
length is a multiple of 1024. IN Transfer events are written in ring order,
so a zero-length TRB's event follows the event of the TRB before it, and no
success event comes before the packets that hold the data of the TRBs before
it have been sent, or discarded for a failed read. The number of event TRBs in one packet is not limited, and zero-length
TRBs and Link TRBs may lie among them. A TD ends with its last event and its
last packet, which is its final event where its last TRB has IOC = 1.

The other ways in which a TD can end or stop are given below.

=====================  ==========================================================================
Case                   Outcome
=====================  ==========================================================================
Failed read            The packets before the one whose read failed, of this TD and of earlier
                       TDs, are sent first, and the events that they complete are written. The
                       TD's last TRB then gets a Transfer event with code 2 and residual 0, and
                       HIT is set. The packet whose read failed and every later packet of the TD
                       are discarded with the events of their TRBs, so no packet of the TD is
                       sent after HIT is set. The TRBs of the next TD keep their events, a
                       zero-length TRB that opens it included, and they follow the code 2 event
                       in ring order. The event of such a zero-length TRB does not wait for HIT
                       to be cleared, while the next TD's packets do.
TRB of a type other    The packet that is open at that TRB is closed with the data before it and
than Normal or Link    sent, unless it is empty. The events of the TRBs before it follow as
                       above, then the TRB gets a Transfer event with code 5, the TD ends and
                       HIT is set.
Disable, ``presetn``   Events not yet issued are dropped, and packets that have not started are
                       discarded (section 6.1).
``rst_n`` alone        The engine is cleared with every TD and event it holds (section 7).
Bus reset or           The TD waits until the device is configured again. A packet that was cut
disconnect             is sent again from its first byte, and the events follow as above.
=====================  ==========================================================================

The engine keeps up to eight event records, each for an event TRB that waits
for its packets to be sent. When a ninth event TRB ends in a packet that is
still open while all eight records wait for that packet, the engine saves
that TRB's ring position and the ring's cycle state and goes on filling the
packet without records. Once the packet has closed, it holds the TD until
that packet and every earlier one have been sent and the events of the eight
records have been passed to the event writer, which writes events in the
order it takes them. It then reads the ring again
from the saved position, following Link TRBs, writes the events of the event
TRBs up to the packet's last TRB and goes on with the TD. For the open packet
the engine therefore holds eight records, two ring positions, one cycle state
and a few flags, whatever the number of TRBs, Link TRBs or IOC bits in it, and
no count can fill that state. The second walk reads TRBs that the first walk
has passed, which the rule of section 6.3 keeps in memory until then.

A packet with at most eight event TRBs costs no extra read. A packet with
nine or more costs, after it has been sent, one TRB prefetch read for each
128-byte line or Link TRB of its second walk, with one such read in flight at
a time.

A TD becomes current when its doorbell has been rung after its last TRB was
written and the previous IN TD has ended or stopped as given above. Its end,
or the outcome given above, comes within B counted cycles of that point::

    B = (2 x S + 4 x K + 8) x (L + 64 x 2^GAP)

The terms are given in the next table. S counts twice because a packet with
nine or more event TRBs has its TRBs read twice, and in the worst layout of a
ring (a Normal TRB at the end of a 128-byte line, then a Link TRB) each
prefetch read brings one slot.

=====  ==============================================================================
Term   Meaning
=====  ==============================================================================
S      ring slots that the TD spans, its Normal TRBs and the Link TRBs between them
K      packets of the TD, a closing zero-length packet included
L      the fabric's longest read round trip, in cycles
GAP    DBGCTL.GAP (section 5.5)
=====  ==============================================================================

A cycle is counted only when all of the following hold.

* The port is configured: DCR = 1 and PED = 1.
* The endpoint is not halted (HIT = 0), and PAUSE = 0.
* The event ring has room (section 6.4).
* Stage 1 holds no host request in that cycle.
* The debug host holds ``tx_ready[1]`` = 1, or a packet is moving on the
  port.
* No OUT Transfer event and no Port Status Change event waits to be
  written, since the event writer takes those before an IN event.

A bus reset or a disconnect stops the count until the device is configured
again, and a failed TRB read of the IN ring stops it until the ring's next
doorbell (section 6.3). A TD is open when B counted cycles have passed without its end or an
outcome of the table above. No TD that this specification allows stays
open.

Releases 1.0 to 2.2 carry erratum E-1, and releases 1.0 to 2.3 carry the
errata of a failed read and of the events of the TD after it (integration
notes, section 16).

6.7 Root port streams
---------------------

A beat moves on ``rx`` when ``rx_valid`` and ``rx_ready[rx_ep]`` are both 1, and
on ``tx`` when ``tx_valid`` and ``tx_ready[tx_ep]`` are both 1. A ready bit,
once 1, stays 1 until the last beat of a packet on its endpoint has moved,
except on a bus reset or a disconnect. Then both sides discard a partial packet,
and the ready bits fall. After a disconnect ``rx_ready[1]`` stays 0 and no
bulk IN packet starts until a bus reset has ended with CCS = 1 and the device
is configured again (sections 6.5 and 6.6). A
sender starts a packet on an endpoint only while that endpoint's ready bit is 1,
and never interleaves beats of two packets. Every beat but the last has
``keep`` = 4'b1111. The last beat's ``keep`` is 4'b0001, 4'b0011, 4'b0111 or
4'b1111, and a zero-length packet is one beat with ``keep`` = 0 and ``last``
= 1. Control packets are never held behind bulk packets, since the two
endpoints have their own ready bits.

6.8 Control endpoint
--------------------

``rx_ready[0]`` is 1 while DCE is 1 and CCS is 1. A SETUP packet (8 bytes,
``rx_setup`` = 1) starts a control transfer and aborts any transfer in
progress. The engine answers the standard requests below. Any other request is
answered with a STALL, one beat with ``tx_stall`` = 1, ``keep`` = 0 and
``last`` = 1 on endpoint 0. Data stages are truncated to ``wLength``. The
status stage is a zero-length packet, sent by the engine for requests with no
data stage and received from the debug host after a data stage.

=================================  ==================================================================
Request                            Answer
=================================  ==================================================================
GET_DESCRIPTOR device              18 bytes: 0x12 0x01, bcdUSB 0x0320, class 0xDC, subclass 0x02,
                                   protocol DCDDI1[7:0], max packet 0x09, vendor DCDDI1[31:16],
                                   product DCDDI2[15:0], device DCDDI2[31:16], strings 1 2 3,
                                   one configuration
GET_DESCRIPTOR configuration       44 bytes: configuration (one interface, self powered), interface
                                   (class 0xDC, two endpoints), bulk OUT 0x01 and bulk IN 0x81 with
                                   1024-byte packets, each with a SuperSpeed companion of max
                                   burst DCCTRL[23:16]
GET_DESCRIPTOR string 0 to 3       the descriptor read from memory at the context's address for
                                   that index, its length from the context, or a STALL when the
                                   read fails
SET_ADDRESS                        stores the address in DCCTRL[30:24]
SET_CONFIGURATION 1                sets DCR and DRC; value 0 clears DCR and sets DRC
GET_CONFIGURATION                  1 byte, 1 with DCR set, else 0
GET_STATUS                         2 bytes, 0x0001 for the device, halt bit for an endpoint,
                                   0x0000 for interface 0 while DCR = 1
GET_INTERFACE                      1 byte, 0x00 for interface 0 while DCR = 1
SET_FEATURE, CLEAR_FEATURE halt    sets or clears HOT (endpoint 0x01) or HIT (endpoint 0x81)
=================================  ==================================================================

GET_STATUS and GET_INTERFACE to any other interface, or to interface 0 while
DCR = 0, are answered with a STALL.

A bus reset clears DCR, the device address, HOT and HIT, aborts any packet in
progress on the port, and keeps DRC and the TRB state. A disconnect clears PED,
DCR and the device address, keeps DRC, and keeps HOT and HIT until the next bus
reset. An IN packet that was cut is sent again from its first byte once the
device is configured again. Releases 1.0 to 2.3 carry the errata of a
reconnect without a bus reset and of the interface requests (integration
notes, section 16).

7 Resets
========

Both resets are synchronous and active low. Each must be held for at least four
``pclk`` cycles (40 ns), which covers the two-flop synchronizer of the other
domain and the handshakes that it must clear. No port accepts a transfer while
the logic behind it is in reset. ``rpN_rx_ready``, ``rpN_tx_valid``, the credit
outputs and ``hc_cpl_valid`` and ``fab_req_valid`` are 0 during ``rst_n``, and
``apb_pready`` is 0 during ``presetn``.

The table below gives the effect of each reset.

==========================  ===================================================================
Reset                       Effect
==========================  ===================================================================
rst_n and presetn together  everything returns to its reset state
rst_n alone                 the engine, the host path and the credits are cleared; the register
                            file clears DCE and every engine-owned field, keeps the software-owned
                            fields, and sends all of them to the engine again after ``rst_n``
                            ends, so a later DCE write alone re-enables with the programmed addresses
presetn alone               the register file returns to its defaults; the engine sees a disable
                            and its copies of the software-owned fields return to 0; the host path
                            is not disturbed
==========================  ===================================================================

``rst_n`` is seen low in ``pclk`` while it is low and at the first two ``pclk``
edges after it rises, or the first three when the first of them follows the
rise by at most one ``clk`` cycle. It is also seen low at the first two
``pclk`` edges after ``presetn`` rises, since ``presetn`` also clears the
synchronizer of ``rst_n``. A write whose setup edge falls in that time
completes at once and is sent by the replay when it goes to a software-owned
register, and a write that sets DCE or clears an RW1C bit completes with
``apb_pslverr`` = 1 and no effect. A write that was waiting for the crossing
when ``rst_n`` fell completes once ``rst_n`` is seen.

DBGCTL.PAUSE follows these rules as GAP does. ``presetn`` alone ends a pause,
and ``rst_n`` alone does not. After ``presetn`` alone both copies of PAUSE are 0, and the engine
clears its copy at the same ``clk`` edge as DCE, so the disable of section 6.1
proceeds without waiting for a resume. After ``rst_n`` alone the engine's copy
is 0, but the engine is disabled and issues no request. The replay sends DBGCTL
as its last step. A DCE write made while the replay runs waits, with
``apb_pready`` low, until the engine has taken that step and its echo has
returned, and only then crosses. An enable after ``rst_n`` alone therefore
starts with the PAUSE that software last wrote, and no debug request leaves
between the reset and the replay.

``rst_n`` is the chipset's host-path reset, shared with the host controller and
the fabric, so all three leave reset on the same edge. The engine accepts a
request beat, a completion beat and a credit in the first cycle after ``rst_n``
is released, with 8 debug request credits.

.. ----------------------------------------------------------------------------
.. protocol_models.rst : Murphi models of the host path and ring protocols
.. ----------------------------------------------------------------------------

==================================
ORILLIA-DBC Protocol Models
==================================

1 Models
========

Two Murphi models check the protocols of ORILLIA-DBC at the smallest size at
which requests collide. The message model (``models/messages.m``) holds the
credits, tags, completion beats, TRB prefetch and ownership, events and disable
of the engine as messages between the host controller, the engine, the fabric
and software, and treats every message that its receiver does not expect as an
error. The pipeline model (``models/merge_pipeline.m``) holds the request and
completion channels of the host path cycle by cycle, with the merge and divert
tables.

``make model`` runs both models outside CI. It translates each model with
rumur, compiles the C output with ``-O2 -mcx16``, runs it on 4 threads with a
limit of 300 seconds, and then runs every fault variant of section 6, each of
which must stop on its own error. The constant ``FAULT`` in each model selects
the variant, and 0 is the design as the RTL builds it. A run may also set other
constants of a model. The message model uses this for the event number hold of
MD-16 (``NUMBER_HOLD``) and for a smaller event segment. Logs and a summary
table are written to ``build/model``. The target fails when a run of the design
does not pass, when a variant does not stop on its expected error, on a
time-out, and when rumur is not installed.

The design now holds an event number while its fence is open (MD-16, RTL
commit 99b2dae), and the message model does the same by default. The earlier
design, without the hold, is kept as a variant that must stop on counterexample
PM-13 of section 6.2.

Each model also lists cover properties, which are cases the search must
reach, such as two interleaved debug reads or a debug request at the full
quarter rate. A cover that is never reached is an error, so a check cannot
pass because the model never got there.

2 Message model
===============

2.1 Agents
----------

The table below lists the agents of the message model and what each holds.

==============  ======================================  ==========================================
Agent           State                                   Behaviour
==============  ======================================  ==========================================
Host            two host tags, host request credits     issues two-beat reads, takes beats in
                                                        order, returns a host completion credit
                                                        for every beat
Engine          debug request credits, tag table,       reads the context at enable, prefetches
                prefetch pointer and cycle state,       TRBs and follows Link TRBs ahead of the
                doorbell flag, TRB cache in arrival     walk, writes OUT data and transfer
                order, one transfer in progress, event  events, issues a fence read after every
                enqueue and posted positions, the       event, stops after a disable
                event number of each open fence
Fabric          a queue for each request class, open    performs debug requests in issue order,
                reads with their beats, both            returns a request credit when it
                completion credit counts, memory        performs a request, sends the next beat
                                                        of any open read
Software        enqueue pointer and cycle state,        writes TRBs and the Link TRB, rings the
                transfers queued, event consumer        doorbell, reads events and writes DCERDP,
                position                                clears DCE once, waits for DCST.IDLE,
                                                        rebuilds the event ring and context and
                                                        sets DCE again
==============  ======================================  ==========================================

Memory holds one transfer ring of three Normal TRBs and a Link TRB with
toggle, one data buffer for each Normal TRB, an event ring of three entries and
the endpoint context. A TRB carries its cycle bit and a transfer sequence
number, a data buffer the sequence number last written to it, and an event the
cycle bit, the TRB slot and the sequence number. Once software has read an
event, the model forgets the event's slot and sequence number and the contents
of its data buffer. Once the engine has taken a TRB, the model forgets the
TRB's sequence number. Nothing reads these fields again before they are
rewritten, and forgetting them keeps equal states equal.

The prefetch reads from its pointer to the end of a line of two TRBs, one read
at a time, when the cache has room for the whole read. Each beat is judged as
it arrives, against the prefetch cycle state. An owned TRB is appended to the
cache. The first unowned TRB and every later beat of the read are dropped. An
owned Link TRB is kept and ends the read, the pointer moves to slot 0, and the
cycle state toggles when the read lands. The walk takes TRBs from the head of
the cache. The ring's cycle state at the head is known to the model alone, and
the lap of each cache entry follows from the Link TRBs ahead of it.

Every event write is followed by its own fence read, which carries the event
number, and the write lane takes no further write until that fence is issued.
A completed fence posts every event up to its own when its number lies between
the posted count and the written count, compared modulo the range of the
number, as ``event_writer`` does. The model also records the order in which
open fences were issued. From that record it knows the fenced position
exactly, which is the end of the events that a completed fence has proved to
be in memory, and the checks compare the posted position with it.

A read returns the memory contents at the moment the fabric performs it, and
all beats of one read come from that moment. A completion credit is returned
in the same step as the beat that spent it, and a request credit in the step
in which the fabric performs the request. A credit that arrived later would
only take choices away from the engine or the fabric, so no behaviour is lost
for the safety checks.

2.2 Sizes
---------

The sizes of the message model are compared with the design's in the table
below. The figures in parentheses are those of the small-segment run.

==================================  ==============  =====================================
Quantity                            Model           Design
==================================  ==============  =====================================
host tags                           2               192 (0x00 to 0xBF)
debug tags                          2               ``TAGS``, 16 to 64
beats of a read                     1 or 2          1 to 8
TRBs in a prefetch line             2               8
TRB cache                           4               64 for each ring
transfer ring                       3 Normal, Link  segment of 16 or more
event segment                       3 (2)           16 to 4096
events written ahead of posted      2 (1)           14
event number                        modulo 6 (4)    modulo 32
host request, completion credit     1, 1            the neighbours' counts
debug request, completion credit    2, 2            8, 8
transfer sequence number            modulo 2        none (the model's own)
disables                            1               any number
==================================  ==============  =====================================

The sequence number is kept modulo 2 because the ring has three Normal TRBs,
so a TRB or data buffer left from the lap before always carries the other
value. Event positions count the cycle bit, so they run modulo twice the
segment. The design's 5-bit event number is likewise twice its smallest
segment of 16, so in the model a position is also the event number.

The model's window of one entry less than the segment is wider than the
design's 14 for a segment of 16. A narrower window only takes event writes
away, so a safety result for the model's window holds for the design's too.
With three Normal TRBs software has at most two events unread, so a segment of
three never fills. The small-segment run (segment 2, window 1, event number
modulo 4) is the one in which a full event ring stops the engine, and its
fences complete in order. The covers that need fences out of order hold
trivially in that run, and the full-ring cover holds trivially in the main run.

The model allows one disable, which keeps the progress check meaningful. A
state in which the disable is still allowed could always reach an idle ring by
disabling, but every state after the disable must drain by itself.

2.3 Checks
----------

The checks of the message model are listed below. An error in a rule is a
message that its receiver does not expect.

======================================================  ===========  ====================
Check                                                   Kind         Property
======================================================  ===========  ====================
debug or host beat for a tag that is not busy, out of   error        tags, beats
order, or with ``last`` on the wrong beat
credit returned beyond the grant, request or beat       error        credits
beyond the receiver's queue
beat of a read issued before the disable taken as data  error        tags, disable
TRB taken out of sequence                               error        ownership, order
software writes a TRB or Link TRB that the engine       error        ownership
holds in its cache
event written over an event software has not read       error        event ownership
transfer event out of order, or visible before its      error        order, data
data
both request credits and both completion credits are    invariant    credits
conserved
a busy debug tag has exactly one read in the fabric     invariant    tags, disable
no unowned TRB is kept in the cache (every entry        invariant    ownership
matches memory and the cycle state of its lap)
DCST.IDLE means every debug write has landed            invariant    disable, order
no event is posted before its fence completes (the      invariant    events, order
posted position is never ahead of the fenced one)
DCST.ER means the event is in memory                    invariant    pending level
a fenced event that software has not read raises        invariant    pending level
DCST.ER
every transfer, read, tag and fence completes (from     liveness     deadlock
every reachable state a state with nothing
outstanding, every event posted, the engine running
and every tag free is reachable)
no state without a successor                            deadlock     deadlock
======================================================  ===========  ====================

A host read can always be issued in the model, so a state with no successor
cannot arise, and the liveness property is the real deadlock check. The engine
takes TRBs in sequence and every transfer completes, so the sequence check and
the liveness property together show that the engine never misses a TRB that
software has handed over.

2.4 Left out
------------

The message model leaves out the items below. Each is covered elsewhere or
does not change the order of messages.

* The IN ring, IN data reads and TX buffer placement. The OUT ring stands for
  both walks, and IN data reads use the same tags and divert as TRB reads.
* Byte alignment, TD boundaries, short packets, zero-length TRBs, TRB errors
  and halted endpoints.
* Failed reads (status 1 or 2), Port Status Change events, the ERST read, the
  control endpoint and string reads. The three context reads are one 1-beat
  read. A Port Status Change event is posted by the same event number
  arithmetic as a transfer event, so PM-13 applies to it too.
* Beats past a Link TRB in the same read. The Link TRB ends a line in the
  model, and the design drops such beats.
* The TRB register in front of the transfer engine, which frees a cache entry
  one TRB early. The room check therefore binds a little earlier in the model.
* Time. Credit return within 20 cycles, the pipeline latency and the ``pclk``
  crossing are not modelled. Register writes and doorbells reach the engine
  at once, which section 6.2 of the interface specification allows, since a
  write completes only after the engine has applied it. The registered copies
  in the engine (the landing of a prefetch a cycle after its last beat, the
  registered fence result and event window, and the settling cycles after an
  event write) act at once. A doorbell in the cycle of a landing is taken as
  one just before it, which the design treats alike.
* Resets, host writes and reads of other lengths. Host reads are all two beats
  long, and the engine's reads cover one beat.
* DROPCNT. A correct fabric never sends a beat for a free tag, so the model
  treats one as an error.

3 Pipeline model
================

3.1 Registers and tables
------------------------

The pipeline model holds the registers and tables below, each updated once
per clock edge.

=========================  ==================================================================
Register or table          Content
=========================  ==================================================================
stage 1                    west input register of ``hc_req``, a host request or empty
stage 2                    merge register, a host request, a debug read with its tag, a
                           debug write, or empty
stage 3                    east output register, driving ``fab_req``
debug left                 a debug request left stage 3 at the last edge
debug request credits      count of debug-class request credits, 0 to the grant
credit input               east input register of ``fab_req_dbg_credit``
debug offer                ``dbg_req_valid`` with its kind and tag, held until taken
host request credit path   three registers from ``fab_req_credit`` to ``hc_req_credit``
completion stage 1         east input register of ``fab_cpl``
divert register            stage 2 of the completion channel
completion stage 3         west output register, driving ``hc_cpl``, host beats only
debug completion credit    register driving ``fab_cpl_dbg_credit``
host completion credit     three registers from ``hc_cpl_credit`` to ``fab_cpl_credit``
path
tag table                  busy bit and next expected beat of each debug tag
=========================  ==================================================================

3.2 Cycle
---------

One rule fires for each clock edge. It picks the inputs of the cycle (a host
request, a new debug offer, a credit from each neighbour, one completion beat
of a host tag with tag[7] = 0, a host tag with tag[7:6] = 2'b10 or an open
debug read) and lets each neighbour sample the outputs. It then loads every
register.

The merge takes the debug offer (``dbg_req_take``) when stage 1 is empty, the
credit count is not zero, and stage 2, stage 3 and the debug-left flop hold no
debug request, which is the window of section 3.5 of the interface
specification. Stage 2 loads the host request of stage 1 if there is one, else
the taken offer. The credit count loads ``count - take + credit input``. The
divert register passes host beats to stage 3 and keeps a debug beat from it,
and the debug completion credit register loads 1 at the edge at which the
divert register takes a debug beat from the east input register. There is
no stall and no bypass on either channel.

Four reference delay lines keep what the west port, the east port and both
credit inputs received over the last three edges, apart from the pipeline. The
neighbours compare each sample with the line.

3.3 Sizes
---------

The sizes of the pipeline model are given below.

==================================  =======  ==========================================
Quantity                            Model    Reason
==================================  =======  ==========================================
host request credits                2        host requests in consecutive slots
host completion credits             1        host and debug beats already alternate
debug request credits               2        one credit cannot reach the quarter rate
debug completion credits            1        two reads still interleave
debug tags, beats of a debug read   2, 2     interleaved beats and ``last``
==================================  =======  ==========================================

With one debug request credit a take at edge ``n`` can be followed by the next
only at edge ``n + 5``, so the window would never bind. Two credits reach one
request in four slots, which a cover shows.

3.4 Checks
----------

The checks of the pipeline model are listed below.

==================================================  ===========  ===============================
Check                                               Kind         Property
==================================================  ===========  ===============================
host request, completion and both host credits      error        latency exactly 3 cycles, no
arrive exactly 3 edges after they entered, and                   loss and no repeat
nothing else arrives
host completion changed on the way                  error        beats pass unchanged
debug request in more than one slot in four, seen   error        quarter-slot limit
at the east port
requests or completions beyond a neighbour's        error        no class overspends
buffer, credits beyond the grant
debug beat for a free tag, out of order or with     error        no beat lost or repeated
``last`` on the wrong beat
debug request taken but not placed in stage 2       error        no request lost
all four credit loops are conserved                 invariant    credits
a busy tag has its read in the pipe, the fabric     invariant    tag table
or the divert path
every debug request is taken and every debug        liveness     deadlock
read completes
==================================================  ===========  ===============================

3.5 Left out
------------

The pipeline model leaves out addresses, data, lengths, status and host tag
values (a host beat carries only its tag class), the engine's use of diverted
beats, and ``rst_n``. The fabric returns a credit at any time from the cycle
after it took the request, with no upper bound. A new debug offer is presented
one cycle after a take, whereas ``ring_dma`` may present it at the same edge.
This changes nothing, because the window allows no take in the three cycles
that follow.

4 Results
=========

The table below is the summary of ``make model`` on the model files of this
revision, with rumur 2025.02.02, 4 threads and the C output compiled with
``-O2 -mcx16``. Times are wall-clock seconds of the checker alone. The
liveness proof runs on one thread after the search and takes most of the time
of a passing run. The settings column names the constants that a run sets
apart from the committed model, and "small segment" stands for
``NUMBER_HOLD=1,EVENT_SLOTS=2,EVENT_MOD=4,EVENT_WINDOW=1``.

==============  =====  ===============  ========  ===========  =======  ===============================================
Model           Fault  Settings         Result    States       Seconds  First error
==============  =====  ===============  ========  ===========  =======  ===============================================
messages        0                       pass      3,288,573    122
messages        0      NUMBER_HOLD=0    fails     936,287      10       no event is posted before its fence completes
messages        0      small segment    pass      1,550,979    53
messages        1      NUMBER_HOLD=1    fails     1,201        0        transfer event visible before its data
messages        2      NUMBER_HOLD=1    fails     1,222        0        no event is posted before its fence completes
messages        3      NUMBER_HOLD=1    fails     11           0        a busy debug tag has exactly one read in the
                                                                        fabric
messages        4      NUMBER_HOLD=1    fails     3,108,735    100      every transfer, read and tag completes
messages        5      NUMBER_HOLD=1    fails     127          0        every debug beat returns its completion credit
messages        6      NUMBER_HOLD=1    fails     3,342        0        DCST.ER means the event is in memory
messages        7      NUMBER_HOLD=1    fails     68,799       1        software wrote a Link TRB the engine owns
messages        8      NUMBER_HOLD=1    fails     63,581       1        DCST.ER means the event is in memory
messages        9      NUMBER_HOLD=1    fails     390          0        no unowned TRB is kept in the cache
messages        10     NUMBER_HOLD=1    fails     4,264        0        no unowned TRB is kept in the cache
messages        11     NUMBER_HOLD=1    fails     32,260       0        a fenced event that software has not read
                                                                        raises DCST.ER
messages        12     NUMBER_HOLD=1    fails     45,334       1        a fenced event that software has not read
                                                                        raises DCST.ER
merge_pipeline  0                       pass      526,303      69
merge_pipeline  1                       fails     5,345        0        debug request in more than one slot in four
merge_pipeline  2                       fails     70           0        debug request taken but not placed
merge_pipeline  3                       fails     32           0        debug completion credits are conserved
merge_pipeline  4                       fails     1,904        0        debug request credits are conserved
==============  =====  ===============  ========  ===========  =======  ===============================================

The whole target took 11 minutes 32 seconds, translation and compilation
included, and every case ended as expected. The
state counts of a failing run vary from run to run, because the threads find
the error in a different order. Every cover property of the three passing
message runs and of the pipeline run is reached. The fault variants of the
message model run with the hold of MD-16, so that each stops on its own error
and not on PM-13.

A first form of the message model with three debug tags, an event segment of
four, a window of two and the event number modulo 8 took 811 seconds and
52,438,059 states with the hold, and never filled the event ring. A ring of
four Normal TRBs was stopped at 600 seconds. Both were cut down to the sizes
of section 2.2.

5 Decisions for the specification
=================================

5.1 Ring walk and TRB ownership
-------------------------------

MD-1
  A ring has at most one prefetch read outstanding. The engine keeps a
  doorbell flag for each ring, set by a doorbell of the ring and cleared when
  a TRB read of the ring is issued. A read that stopped at an unowned TRB reads
  that TRB again at once if the flag is set when the read lands, or a doorbell
  arrives in that cycle. Otherwise the prefetch stops, and the next doorbell
  restarts it. (PM-1)

MD-2
  The prefetch follows a Link TRB as soon as the Link TRB's beat arrives. The
  read is cut there, the prefetch pointer takes the Link TRB's target, and the
  prefetch cycle state toggles when the read lands, so the next read starts at
  the target against the toggled state. The TRB cache is filled in arrival
  order, not by ring slot, and can hold the end of one lap and the start of
  the next. The walk moves its dequeue pointer when it reaches the cached Link
  TRB, without another read. (PM-15)

MD-3
  Ownership is judged for each TRB as its beat arrives, against the prefetch
  cycle state, which includes the toggles of the Link TRBs that the prefetch
  has followed. The first unowned TRB of a read and every later beat of that
  read are dropped, so nothing unowned is kept in the cache. An owned TRB stays
  cached until it is processed, since software cannot change it. The model
  shows that no TRB left from an earlier lap is ever taken for one of the
  next. (PM-14, PM-15)

MD-4
  After the context read the engine walks each ring once without waiting for
  a doorbell. Doorbells that arrive before the walk starts are ignored, since
  the first prefetch read is issued after them.

MD-5
  Software keeps at least one TRB of each transfer ring free, as the xHCI ring
  full rule requires. The engine relies on this, since it may still hold the
  Link TRB of the lap before when software hands over the last Normal TRB of
  the lap. (PM-4)

5.2 Events and the pending level
--------------------------------

MD-6
  Every event write is followed by its own fence read, which carries the
  event's 5-bit number, and the write lane takes no further write until that
  fence is issued. Fences may complete in any order, since they are reads on
  different tags. A completed fence posts every event up to and including its
  own when its number lies from the posted count up to the last event written,
  modulo 32, and posts nothing otherwise. A fence that completes
  after a later one therefore posts nothing. At most 14 events are written
  ahead of the posted pointer. (PM-3, PM-16, PM-17)

MD-7
  Event positions count TRBs from the segment base. DCST.ER is 1 when DCERDP,
  measured from the posted position modulo the segment size, lies further
  ahead than the enqueue position does. DCERDP at the posted position, or
  anywhere from there to the enqueue position, means that software has read
  every posted event, even one it read before the post. A DCERDP write never
  moves the posted position. The level is right as long as fewer events than
  the segment holds are written ahead of the posted position, which the window
  of 14 and a segment of at least 16 ensure. (PM-2, PM-3)

MD-8
  The engine never writes an event at the position of DCERDP (the ring holds
  at most one entry less than its size), so no event overwrites one that
  software has not read.

MD-16
  No event is written while an open fence carries the number that the event
  would take, that is, while the fence of the event 32 events earlier has not
  completed. One bit for each event number, set when the event is written
  and cleared when its fence completes, is enough. With the hold, a fence
  that completes late can never be taken for the fence of a newer event,
  however long the fabric holds it. The interface specification (section
  6.4) and the event writer hold the number so. Without the hold, PM-13
  shows the result.

5.3 Disable and enable
----------------------

MD-9
  While DCE is 0 every arriving debug beat is discarded, its debug completion
  credit is returned, and its tag is freed at its last beat. No beat is
  matched against a read of the new enable, because the enable waits for an
  empty tag table, so the tag table needs no discard bit. A TRB that has been
  taken but whose writes are not issued is dropped. (PM-7, PM-8)

MD-10
  The disable fence is issued only when a write has been issued since the last
  fence read. DCST.IDLE is 1 when no tag is busy and no fence is owed, which
  means every write the engine issued has landed. (PM-6)

MD-11
  After clearing DCE, software rewrites the contexts, the transfer rings and
  the event ring, and reuses buffers, only once DCST.IDLE is 1. Earlier, a
  write of the disabled engine may still land in them.

5.4 Fabric
----------

MD-12
  The fabric performs debug requests in the order of arrival, and a debug read
  returns the memory contents of one moment, after every earlier debug write.
  The model does not cover a fabric that returns the beats of one read from
  different moments. (PM-5)

5.5 Host path pipeline
----------------------

MD-13
  ``dbg_req_take`` is decoded from stage 1, the debug credit count, stage 2,
  stage 3 and one flop that records a debug request leaving stage 3 at the
  last edge. It never depends on the west port. (PM-9, PM-10)

MD-14
  The debug request credit count loads ``count - take + credit`` at every edge,
  where credit is the east input register of ``fab_req_dbg_credit``. A credit
  sampled at edge ``e`` is counted at edge ``e + 1`` and can be spent by a
  take at edge ``e + 2``. (PM-12)

MD-15
  The divert stage compares ``tag[7:6]`` with 2'b11, so host tags 0x80 to
  0xBF pass west unchanged. ``fab_cpl_dbg_credit`` is driven from a register
  that loads at the same edge as the divert register, from the debug beat of
  the east input register, so the fabric samples the credit 2 cycles after the
  engine sampled the beat. The west output register carries an empty slot in
  place of a diverted beat. (PM-11)

6 Counterexamples and bench tests
=================================

6.1 Found in the specification
------------------------------

The cases below were found by running the models against the protocol as the
interface specification first stated it. Each led to a decision of section 5,
and each fault variant keeps the original behaviour so that ``make model``
shows it again.

PM-1, doorbell during a prefetch read (messages, fault 4)
  The prefetch reads a slot before software has written it. Software writes
  the TRB and rings the doorbell while the read is in flight. The beat then
  arrives unowned, and a prefetch that ignores the doorbell flag stops when
  the read lands. No further doorbell comes, and the model reports that from
  this state no transfer completes. Fixed by MD-1.

  Bench test ``pm1_doorbell_in_flight``: hold the completion of a TRB prefetch
  in the fabric model, write the next TRBs and ring the doorbell before the
  completion returns, and check that every TRB is processed.

PM-2, DCST.ER with software ahead of the fence (messages, fault 6)
  With a fence read for each event and DCST.ER defined as posted pointer not
  equal to DCERDP, polling software reads an event and writes DCERDP before
  the event's fence read completes. DCERDP is then ahead of the posted pointer,
  and DCST.ER reads 1 with no event to read. Fixed by MD-7.

  Bench test ``pm2_poll_before_fence``: delay the fence completion in the
  fabric model, let the software model read the event from memory and write
  DCERDP, and check that DCST.ER and ``irq`` stay 0.

PM-3, events a segment ahead of the posted pointer (messages, fault 8)
  Without the window, events 0, 1 and 2 are written to a segment of three
  while the fences of events 0 and 1 are open, and the write of event 2 is
  still queued in the fabric. Software has read events 0 and 1. The enqueue
  position has come round to the posted position, so the pending level sees
  no events written ahead of it, takes DCERDP for a position behind it and
  reads 1, while event 2 is not yet in memory. Fixed by the window of MD-6,
  which MD-7 relies on.

  Bench test ``pm3_fence_held``: hold one fence completion back in the fabric
  model while more events than the event ring holds are written, read and
  acknowledged, and check DCST.ER and ``irq`` against the events in memory in
  every cycle.

PM-4, full transfer ring (messages, fault 7)
  Software that fills all three Normal TRBs writes the Link TRB's cycle bit
  for the next lap while the engine still holds the Link TRB of the lap before.
  Fixed by MD-5, which is a rule for software.

  Bench test ``pm4_ring_limit``: run the smallest ring segment with the
  software model keeping exactly one TRB free, and the fabric model returning
  the Link TRB's prefetch as late as it may, and check that no transfer hangs.

6.2 Found in the design as built
--------------------------------

The case below was found by running the message model against the prefetch
and event rules that the RTL follows (MD-1 to MD-3, MD-6 and MD-7), before
the hold of MD-16. The model shows it with ``NUMBER_HOLD`` at 0, and the
hold removes it.

PM-13, a late fence taken for a newer event (messages, fault 0)
  The event number has 5 bits, and fences may complete in any order with no
  bound on how late. The steps below give the model's trace in the design's
  numbers. The model runs them with event numbers modulo 6 and a segment of
  three, and its trace has 89 steps.

  1. Event 0 is written and lands. Its fence read is issued on one tag and
     performed by the fabric, but the fabric holds its completion.
  2. Events 1 to 30 are written one at a time, each with its own fence on
     other tags. Each fence completes and posts every event up to its own,
     event 0 included, which is correct since its write landed earlier.
     Software reads every event and writes DCERDP. The posted count is 31.
  3. Event 31 is written and lands, and its fence read is issued and held.
  4. The OUT data of the next transfer and event 32 are written. Both writes
     are still queued in the fabric. Event 32 carries number 0 again.
  5. The completion of step 1 arrives with ``evt_done_seq`` = 0. The engine
     computes ``done_step`` = 0 + 1 - 31 = 2 modulo 32. Two events are open,
     so it posts events 31 and 32, and the posted count becomes 33 (1 modulo
     32).
  6. DCST.ER and ``irq`` rise. Software reads event 31 and writes DCERDP. The
     posted position is still ahead of DCERDP, so DCST.ER stays 1, but event
     32 is not in memory and its fence read has not even been issued.

  A stale fence is taken for a newer one whenever at least 32 minus the open
  events have been posted since it was issued and its number equals that of
  an open event. With 14 events open this takes 18 posted events. The model's
  first error is at step 5 ("no event is posted before its fence
  completes"), and with that check removed DCST.ER is seen with no event in
  memory at step 6. Posting too early also acknowledges a Port Status Change
  event early, since it uses the same comparison. Fixed by MD-16, once
  adopted.

  Bench test ``pm13_fence_number_reuse``: hold the fence of one event in the
  fabric model, pass 31 further events each with its own fence, write two more
  with their writes and fences held, then release the first fence, and check
  that DCST.ER, ``irq`` and the Port Status Change acknowledge follow only the
  events in memory.

6.3 Seeded faults
-----------------

The cases below are faults put into the models to show that the checks bite.
Each names a rule of the specification that the bench must also hold.

=====  ===============  ==========================================  ======================================  ===========================================
ID     Model, fault     Fault                                       First error                             Bench test
=====  ===============  ==========================================  ======================================  ===========================================
PM-5   messages, 1      fabric performs queued debug requests in    transfer event visible before its data  ``pm5_event_after_data``: the fabric model
                        any order                                                                           checks on each event write that the data
                                                                                                            writes of its transfer have landed
PM-6   messages, 2      event posted and DCST.IDLE shown without    no event is posted before its fence     ``pm6_fence``: ``irq`` rises only after the
                        a fence read                                completes                               event has landed, and DCST.IDLE after a
                                                                                                            disable only with no write queued in the
                                                                                                            fabric
PM-7   messages, 3      a disable frees the tag table               a busy debug tag has exactly one read   ``pm7_disable_tags``: disable with every
                                                                    in the fabric                           tag busy, set DCE again at once, check the
                                                                                                            context and data that follow
PM-8   messages, 5      no completion credit for a beat discarded   every debug beat returns its            ``pm8_discard_credit``: after a disable with
                        after a disable                             completion credit                       reads open, the fabric model holds all 8
                                                                                                            debug completion credits again
PM-9   merge, 1         merge ignores the quarter-slot window       debug request in more than one slot     ``pm9_quarter``: over every 4 consecutive
                                                                    in four                                 ``fab_req`` slots at most one debug request
PM-10  merge, 2         take decided from the west port instead     debug request taken but not placed      ``pm10_take``: host requests in alternate
                        of stage 1                                                                          cycles with a debug offer pending, and
                                                                                                            every taken request reaches the fabric
PM-11  merge, 3         divert compares tag[7] only                 debug completion credits are conserved  ``pm11_divert``: host completions with tags
                                                                                                            0x80 to 0xBF reach ``hc_cpl`` after 3 cycles
PM-12  merge, 4         a returned debug credit masks a take in     debug request credits are conserved     ``pm12_credit_same_cycle``: the fabric model
                        the same cycle                                                                      returns a debug credit in the cycle of a
                                                                                                            take and checks its buffer never exceeds 8
PM-14  messages, 9      an unowned TRB is kept in the cache (the    no unowned TRB is kept in the cache     ``pm14_unowned_not_cached``: the fabric
                        prefetch still stops there)                                                         model returns a line whose second TRB is
                                                                                                            unowned and the rest owned, software then
                                                                                                            writes the TRB and rings, and every TRB is
                                                                                                            processed once, in order
PM-15  messages, 10     the prefetch follows a Link TRB but         no unowned TRB is kept in the cache     ``pm15_link_ahead``: the Link TRB is cached
                        toggles its cycle state only when the                                               while the walk is behind it, the next lap's
                        walk reaches the Link TRB                                                           first line still holds the lap before, and
                                                                                                            none of it is processed until software
                                                                                                            writes it
PM-16  messages, 11     a fence posts only its own event, and only  a fenced event that software has not    ``pm16_fence_out_of_order``: the fences of
                        when every earlier event is posted          read raises DCST.ER                     two events complete in reverse order, and
                                                                                                            ``irq`` rises at the first completion with
                                                                                                            DCST.ER covering both events
PM-17  messages, 12     a late fence moves the posted pointer back  a fenced event that software has not    ``pm17_late_fence``: the fence of the
                        to its own event                            read raises DCST.ER                     earlier event completes last and leaves
                                                                                                            DCST.ER and ``irq`` unchanged
=====  ===============  ==========================================  ======================================  ===========================================

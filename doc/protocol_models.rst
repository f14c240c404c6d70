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
credits, tags, completion beats, TRB ownership, events and disable of the
engine as messages between the host controller, the engine, the fabric and
software, and treats every message that its receiver does not expect as an
error. The pipeline model (``models/merge_pipeline.m``) holds the request and
completion channels of the host path cycle by cycle, with the merge and divert
tables.

``make model`` runs both models outside CI. It translates each model with
rumur, compiles the C output with ``-O2 -mcx16``, runs it on 4 threads with a
limit of 300 seconds, and then runs every fault variant of section 6, each of
which must stop on its own error. The constant ``FAULT`` in each model selects
the variant, and 0 is the specified design. Logs and a summary table are
written to ``build/model``. The target fails when the specified design does
not pass, when a variant does not stop on its expected error, on a time-out,
and when rumur is not installed.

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
Engine          debug request credits, tag table, TRB   reads the context at enable, prefetches
                cache, dequeue pointer and cycle        TRBs, writes OUT data and transfer
                state, one transfer in progress, event  events, issues fence reads, stops after
                enqueue and posted positions, fence     a disable
                state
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
toggle, one data buffer for each Normal TRB, an event ring of two entries and
the endpoint context. A TRB carries its cycle bit and a transfer sequence
number, a data buffer the sequence number last written to it, and an event the
cycle bit, the TRB slot and the sequence number.

A read returns the memory contents at the moment the fabric performs it, and
all beats of one read come from that moment. A completion credit is returned
in the same step as the beat that spent it, and a request credit in the step
in which the fabric performs the request. A credit that arrived later would
only take choices away from the engine or the fabric, so no behaviour is lost
for the safety checks.

2.2 Sizes
---------

The sizes of the message model are compared with the design's in the table
below.

==================================  ==============  =====================================
Quantity                            Model           Design
==================================  ==============  =====================================
host tags                           2               192 (0x00 to 0xBF)
debug tags                          2               ``TAGS``, 16 to 64
beats of a read                     1 or 2          1 to 8
TRBs in a prefetch line             2               8
transfer ring                       3 Normal, Link  segment of 16 or more, 64 cached
event ring                          2 entries       segment of 16 to 4096
host request, completion credit     1, 1            the neighbours' counts
debug request, completion credit    2, 2            8, 8
transfer sequence number            modulo 2        none (the model's own)
disables                            1               any number
==================================  ==============  =====================================

The sequence number is kept modulo 2 because the ring has three Normal TRBs,
so a TRB or data buffer left from the lap before always carries the other
value. Event positions count the cycle bit, so they run modulo four. The model
allows one disable, which keeps the progress check meaningful. A state in which
the disable is still allowed could always reach an idle ring by disabling, but
every state after the disable must drain by itself.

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
TRB beat for a cache slot that was not fetched, beat    error        tags, disable
of a read issued before the disable taken as data
TRB taken out of sequence                               error        ownership, order
software writes a TRB or Link TRB that the engine owns  error        ownership
event written over an event software has not read       error        event ownership
transfer event out of order, or visible before its      error        order, data
data
both request credits and both completion credits are    invariant    credits
conserved
a busy debug tag has exactly one read in the fabric     invariant    tags, disable
an owned TRB in the cache matches memory                invariant    ownership
DCST.IDLE means every debug write has landed            invariant    disable, order
DCST.ER means the event is in memory                    invariant    events, order
the posted pointer never falls behind DCERDP            invariant    events
every transfer, read and tag completes (from every      liveness     deadlock
reachable state a state with nothing outstanding, the
engine running and every tag free is reachable)
no state without a successor                            deadlock     deadlock
======================================================  ===========  ====================

A host read can always be issued in the model, so a state with no successor
cannot arise, and the liveness property is the real deadlock check.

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
  read.
* Time. Credit return within 20 cycles, the pipeline latency and the ``pclk``
  crossing are not modelled. Register writes and doorbells reach the engine
  at once, which section 6.2 of the interface specification allows, since a
  write completes only after the engine has applied it.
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
and the debug completion credit register loads 1 when the divert register
holds a debug beat. There is no stall and no bypass on either channel.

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
of a passing run.

==============  =====  ========  ===========  =======  ===============================================
Model           Fault  Result    States       Seconds  First error
==============  =====  ========  ===========  =======  ===============================================
messages        0      pass      3,165,039    70
messages        1      fails     1,702        0        transfer event visible before its data
messages        2      fails     620          0        DCST.ER means the event is in memory
messages        3      fails     11           0        a busy debug tag has exactly one read in the
                                                       fabric
messages        4      fails     3,117,330    80       every transfer, read and tag completes
messages        5      fails     116          0        every debug beat returns its completion credit
messages        6      fails     1,775        0        DCST.ER means the event is in memory
messages        7      fails     16,744       0        software wrote a Link TRB the engine owns
messages        8      fails     130,292      1        DCST.ER means the event is in memory
merge_pipeline  0      pass      648,550      72
merge_pipeline  1      fails     4,558        0        debug request in more than one slot in four
merge_pipeline  2      fails     136          0        debug request taken but not placed
merge_pipeline  3      fails     267          0        host completion credits are conserved
merge_pipeline  4      fails     1,348        0        debug request credits are conserved
==============  =====  ========  ===========  =======  ===============================================

The whole target took 5 minutes 30 seconds, translation and compilation
included. The state counts of a failing run vary from run to run, because the
threads find the error in a different order. Every cover property of both
passing runs is reached.

5 Decisions for the specification
=================================

5.1 Ring walk and TRB ownership
-------------------------------

MD-1
  A ring has at most one prefetch read outstanding. The engine keeps one bit
  for each ring that a doorbell of the ring has arrived since that read was
  issued. An unowned TRB stops the walk only if the bit is 0 when the TRB
  arrives. Otherwise the slot is read again. A doorbell that arrives while the
  walk is stopped restarts it. (PM-1)

MD-2
  A prefetch read never extends past a Link TRB. TRBs after the Link TRB are
  read once the walk has followed it, against the toggled cycle state, so the
  TRB cache never holds TRBs of two laps.

MD-3
  Ownership is judged for each TRB when its beat arrives, against the ring's
  cycle state at that moment. An unowned TRB is not kept in the cache. An
  owned TRB stays cached until it is processed, since software cannot change
  it.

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
  At most one fence read for events is outstanding. A WRITE_EVT whose fence
  cannot be issued because another is outstanding is covered by the next fence
  read, which is issued when the outstanding one completes. A fence read posts
  every event written before it was issued, and ``evt_done`` stands for every
  WRITE_EVT before it. (PM-3)

MD-7
  Event positions include the lap, that is the enqueue pointer and the cycle
  bit, counted modulo twice the segment size. DCST.ER is 1 while the posted
  position is ahead of DCERDP. A DCERDP write that passes the posted position
  moves the posted position to DCERDP, and a fence whose events software has
  already read posts nothing. (PM-2, PM-3)

MD-8
  The engine never writes an event at the position of DCERDP (the ring holds
  at most one entry less than its size), so no event overwrites one that
  software has not read.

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
  loaded at the edge after the one that loaded the debug beat into the divert
  register. The west output register carries an empty slot in place of a
  diverted beat. (PM-11)

6 Counterexamples and bench tests
=================================

6.1 Found in the specification
------------------------------

The cases below were found by running the models against the protocol as the
interface specification first stated it. Each led to a decision of section 5, and each fault variant
keeps the original behaviour so that ``make model`` shows it again.

PM-1, doorbell during a prefetch read (messages, fault 4)
  The engine reads slots 0 and 1 before software has written them. Software
  writes both TRBs and rings the doorbell while the second beat is still in
  flight. The doorbell clears the stop that the first beat caused, but the
  second, unowned beat stops the walk again, and no further doorbell comes.
  The model reports that from this state no transfer completes. Fixed by
  MD-1.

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

PM-3, posted pointer a lap behind (messages, fault 8)
  With a fence read for each event and no move of the posted pointer on a
  DCERDP write, two fence reads are held back while software reads three
  events. The posted position is then a lap behind DCERDP and, compared modulo
  twice the segment size, appears ahead of it, so DCST.ER reads 1 with an
  empty ring. With the event position counted modulo 8, an earlier form of the
  model found the same kind of fault after 41,620,562 states and 284 seconds,
  when a late fence moved the posted pointer back. Fixed by MD-6 and MD-7.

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

6.2 Seeded faults
-----------------

The cases below are faults put into the models to show that the checks bite.
Each names a rule of the specification that the bench must also hold.

=====  ===============  ==========================================  ======================================  ===========================================
ID     Model, fault     Fault                                       First error                             Bench test
=====  ===============  ==========================================  ======================================  ===========================================
PM-5   messages, 1      fabric performs queued debug requests in    transfer event visible before its data  ``pm5_event_after_data``: the fabric model
                        any order                                                                           checks on each event write that the data
                                                                                                            writes of its transfer have landed
PM-6   messages, 2      event posted and DCST.IDLE shown without    DCST.ER means the event is in memory    ``pm6_fence``: ``irq`` rises only after the
                        a fence read                                                                        event has landed, and DCST.IDLE after a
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
PM-11  merge, 3         divert compares tag[7] only                 host completion credits are conserved   ``pm11_divert``: host completions with tags
                                                                                                            0x80 to 0xBF reach ``hc_cpl`` after 3 cycles
PM-12  merge, 4         a returned debug credit masks a take in     debug request credits are conserved     ``pm12_credit_same_cycle``: the fabric model
                        the same cycle                                                                      returns a debug credit in the cycle of a
                                                                                                            take and checks its buffer never exceeds 8
=====  ===============  ==========================================  ======================================  ===========================================

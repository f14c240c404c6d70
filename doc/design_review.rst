.. ----------------------------------------------------------------------------
.. design_review.rst : findings of the plan reviews and their coverage
.. ----------------------------------------------------------------------------

=============================
ORILLIA-DBC Design Review
=============================

1 Method
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case.
The plan was fixed for every finding, and each fix is covered by a bench run or
a flow run. The bench runs are described in the test plan of the testbench.

2 First review
==============

The table below lists the findings of the first review of the architecture.

=====  ========  ===============================================  ==================================================  ==============================
ID     Severity  Failing case                                     Fix                                                 Covered by
=====  ========  ===============================================  ==================================================  ==============================
DR-1   high      One completion credit count lets the fabric      Two credit classes at the east edge on both         bench ``credits``
                 overrun the host controller's buffer with the    channels. Host credits pass through untouched and
                 engine's 8 extra credits.                        debug beats use only the engine's 8.
DR-2   high      An interrupt toggle flipped twice within one     The interrupt is a level (event pending) and is     bench ``irq``
                 ``pclk`` period is never seen, and ``irq``       cleared only through DCERDP.
                 stays low.
DR-3   high      A reset of one domain alone is not carried       Each reset is synchronized into the other domain,   bench ``resets``
                 across the crossings, leaving DCE or stale       the receiving side of each crossing is held in
                 toggles behind.                                  reset, ``presetn`` acts as a disable and ``rst_n``
                                                                  alone clears DCE and engine-owned fields.
DR-4   high      With ``rst_n`` synchronized separately in each   ``rst_n`` is the shared synchronous host-path       bench ``resets``
                 block, the fabric's first credit can arrive      reset, and the engine accepts a beat or credit in
                 while the engine is still in reset.              the first cycle after release.
DR-5   medium    A disable frees tags with reads in flight, so a  A tag stays busy until its last beat, and an         bench ``disable``
                 reused tag takes a stale completion.             enable starts only with an empty tag table
                                                                  (DCST.IDLE).
DR-6   medium    A rotated 128-byte read at 0x1003 spans two TX   Each diverted beat is rotated and written as up to  bench ``in_align``
                 rows that other tags also write, so whole-row    two byte-masked rows in adjacent banks.
                 writes destroy their bytes.
DR-7   medium    Sixteen upright macros in one row leave          Two macro rows with a macro-free host band,         floorplan check in CI
                 channels too narrow for taps and hold buffers.   taps in every channel row by script.
DR-8   medium    Free-running macro clocks cost 5.4 mW a macro    Each macro's read and write clocks are gated on     sign-off power and IR run
                 before the 3 mW that sign-off adds.              their enables; the grid is sized for both.
DR-9   medium    Buses planned on M4 over the macros, which       Host-path and buffer buses run east-west inside     bus plan, global-route
                 block M1 to M4.                                  the host band on M4 and M6.                         congestion map
DR-10  medium    4 debug request credits do not cover a 20-cycle  8 debug request credits, fabric return within 20    bench ``workload``
                 fabric return at the quarter-slot rate.          cycles stated and modelled.
=====  ========  ===============================================  ==================================================  ==============================

3 Second review
===============

A second review of the plan found the cases below. Each was settled in the
interface specification before the RTL of the affected unit.

=====  ========  ===============================================  ==================================================  ==============================
ID     Severity  Failing case                                     Fix                                                 Covered by
=====  ========  ===============================================  ==================================================  ==============================
SR-1   high      Debug writes have no completion, so an event     The fabric performs debug requests in issue order.  bench ``order``,
                 could reach memory before its data, and a        An event is posted only after a fence read of it,   bench ``disable``
                 disable could report idle with writes in         and a disable ends with a fence read of the last
                 flight.                                          written line.
SR-2   high      A SETUP packet waits behind a bulk packet that   One ready bit per endpoint on ``rx`` and ``tx``,    bench ``control``
                 cannot enter a full RX buffer, and the control   each meaning room for a whole packet.
                 request times out.
SR-3   high      After ``rst_n`` alone the engine has lost the    The register file sends every software-owned        bench ``resets``
                 settings that the register file still shows,     register again after ``rst_n`` ends.
                 so a DCE write alone enables with zeros.
SR-4   medium    Clearing the interrupt can erase a newer         The pending level is the posted enqueue pointer     bench ``irq``
                 event's interrupt.                               against DCERDP, so only a DCERDP write that
                                                                  consumes every event clears it.
=====  ========  ===============================================  ==================================================  ==============================

4 Review of the interface specification
=======================================

The interface specification and the unit plan extend the architecture, so they
were reviewed the same way before the RTL was final. The findings and their
fixes are below.

=====  ========  ===============================================  ==================================================  ==============================
ID     Severity  Failing case                                     Fix                                                 Covered by
=====  ========  ===============================================  ==================================================  ==============================
R2-1   high      A host write with tag 0xC3 is booked as debug    The credit class of every request beat, write       bench ``credits``
                 class, and an engine write with tag 0 as host    included, is its tag. The engine writes with tag
                 class, so both credit counts drift.              0xC0.
R2-2   high      A doorbell merged into a walk is lost when the   A doorbell flag for each ring forces a new read     bench ``in_align``
                 prefetch read returned the TRB before software   of the TRBs from the first unowned one.
                 wrote it.
R2-3   high      After ``presetn`` alone a stale status word      The status sender is reset with either reset, and   bench ``resets``
                 arrives and completes the next write early.      ``pclk`` ignores words sent before its own reset
                                                                  ended. Writes during ``rst_n`` have stated
                                                                  outcomes.
R2-4   high      A re-enable after ``rst_n`` alone reuses stale   Every enable starts from the contexts and the       bench ``resets``
                 ring state from memory.                          segment base, which software initializes before
                                                                  each enable. The replay keeps only the addresses.
R2-5   high      IDLE rises while an OUT packet is still          IDLE waits for port packets, discarded buffers,     bench ``disable``
                 arriving, and a port switch then mixes two       issued writes and the fence. PORTSEL is sampled
                 ports.                                           when the enable proceeds.
R2-6   medium    A byte write to DCCTRL either clears HOT or      The byte strobes cross with the data, and RW1C      bench ``control``
                 disables the engine, depending on how strobes    bits act only in written bytes.
                 are applied.
R2-7   medium    A bus reset in mid-packet leaves the root port   Both sides discard a partial packet on a bus reset  bench ``disable``
                 holding a partial packet that the resend         or disconnect, and ready falls only then.
                 extends.
R2-8   medium    A doorbell during the enable sequence is         Doorbells are latched while DCE is 1, and both      bench ``resets``
                 either ignored or served, depending on reading.  rings are walked once when the enable completes.
R2-9   medium    IN reads split at lines and packets need 9       The workload uses 128-byte aligned buffers, and     bench ``workload``
                 reads per packet for a misaligned buffer, which  ``TAGS`` is chosen with the rate in view.
                 leaves ``in_gbps`` at the goal with no margin.
R2-10  medium    The band carries 640 to 1,020 signals at its     Buffer buses may use M6 over the macro rows, and    bus plan, global-route
                 densest cut, not 490.                            the bus plan counts the real buses before freeze.   congestion map
R2-11  low       A fence answered from the fabric's write queue,  A read completes only after earlier writes are      bench ``order``
                 and DCERDP moving past the posted pointer,       visible. The pending level compares in ring order.
                 break the pending rule.
R2-12  low       The ``pclk`` domain has about 370 flops, so its  The ``pclk`` chain holds the ``pclk`` flops and is   scan check in CI
                 chain cannot match the seven ``clk`` chains.     not held to the ``clk`` chains' length.
=====  ========  ===============================================  ==================================================  ==============================

5 Review of the implementation
==============================

A reading of the implementation at commit 62208ff, against the specification
and the sign-off configuration, found cases IM-1 to IM-6 below. IM-7 was found
while the bench was extended for the mutant survivors, by reading the transmit
pipeline, and was shown by a directed test before the fix. IM-8 and IM-9 were
found while release 1.1 was prepared. Each was fixed at its cause.

=====  ========  ===============================================  ==================================================  ==============================
ID     Severity  Failing case                                     Fix                                                 Covered by
=====  ========  ===============================================  ==================================================  ==============================
IM-1   high      Both SDCs set a false hold path from             Each reset is retimed by a register of its own      ``make report-resets``, run
                 ``presetn``, and the shift SDC from ``rst_n``,   clock before the other clock's synchronizer. Both   027: hold at FF +24.8 ps
                 so the hold of these synchronous inputs at the   ports keep their input budgets and hold checks,     (``rst_n``), +73.3 ps
                 registers of their own clocks was never          and only register-to-synchronizer paths are         (``presetn``); fails on the
                 checked.                                         bounded across clocks (commit 287a8aa).             SDC of commit 5b80b15
IM-2   high      The bus plan stated no repeater spacing and the  The plan derives each net's longest unrepeated      ``make check-buses`` and its
                 bus report only counted repeaters. Three bits    length from the design slew, the driver's tables    fault runs, records 018 and
                 ran over their planned length because the merge  and the wire's RC, the report holds every net to    019: 6 departing segments
                 and divert logic left the centre column.         it, and the ECO stage sizes drivers for it. The     before, 1 in run 039, none
                                                                  logic between column registers joins their          in release 1.1 (record 020,
                                                                  placement region (commits 686e818, cbefb86,         run 049)
                                                                  dcaa8e7). Release 1.1's ECO moves the last
                                                                  bit's AND2 beside its register (commit c4ded69).
IM-3   medium    ``make signoff`` stopped at a failing sign-off   The target runs sign-off and the project's checks   ``make signoff``, runs 033,
                 run, so the project's checks never ran on a      whichever fails, and fails at the end if either     035 and 039, section 3 of
                 failing design.                                  did (commit ef09ca8), and the fault runs even       the release record
                                                                  after a failing check (commit b6d877f).
IM-4   low       A static drop estimate stood beside sign-off's   The script was removed (commit 5b80b15). Sign-off   sign-off ``ir``
                 IR check, referenced by nothing.                 gives the project's IR figure.
IM-5   medium    Protocol-model cases PM-14 to PM-17 and a Port   Each is a bench test from the specification, in     bench ``in_align``, ``irq``,
                 Status Change acknowledge behind a late fence    the runs that the test plan names (commit           ``control``
                 had no bench test.                               284e90c). Every run passes on the RTL.
IM-6   medium    Two mutants survived: a macro clock-gate enable  The macro models fail a run on a clock edge while   sign-off ``mutants``, run
                 stuck at 1, and the replay pacing at the         the port's enable is low (commit bbffe3d), and the  035: 30 of 30 and 19 of 20
                 specified clock ratio.                           run ``replay`` has ``pclk`` 200 ppm slow with a     caught; the survivor left
                                                                  write at every step of the replay (commit           is listed in the test plan
                                                                  284e90c). Of the two survivors of the next draw,
                                                                  the replay sent without waiting for each echo is
                                                                  caught by a DCE write during the replay (commit
                                                                  ebc247c); the other is listed with its reason.
IM-7   high      A first IN beat refused in the cycle that        The refusal takes back that cycle's issued count    bench ``replay`` (commit
                 issues a five-beat packet's last beat left the   too (commit c55423b).                               4938e65), failed at
                 packet counted as issued, so it was never sent                                                       157,939 ns before the fix
                 and the next packet went twice.
IM-8   medium    The integration notes barred the chip from       The notes give hold at FF for every edge from       ``make check-hold-edges`` and
                 driving the clock ports faster than a BUFx2 on   ideal to BUFx2 and drop the limit. Timed with       its fault run, runs 048 and
                 a 1.5 ps hold miss that came from the timing     the model's constraints, the miss is the input      049: +10.1 ps (``clk``) for
                 model session, where no input, data inputs too,  ``hc_req_data[73]`` with no driver, which the       every edge
                 has a driving cell.                              port budgets exclude. A project check times hold
                                                                  across the range of clock edges (commit e786190).
IM-9   medium    The view read-back timed the models with ideal   The read-back times them with propagated clocks     ``make read-views``, run 047:
                 clocks, so its margins read up to 49 ps larger   and fails a port more than 2 ps from the block's    0.9 ps at most; a model that
                 than the block's own and could not show a model  own slack, a tolerance derived in the integration   counts the clock driver
                 that is wrong at the clock pin.                  notes (commits 74f3cef, 121174e).                   fails by 44.2 ps
=====  ========  ===============================================  ==================================================  ==============================

6 Review of the 1.2 GHz grade
=============================

The 1.2 GHz grade (ORILLIA-DBC Architecture, section 10, Speed grade 1.2 GHz)
was reviewed by one reviewer who had only the requirements and the plan. The
budgets, hold, crossings, power and drop, throughput and the rebuild of the
earlier releases were worked through at 833 ps. The two findings below were
shown with a failing case, and the plan was fixed for each. No failing case
was found for power and drop (estimated at about 113 mW and 1.2% at
1.2 GHz), the one-period bound on the crossings, macro paths with the 10%
derate, hold, scan shift, the SLVT share, utilization, the debug credit loop
or the rebuild of releases 1.0 and 1.1.

=====  ========  ===============================================  ==================================================  ==============================
ID     Severity  Failing case                                     Fix                                                 Covered by
=====  ========  ===============================================  ==================================================  ==============================
SG-1   high      Port budgets scaled with the period (``rst_n``   Every port budget keeps release 1.1's value in ps.  sign-off of
                 at 416.5 ps) assume that the chip's reset net    The reset path is closed by a reset tree built for  ``orillia_dbc_1g2`` (setup and
                 and edge wiring get faster, but the chip's       it and by the reset applied at the last gate        ``rst_n`` paths at SS), the
                 wiring does not change. With the chip's 500 ps,  before each register's data pin. ``rst_n`` stays    project's reset report at
                 ``rst_n`` needs 955 ps against 833 ps (-122 ps,  one signal released on the same edge in all three   0.833 ns
                 not -39 ps), and about 239 ps are left from the  blocks, and any change of that is reviewed again.
                 north pin to registers up to 216 um away.
SG-2   low       The IN floor of 28.8 Gb/s is 90% of a 32 Gb/s    The grade's IN floor is 34.56 Gb/s. The bench's     goal ``bench_in_gbps`` of the
                 port stream. At 833 ps the 32-bit stream         round trip of 1,000 cycles is 833 ns at the grade,  workload at 0.833 ns on the
                 carries 38.4 Gb/s, so an IN stream idle in one   and at 1,200 cycles 64 tags still allow 65.5 Gb/s,  RTL and on the grade's final
                 cycle of five (30.7 Gb/s) would pass.            so the port limits the rate.                        netlist (targets
                                                                                                                      ``function-1g2`` and
                                                                                                                      ``bench-gate-1g2``)
=====  ========  ===============================================  ==================================================  ==============================

Both findings are closed on release 2.0. For SG-1, the grade's sign-off
(run 067) meets setup at SS with +32.5 ps, and the ``rst_n`` paths, the
worst class at the start (-122.6 ps on release 1.1's layout, run 051), keep
+38.6 ps there (run 064). The project's reset report at 833 ps (run 068,
``make check-resets`` with the grade's constraints) gives ``rst_n`` to the
``clk`` registers +43.9 ps of setup at SS and +40.1 ps of hold at FF, and
186.2 ps from the pin to its latest register of the 230.1 ps that the budget
leaves. For SG-2, the workload at 0.833 ns gives IN 35.96 Gb/s on the RTL
(sign-off's bench, run 067) and 37.19 Gb/s on the grade's final netlist (run
065), both above 34.56 Gb/s.

7 Review of the late change
===========================

The late change of release 2.1 (ORILLIA-DBC Architecture, section 11, Late
change: debug share control) was reviewed by one reviewer who had the
requirements, the plan and release 2.0's sources and records. Register writes
during traffic, each reset alone, the crossing, the frozen table and
equivalence, the bench's limits, the scan and floorplan checks, timing at the
merge stage, throughput and utilization were worked through. The three
findings below were shown with a failing case, and the plan was fixed for
each. No failing case was found for the merge stage at 833 ps, the throughput
figures, a write of GAP during traffic, the replay after ``rst_n`` alone,
``presetn`` alone, the crossing, the register's offset, the frozen table
without ``logic``, equivalence against the patched RTL synthesized again,
utilization or the balance of the scan chains.

=====  ========  ===============================================  ==================================================  ==============================
ID     Severity  Failing case                                     Fix                                                 Covered by
=====  ========  ===============================================  ==================================================  ==============================
LC-1   high      Spare scan flops with tied inputs are on no      Spare cells carry the prefix ``spare_``. Spare      scan shift check and
                 chain. The scan chain check and the floorplan    flops join no chain, and both checks count them     floorplan check on the ECO's
                 check count every scan flop, so the change's     apart by the prefix, with every input tied. Every   layout with their fault runs
                 sign-off run fails its own checks.               other flop is held to the same rules as before.     (``check-spare-flops-fault``);
                                                                                                                      spare-cell report
                                                                                                                      (``make check-spares``)
LC-2   high      The bench has its twelve runs and the patch      The patch adds stimulus and checks inside the       bench on the patched RTL and
                 could only add checks, so no run writes          existing runs. The workload keeps its GAP = 0       on the ECO's final netlist,
                 ``DBGCTL``. The spacing goals at GAP 1 to 3 and  window for the rates and for power, then steps GAP  coverage and mutants on the
                 across a change have no figure, the replay       to 1, 2 and 3 under load with each change written   patched RTL, goals on the
                 after ``rst_n`` alone is never exercised, and    during traffic. The reset runs write ``DBGCTL``     spacing figures
                 the new logic's mutants survive.                 before each reset alone.
LC-3   medium    Each new flop adds an SE pin to a ``scan_en``    New SE pins go to a leaf inverter of drive 2 or     sign-off's electrical check on
                 leaf, whose slew the flow's timer reads at       more whose net stays within 32 loads, or to an      the ECO's layout, ``shift`` at
                 about 30 ps where sign-off reads 348 ps. A pin   added INVx2 pair. Sign-off's electrical check       SS
                 added to a leaf near the 320 ps limit goes       judges the slew.
                 unseen until sign-off fails after routing.
=====  ========  ===============================================  ==================================================  ==============================

All three findings are closed on release 2.1. For LC-1, the 71 spare flops
carry the prefix ``spare_`` with every input tied, and the scan shift check
(8 chains, 10,704 flops on chains, 71 spare flops counted apart) and the
floorplan and layout check pass on the ECO's layout, while a functional flop
given the prefix and a spare flop with its SE untied each fail both
(``make check-spare-flops-fault``). The spare-cell report passes with 71
groups, and fails with a group removed (run 073). For LC-2, the workload
keeps its GAP = 0 window (IN 35.96, OUT 21.36 Gb/s, as release 2.0) and gives
minimum spacings of 4, 8, 16 and 32 cycles at GAP 0 to 3 and 4 cycles across
changes, with a bench assertion on every pair; the reset runs write DBGCTL
before each reset alone. The bench passes on the patched RTL and on the
ECO's final netlist, coverage reaches 98.9% of lines and 98.6% of branches,
and the mutants 30 of 30 and 19 of 20 (run 073). For LC-3, every new SE pin
hangs on a ``scan_en`` leaf inverter of drive 2 or 4 with 16 to 24 loads, and
sign-off's electrical check passes, with the worst slew in ``shift`` at SS
280.3 ps of 320 ps on a hold buffer (run 073).

8 Review of the change in metal only
====================================

The change of release 2.2 (ORILLIA-DBC Architecture, section 12, Late change
in metal only: debug pause) was reviewed by one reviewer who had the
requirements, the plan and release 2.1's sources and records. A write during
full debug traffic, a resume, each reset alone during a pause, a write in the
replay, scan shift, GAP and PAUSE written together, the 833 ps period with
RVT x1 spare cells up to 25 um away, hold at FF, the scan chain rules, the
frozen base-layer rule and the spare counts per group were worked through.
The three findings below were shown with a failing case, and the plan was
fixed for each. No failing case was found for the spare counts, the scan
insertion of spare flops, the frozen base-layer rule, the replay after each
reset or the timing of a gate one register ahead of ``insert_allowed``.

=====  ========  ===============================================  ==================================================  ==============================
ID     Severity  Failing case                                     Fix                                                 Covered by
=====  ========  ===============================================  ==================================================  ==============================
MO-1   high      A write completes through the status echo at     The paused window runs from the completion of the   workload's pause windows with
                 least 40 ``clk`` cycles after the engine takes   write of 1 to the setup phase of the write of 0.    the paused count and the
                 it. Counting the paused window up to the         The resume bound is stated from the write's setup   resume bound as goals; the
                 completion of the write of 0 takes in requests   phase, through the write's path across the clocks   bench's pause monitor in
                 that already resumed, so the goal of 0 fails on  and the merge stage's cycles.                       every run
                 every pause.
MO-2   medium    A waiting debug request takes only a slot that   The resume bound adds one cycle for every slot in   workload's resumes under host
                 stage 1 leaves idle, and the workload fills 60%  which stage 1 holds a host request, with the        load, each held to the bound
                 of slots with host requests, so a fixed resume   spacing run out and a credit held.
                 bound is overrun on some resumes.
MO-3   medium    ``insert_allowed`` for the cycle after the       A debug request may still enter in the first N      specification and model cycle
                 engine takes PAUSE = 1 was loaded before the     cycles after the engine takes the write of 1, with  by cycle against the RTL; the
                 change, so one request enters after the          N given by the specification from the gating        bench's count after the
                 engine's copy is 1 unless PAUSE joins the merge  point, and none after that. No request follows the  write's completion
                 select or ``insert_allowed``'s own cone, which   write's completion.
                 the plan keeps free of spare-cell delay.
=====  ========  ===============================================  ==================================================  ==============================

All three findings are closed on release 2.2. PAUSE holds bit 1 of the debug
history, one register ahead of ``insert_allowed``, so the merge select and
``insert_allowed``'s own path keep release 2.1's slack (+287.7 and +237.9 ps,
run 078). For MO-3 the interface specification, section 5.6, gives N = 2
from the engine's take and at most one request in those cycles, and a write
that completes no earlier than 50 ns after its setup phase, at least 43
cycles after the take. For MO-1 and MO-2 it states the resume bound from the
setup phase of the write of 0, with one cycle added for each host request
that stage 1 holds. The workload pauses 16 times under load at GAP 3 down to
0, with 0 debug requests while paused, a worst resume of 56 cycles and 0
resumes over the bound, and a pause monitor in every run fails a request
after a write of 1 completes or a resume outside the bound (run 076). Each
of these checks was seen to fail once on a bad input (test plan, section
9.5).

From release 2.2 a spare cell that a change uses is a functional cell. The
scan, floorplan, clock and spare checks judge a spare by its connections, not
by its prefix alone (design plan, section 6.5.5): LC-1's rule holds for every
unused spare, and a used spare flop left off its chain fails the scan check
(run 079).

9 Review of the functional ECO
==============================

The change of release 2.3 (ORILLIA-DBC Architecture, section 13, Functional
ECO: IN TDs with many events in one packet) was reviewed by one reviewer who
had the requirements, the plan, and release 2.2's specification, IN transfer
unit, ring walker and sign-off configuration. TDs with many events in one
packet on short rings, the endings that the specification already gives (a
failed read, a disable, ``rst_n`` and a detach), a full packet closed by a
zero-length packet, the frozen table of an ECO that replaces logic and the
fallback to the full flow were worked through. Each of the five findings below
came with its failing case, and the plan was fixed for every one.

=====  ========  ===============================================  ==================================================  ==============================
ID     Severity  Failing case                                     Fix                                                 Covered by
=====  ========  ===============================================  ==================================================  ==============================
IE-1   high      Two of the designs that the plan first offered   A design qualifies only if the state it holds for   the interface specification's
                 bring the hang back. TRB cache entries kept      the open packet does not grow with the number of    argument (IN transfers); bench
                 until their events are written fill at 64 TRBs,  TRBs, Link TRBs or IOC bits in it, such as a        case of 1,100 TRBs in one
                 and the prefetch then stops short of the TD's    second walk of the ring from a saved pointer and    packet on a ring of three
                 last TRB. Records that each cover a run of ring  cycle state. The plan names both designs as not     Normal TRBs and a Link TRB
                 positions must end a run at every Link TRB, so   qualifying.
                 a ring of three Normal TRBs and a Link TRB cuts
                 the 1,100-TRB packet into about 367 runs.
IE-2   high      The open-TD goal counted TDs that the            The kept rule covers success events. A TD is open   goal ``bench_in_tds_open`` at
                 specification ends without a final event. A      when neither the events that the model expects nor  most 0 over the runs with
                 disable and ``rst_n`` drop events not yet        its specified end has come within the               many events in one packet
                 issued, a detach suspends the TD until the port  specification's bound. The bound counts only while
                 is configured again, a failed read halts the     the port is configured, the endpoint is not
                 endpoint until HIT is cleared, and a TD with     halted, PAUSE is 0 and the event ring has room,
                 IOC on every other TRB that ends with IOC = 0    and a detach suspends it.
                 has no final success event. The rule that an
                 event waits for every packet of its TRB also
                 forbade the code 2 event of a failed read.
IE-3   medium    Nine IOC TRBs of 1,024 bytes in all leave only   The case is a TD of ten such TRBs, nine of which    bench case of ten TRBs closed
                 eight records on the full packet. Its 1,024th    end before the 1,024th byte, so that a zero-length  by a zero-length packet, seen
                 byte closes it before the ninth TRB finishes,    packet closes the TD.                               to hang on release 2.2's RTL
                 whose record then targets the zero-length                                                            and to pass on the patched RTL
                 packet, so the case passes on release 2.2's
                 RTL.
IE-4   high      Replacing the eight records retires about 570    Cells of replaced logic are removed. The frozen     sign-off's frozen check and
                 flops. Left in place as tied cells they leave    table excepts them from placement and the clock     the project's scan, clock and
                 the clock tree, which fails the frozen check.    trees, by name or by the replaced logic's instance  floorplan checks on the ECO's
                 They cannot join the spare pool, whose cells     pattern with the reason, beside the new registers.  layout
                 are known by their group names, and under their
                 old names they fail the clock, scan and
                 floorplan checks as functional flops on no tree
                 and no chain.
IE-5   medium    The fallback to the grade's full flow could      On the fallback the frozen table keeps ports,       sign-off of the configuration
                 never pass a frozen table that starts at         pins, pin order and outline only, and the           that the release uses
                 release 2.2's final DEF and keeps placement and  configuration says why.
                 the clock trees.
=====  ========  ===============================================  ==================================================  ==============================

The bench cases above ran on the RTL with the three patches in runs 087 and
088, and those that need more than eight records in one packet were seen to
hang on release 2.2's RTL in run 087 (test plan, section 11.4). The frozen
check, the project's checks on the ECO's layout and the sign-off of
orillia_dbc_1g2-eco4 ran in runs 086 and 088. The ECO closed at its third
attempt, so the fallback of IE-5 was not used, and the frozen table keeps
placement and the clock trees (runs/029_eco4.rst).

The table below lists every other bounded queue of release 2.2's RTL whose
drain could wait on progress that needs a place in the same queue, with why
the drain never needs such a place, or the case in which it does.

====================  ==========================  ==============================  ====================================================  ========================
Queue                 Capacity, filled by         Drain condition                 Why it cannot wait without end, or the case           Covered by
====================  ==========================  ==============================  ====================================================  ========================
IN event records      8, one pushed at the        The target packet is freed      Case E-1. With all eight records on the open packet,  bench cases of 9, 64 and
                      finish of a TRB with IOC    (sent, or dropped after a       ``do_finish`` of a ninth such TRB waits on            1,100 such TRBs in one
                      or of a TD's last TRB, and  failed read), then the head     ``record_full``, and the packet can close only        packet, the ten-TRB case
                      at the take of a TRB of     record pops into an empty       through that finish. ``take_error`` also needs a      of IE-3, and eight IOC
                      another type                event register.                 free record, so eight IOC TRBs with at least one      TRBs followed by a TRB
                      (``in_transfer``)                                           byte in the open packet, followed by a TRB of         of another type
                                                                                  another type, hang the same way. Fix: the second
                                                                                  walk of release 2.3, in which a TRB of another type
                                                                                  closes the open packet before it is taken. A record
                                                                                  whose packet is closed drains with no new record.
IN TX slots           8 packets of 1 KB, each     Every read of the closed        A packet closes only once its last read was granted   ``workload``,
                      taken by the open packet    packet has completed, then the  (``piece_pending`` clear), so a closed packet needs   ``replay``, ``disable``
                      with its first piece and    packet is sent or dropped,      no further piece, record or slot. Only ``do_piece``
                      held from its close until   which moves ``free_seq``.       and a TD-ending ``do_finish`` wait on ``slot_ok``,
                      sent or dropped                                             and both serve the open packet. The reads of a
                                                                                  closed packet finish by the fabric's rule, and its
                                                                                  sending needs only the port and the endpoint's
                                                                                  state.
IN reads per TX slot  15 READ_IN commands         ``in_done`` for the slot, one   Only ``do_piece`` waits at 15. ``in_done`` needs      bench case of 1,100 TRBs
                      (``slot_reads``), one per   a cycle from the command table  only the command's own completions, so the count      in one packet (1,000
                      piece                       once a command's reads have     falls whatever the packet holds.                      one-byte pieces)
                                                  retired.
Command table         16 READ_IN or READ_STR      Every read of the command is    The read lane issues the reads of an accepted         ``workload``,
                      commands (``ring_dma``),    issued (``closed``) and every   command with free tags, and each read retires on its  ``control``
                      each from its accept        one has retired                 completion, which the divert stage writes to the TX
                                                  (``outstanding`` = 0).          buffer or descriptor store with no back-pressure. A
                                                                                  full table holds off new read commands
                                                                                  (``cmd_read_ready``), never a step of an open one.
Read tags             ``TAGS`` = 64               The last beat of the read, or   A tag is freed by its own completion alone            ``disable``,
                      (``tag_table``), one per    an error beat, arrives.         (``busy_next``), and debug completions are taken in   ``credits``, ``irq``
                      read line and per fence                                     every cycle with their credit returned in the next.
                      read from its issue                                         A waiting fence takes a free tag ahead of the read
                                                                                  lane (``fence_request``), so reads cannot hold back
                                                                                  the write lane. This rests on the fabric completing
                                                                                  every read.
OUT markers           8 (``out_transfer``), one   The head pops at once when it   A write's marker is reserved when its piece starts    ``out_align``,
                      per WRITE_OUT taken, RX     frees an RX slot or releases    (``step_ok`` needs ``marker_space``), so no write     ``credits``, ``order``
                      slot to free and event to   the event, and a marker that    needs a marker after its grant. ``out_done`` needs
                      release, in issue order.    holds a write once its last     only the write lane, a debug request credit and
                      Steps stop at 7             write request has left          PAUSE = 0. The OUT event register waits for its
                                                  (``out_done``).                 marker and for the event writer, neither of which
                                                                                  needs a marker. This rests on the fabric returning
                                                                                  credits within 20 cycles.
Events written ahead  14 events and 32 numbers    The fence read of an event      Each fence is issued by the write-lane command of     ``control`` (five port
                      (``event_writer``), each    completes (``evt_done``) and    its own event (``fence_pending``) and needs only a    changes while 14 events
                      event from its write until  posts every event up to its     debug request credit and a tag, which it takes ahead  wait), ``irq`` (one
                      a fence posts it            number.                         of reads. A number is not written again while the     fence held for 30,000
                                                                                  fence of the event that last had it is open           cycles while the numbers
                                                                                  (``number_free``). A late fence k numbers behind the  come round)
                                                                                  posted count gives a ``done_step`` of 33 - k, more
                                                                                  than the 31 - k events that can then be open, so it
                                                                                  posts nothing. This rests on the fabric completing
                                                                                  reads and on room in the event ring.
Port changes waiting  7 (``port_status``), one    ``psc_event_ack`` once the      One such event is staged at a time (``psc_busy``),    ``control``
                      per change that sets CSC,   event is posted, or at once     ahead of transfer events, so its drain needs only
                      PRC or PLC from 0           while the engine is not         the event writer's own drain. At seven the count
                                                  running.                        stops, and further changes write no event of their
                                                                                  own.
IN event register     1 event (``in_transfer``    ``in_take``: the event          Records pop only into an empty register, and the      ``order``, bench cases
                      to the event writer),       writer's stage is free and no   stage drains by the event writer's conditions above,  of many events in one
                      loaded by a popped record   port change or OUT event is     none of which needs the IN transfer unit. The IN      packet
                      that needs an event         offered.                        event comes last in the writer's order, so ready OUT
                                                                                  events are written first, each in turn, and the wait
                                                                                  ends when the OUT unit has none ready.
TRB cache, per ring   64 TRBs (``ring_walker``),  The scan reads each entry       No entry is held past its scan, and each transfer     ``order`` (rings of
                      from each prefetch read up  once. A Link TRB is consumed    unit takes one TRB at a time and never needs a later  three Normal TRBs and a
                      to its first unowned TRB    by the walker (``scan_link``),  one to finish it. Each read keeps at most one Link    Link TRB), ``in_align``,
                      or Link TRB                 and any other TRB leaves when   TRB (``cut_link``), which needs no take, so a short   bench case of 1,100 TRBs
                                                  the transfer unit takes it.     ring cannot fill the cache with them. A read of up    on a short ring
                                                                                  to 8 TRBs starts only with room for all of them
                                                                                  (``room_needed``), the beats after a cut included.
                                                                                  An unowned TRB stops the prefetch until the next
                                                                                  doorbell, and a TD counts as current only after its
                                                                                  doorbell.
IN send queue         2 packets                   The packet's last beat moves    The port side needs ``tx_ready[1]``, PED, DCR and     ``replay``, ``disable``,
                      (``packet_transmit``),      on the port.                    HIT clear. The IN transfer unit sets HIT for a        the failed-read cases
                      each from its offer until                                   failed read only once every packet that it has        of ``errors`` (test
                      its last beat has moved                                     offered has been sent (``do_drop`` waits for          plan, section 12)
                                                                                  ``free_pending`` to clear), and for a TRB error
                                                                                  when the error's record pops behind the records of
                                                                                  those packets, so a halt of its own never holds a
                                                                                  queued packet. Case E-2 of releases 1.0 to 2.3,
                                                                                  which set HIT for a failed read with packets
                                                                                  queued. A halt that the debug host or software
                                                                                  sets holds the queue until it is cleared.
====================  ==========================  ==============================  ====================================================  ========================

These arguments rest on rules stated outside the RTL. The fabric returns each
debug request credit within 20 cycles and completes every read within a
bounded time (interface specification, sections 3.3 and 3.7), software keeps
room in the event ring (section 6.4), and the debug host takes IN packets.
The second walk also relies on the xHCI rule that software reuses a TRB slot
only after an event at or beyond it has been written.

.. ----------------------------------------------------------------------------
.. checks_001.rst : first run of the project's own checks
.. ----------------------------------------------------------------------------

=======================================================
Checks 001: scan, reset, clocks and buses of the layout
=======================================================

1 Design
========

The checks of ``scripts/checks.mk`` ran on the routed design that the flow
wrote at 16:17, with a core of 217.08 x 108.54 um. Every check read one copy
of it, whose SHA-256 prefixes are given below. The four-state run used the RTL
of commit 8f4c823.

==================  ==================  =======================================
File                SHA-256 prefix      Use
==================  ==================  =======================================
orillia_dbc.def     8324fb0a59ef80ea    clocks, buses, SLVT share, parasitics
orillia_dbc.v       702820d774511af3    scan shift
floorplan.def       4ed52e7002b565a4    starting utilization
==================  ==================  =======================================

2 Result
========

Five of the six checks passed. The bus report failed, since every segment of
the host path departs from the bus plan in at least one respect (section 6).
Each fault run failed as it must. The next table gives the verdicts and the
run times on four threads. The scan times include building the simulation,
and the clock time includes the extraction of the parasitics.

==================  ========  ========  =========================  ========  ========
Check               Verdict   Time      Fault run                  Verdict   Time
==================  ========  ========  =========================  ========  ========
check-scan          pass      242 s     two scan inputs swapped    failed    228 s
check-reset-x       pass      0.2 s     one register unreset       failed    1 s
check-clocks        pass      283 s     15 ps clock-path limit     failed    97 s
check-buses         FAIL      84 s      merge register moved       failed    128 s
check-vt            pass      11 s
check-utilization   pass      7 s
==================  ========  ========  =========================  ========  ========

The whole of ``make checks`` took 10 minutes 27 seconds and ``make
checks-faults`` 7 minutes 34 seconds. The clock table of section 5 comes from a
second run of ``check-clocks`` on the same copy, after its slew columns were
changed to the largest slew and the least margin (4 minutes 34 seconds).

3 Scan shift
============

The final netlist was simulated in Verilator with cell models written from the
kit's Liberty, the project's clock-gate and register-file models, ``scan_en``
at 1 and both clocks at 10 ns. Each chain was traced in the netlist from
``scan_in`` to ``scan_out`` through buffers and inverters, and its length and
polarity were given to the bench. A pattern of 256 bits from a 16-bit LFSR
went into every chain, and each bit had to appear on ``scan_out``, inverted
where the chain inverts, exactly one chain length later. The chains are
listed below.

=======  ======  ======  ===========  ============
Chain    Clock   Flops   Inversions   Wrong bits
=======  ======  ======  ===========  ============
0        clk     1,471   1,497        0 of 256
1        clk     1,468   1,506        0 of 256
2        clk     1,467   1,553        0 of 256
3        clk     1,467   1,535        0 of 256
4        clk     1,467   1,503        0 of 256
5        clk     1,467   1,483        0 of 256
6        clk     1,468   1,472        0 of 256
7        pclk    386     388          0 of 256
=======  ======  ======  ===========  ============

The inversions count the QN of every flop and the inverters that repair put
on the chain. All 10,661 scan flops lie on a chain. The simulation of 17 us
took 0.76 s.

In the fault run, ``store_q[10][5]`` and ``store_q[10][3]`` of the
descriptor store, flops 100 and 110 of chain 3, swapped their scan inputs in a
copy of the netlist. The chain then closes a loop of ten flops and the pattern
leaves ten cycles early, so 116 of the 256 bits came out wrong::

   chain 3: 1467 flops, 116 of 256 bits wrong
   SCAN FAIL: 1 of 8 chains

4 Four-state run after reset
============================

The RTL ran in the four-state simulator from unknown registers. Both resets
were held from time 0 for their minimum length, ``rst_n`` for 40 ``clk``
edges and ``presetn`` for 4 ``pclk`` edges (40.4 ns), while every other input
took a random known value after each edge of its clock and ``scan_en`` stayed
at 0. For 2,000 ``clk`` cycles after both resets had ended, none of the 37
control outputs (valids, readies, credits, lasts, stalls, ``irq``,
``apb_pready``, ``apb_pslverr`` and ``scan_out``) was unknown in any cycle.
The host-path valids and credits were high in 253 to 1,023 cycles each, and
``apb_pready`` in 560.

The fault run cleared the reset of ``wait_q`` in ``apb_regs`` in a copy of
the RTL::

   apb_pready: unknown in 1440 of 2000 cycles, first in cycle 0
   RESET-X FAIL: 1 of 37 control outputs unknown after reset

5 Clocks
========

The final DEF was extracted once with the kit's rules, and each corner and
mode was timed in a session of its own with the mode's SDC and propagated
clocks. The table below gives, for each clock, the late arrival at its sinks
(register and register-file clock pins), the setup and hold skew as the timer
reports them with the uncertainty taken out, the pins of the tree, its
largest slew and the least margin of any tree pin to its limit. Times are in
ps.

======  ======  =====  ======  =====  =====  =====  ======  =====  =====  ====  =====  ======  ====
Corner  Mode    Clock  Sinks   Min    Mean   Max    Spread  Setup  Hold   Tree  Slew   Margin  Over
======  ======  =====  ======  =====  =====  =====  ======  =====  =====  ====  =====  ======  ====
SS      func    clk    10,315  207.8  216.6  234.8  27.0    65.7   -76.8  1002  51.3   204.3   0
SS      func    pclk   386     128.7  130.9  135.1  6.4     13.4   -44.3  26    45.2   274.8   0
SS      shift   clk    10,315  207.8  216.6  234.8  27.0    65.7   -76.8  1002  51.3   204.3   0
SS      shift   pclk   386     128.7  130.9  135.1  6.4     13.4   -44.3  26    45.2   274.8   0
TT      func    clk    10,315  154.6  160.2  173.6  19.1    47.3   -56.7  1002  44.5   210.5   0
TT      func    pclk   386     94.6   97.1   101.3  6.7     10.6   -32.6  26    36.0   284.0   0
TT      shift   clk    10,315  154.6  160.2  173.6  19.1    47.3   -56.7  1002  44.5   210.5   0
TT      shift   pclk   386     94.6   97.1   101.3  6.7     10.6   -32.6  26    36.0   284.0   0
FF      func    clk    10,315  123.2  128.6  140.2  17.0    36.8   -45.0  1002  42.2   213.5   0
FF      func    pclk   386     74.5   78.2   81.9   7.4     9.0    -25.7  26    31.9   288.1   0
FF      shift   clk    10,315  123.2  128.6  140.2  17.0    36.8   -45.0  1002  42.2   213.5   0
FF      shift   pclk   386     74.5   78.2   81.9   7.4     9.0    -25.7  26    31.9   288.1   0
======  ======  =====  ======  =====  =====  =====  ======  =====  =====  ====  =====  ======  ====

Neither SDC sets a clock-path slew limit, so each tree pin was held to its
Liberty limit, 320 ps for the standard cells and 227 ps for the register
files. The largest ``clk`` slew is at the input of ``clkbuf_2_0__f_clk``, and
the least margin is at the read clock of ``u_rxbuf.u_ram6.u_macro``. The
largest setup skew of ``clk`` lies between a flop and the clock pin of a
register-file clock gate, the gating check that record 007 describes. A
negative hold skew means that the capturing clock arrives later.

The two modes give the same figures, since only ``scan_en`` differs and the
clock gates pass the clock in both. In shift mode the timer passes no edge
through a clock gate whose test enable is held at 1, so the report lifts that
case analysis before it reads the arrivals. In the fault run a copy of the
functional SDC set ``set_max_transition 15 -clock_path``, and the TT run
failed on 11,219 of the 11,317 pins of the ``clk`` tree and 411 of the 412 of
``pclk``, for example::

   CLOCK FAIL: TT func: slew 44.5 ps at clkbuf_2_0__f_clk/A, over 15.0 ps

6 Host-path buses
=================

Each bit of the request and completion channels and of the four credits was
followed from pin or register to register or pin through the routed netlist.
The next table gives the plan's figures that the report holds each segment
to, for the core of 217.08 um.

==========================  ================================================
Figure                      Plan
==========================  ================================================
Register columns            west 0 to 12 um, centre 12.5 um either side of
                            the core's middle, east the last 12 um, all
                            inside the host band (35.76 to 77.09 um)
Length between columns      102.5 um, centre to centre
Length at the pins          under 12 um
Layer                       M6 for data, M4 for control and credits
Repeaters                   one between columns, none at the pins
==========================  ================================================

A segment departs when a bit's path from cell to cell runs more than a
quarter over its planned length, when less than half of the routed wire of
its nets lies on the planned layer, when a bit has another number of
repeaters, when a register lies outside its column, or when the setup slack at
its end is negative at SS. A repeater is a buffer or inverter outside both
end columns. Port and hold buffers are counted apart. The results for the
data buses are below, and ``build/checks/buses/bus_report.txt`` holds all 27
segments.

==================  ============  ========  ========  ========  =========  =====  ========
Bus                 Segment       Path um   Wire um   On plan   Repeaters  Hold   Slack ps
==================  ============  ========  ========  ========  =========  =====  ========
Request data        pins-west     22-42     22-66     12%       0          3-5    340.9
Request data        west-centre   87-114    87-117    29%       1-2        0      369.1
Request data        centre-east   90-124    90-147    38%       0-2        0      561.3
Request data        east-pins     19-42     20-52     19%       0-1        0      240.6
Completion data     pins-east     22-31     21-52     13%       0          2-4    226.3
Completion data     east-centre   88-116    91-139    47%       1-2        0      593.6
Completion data     centre-west   86-128    96-158    44%       1-2        0      525.9
Completion data     west-pins     20-30     21-56     22%       1          0      408.7
==================  ============  ========  ========  ========  =========  =====  ========

Every register lies in its column and every segment has positive slack, so
the timing budget of the plan holds. All 27 segments depart in other respects,
with 53 departures of three kinds.

* Layers (19 segments). M4 carries the most wire in 23 of the 27 segments,
  and M6 carries only 12 to 47% of the data wire. No flow step assigns the
  buses to their layers.
* Length at the pins (14 segments). Every input bit passes a port buffer and
  two to six hold buffers, and most output bits an inverter and a port buffer,
  so the path runs 11 to 42 um where the plan gives under 12 um. Two bits
  between the columns also run over 128 um.
* Repeaters (18 segments). Between the columns 1 to 28 bits of a bus have no
  repeater or two to seven. At the output pins the inverter that follows a
  QN-only flop often stands just outside the 12 um column, and then counts as
  a repeater.

In the fault run ``u_req.merge_data[5]`` was moved 40 um west in a copy of the
DEF, and both of its segments departed::

   DEPART: Request data, west-centre: u_req.merge_data[5] lies outside the centre column
   DEPART: Request data, centre-east: u_req.merge_data[5] lies outside the centre column

7 SLVT share and utilization
============================

The final design has 51,996 logic cells, of which 960 are SLVT (1.8%, against
the specification's 35%), 1,892 LVT and 49,144 RVT. The floorplan's
utilization is 53.03% (7,064.3 um2 of cells with flops counted as scan flops,
5,430.7 um2 of macros, 23,561.9 um2 of core), within the window of 52.5 to
53.5% around the specification's 53%.

8 Open
======

* The bus report fails, and the departures of section 6 stand until the
  layers are assigned and the pin segments are placed as planned, or until the
  bus plan is revised.
* The slack of a bus segment is the worst setup slack at its end, which
  includes paths that do not cross the segment.
* The four-state run does not enable the engine, so the root-port outputs and
  ``irq`` stay at their disabled values. Unknowns that only an enabled engine
  would carry to them are not covered.
* The floorplan check was run on the floorplan only. On the final DEF its
  chain trace follows buffers and inverters named ``BUFx`` and ``INVx`` and
  stops at a ``CKINVDCx20`` that repair put on chain 3, so it cannot be used
  there as it stands.

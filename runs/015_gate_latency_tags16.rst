.. ----------------------------------------------------------------------------
.. 015_gate_latency_tags16.rst : workload on the routed netlist and at 16 tags
.. ----------------------------------------------------------------------------

======================================================
Run 028: workload on the routed netlist and at 16 tags
======================================================

1 Runs
======

The bench's workload run was repeated in two analyses, both on commit 7b1018a
taken as a clean export. ``make bench-gate`` runs it on a routed netlist, and
``make bench-tags16`` on the RTL with ``TAGS`` = 16 in the design and the bench.
The sign-off bench was run beside them for the RTL figures. Every run used seed 1
and a 1.0 ns ``clk`` period. The next table lists the runs and their times on
four build jobs and one simulation thread.

=====================  ======================================  ==========  ==========
Run                    Design                                  Build       Workload
=====================  ======================================  ==========  ==========
``bench-gate``         final netlist of run 025, 64 tags       231 s       5 s
``bench-tags16``       RTL of 7b1018a, 16 tags                 22 s        1 s
``bench``              RTL of 7b1018a, 64 tags                 33 s        0.8 s
``bench``              RTL of 99b2dae, 64 tags                 34 s        0.8 s
=====================  ======================================  ==========  ==========

The netlist is the final netlist of run 025 (SHA-256 prefix ``da413d59c916f318``),
copied before the layout was rebuilt. Its RTL is that of commit 99b2dae. It
predates commit 287a8aa, which retimes each reset before the other clock's
synchronizer and leaves the host path unchanged. The RTL of 99b2dae gives the
same figures as that of 7b1018a in the sign-off bench.

2 Host-path latency on the routed netlist
==========================================

The netlist runs in Verilator without delays. Its cells are modelled from the
functions in the kit's Liberty files by ``scripts/cell_models.tcl``, its clock
gates by the project's ICG model, and its macros by the project's models.
Every flop and macro starts from a random value (``+verilator+rand+reset+2``),
and ``scan_en`` is held at 0. The next table gives the workload's figures
beside those of the RTL.

==============================  ============  ============  ==============  ==========
Figure                          RTL 7b1018a   RTL 99b2dae   Netlist of      Goal
                                                            run 025
==============================  ============  ============  ==============  ==========
``host_latency_cycles``         3             3             3               at most 4
``host_latency_spread_cycles``  0             0             0               0
``in_gbps``                     30.46         30.46         30.46           28.8
``out_gbps``                    17.36         17.36         17.64           10
Checks passed                   205,188       205,188       204,650
Debug requests                  5,542         5,542         5,548
Verdict                         BENCH PASS    BENCH PASS    BENCH PASS
==============================  ============  ============  ==============  ==========

The routed netlist keeps every host request, completion and credit at exactly
3 cycles under full debug load, as the RTL does. The same netlist from a start
state of all zeros gives the same figures. The RTL and netlist traces at the
fabric edge agree up to cycle 1,902 and then part in when the beats of the first
context read are sent, a choice that the fabric model draws at random, so the
OUT figures differ in their stimulus.

The kit's own Verilog models were tried first and failed. Both the workload and
``host_pass`` stopped in cycle 131, at the first host request after reset:

.. code-block:: text

   TRACE 131 debug write tag c0 addr 0000000000000000 len 0
   [131.0 ns] workload: debug write at 0000000000000000 of 0 bytes leaves its 16-byte line

Those models load their flops at once rather than by nonblocking assignment.
In a run without delays a flop can then take the value that another flop
loaded on the same edge, which a three-flop chain with buffered clocks showed
in Verilator. The Liberty models load flops by nonblocking assignment, as the
scan shift check already does on the same netlist.

3 Sixteen tags
==============

The analysis builds a copy of the bench's top in which the bench's tag count and
the design's instance parameter are 16. The released design and the sign-off
bench keep 64 tags. The next table compares the workload at both counts.

==============================  ==================  ==================
Figure                          64 tags             16 tags
==============================  ==================  ==================
``in_gbps``                     30.46               13.06
``out_gbps``                    17.36               1.73
``host_latency_cycles``         3                   3
``host_latency_spread_cycles``  0                   0
Reads open on average           41.0                15.8
RX ``rx_ready`` high            54%                 7%
First beat after request        1,000 to 1,213,     1,000 to 1,033,
                                mean 1,011.2        mean 1,005.5
Event write to fence read       mean 5.1, at most   mean 584, at most
                                11 cycles           5,183 cycles
Verdict                         BENCH PASS          BENCH PASS
==============================  ==================  ==================

The fabric model returns each read 1,000 cycles after its request plus a
jitter of 0 to 8 cycles, and later only where the completion channel is busy.
That is the specification's 1,000-cycle round trip, so the workload was not run
again at another round trip. The bench has no plusarg for it in any case, since
the workload run sets it itself.

Against the specification's 10 Gb/s in both directions, IN reaches 13.06 Gb/s
and passes, and OUT reaches 1.73 Gb/s and fails. IN is set by the tags. The
workload places each IN buffer at a random offset in its 16-byte line, so a
1,024-byte packet takes 9 reads, and 16 tags carry at most 14.4 Gb/s. TRB,
context and event reads hold about 14% of the tag time over the run.

OUT fails because of the fence read that follows each event write. The write
lane of ``ring_dma`` stays busy until that fence has a tag, and a free tag goes
to a waiting read of the read lane first. With 16 tags an IN read waits for
every tag that frees, so the fence of the event written in cycle 12,377 got its
tag in cycle 17,560. The WRITE_OUT commands wait behind it, and no OUT data was
written between cycles 9,439 and 29,763, while the port's OUT packets filled the
RX buffer. As the IN reads ran out at the end of the run (the last in cycle
32,096), OUT writes ran at about 22 Gb/s.

A fence that takes a free tag ahead of the read lane, or a tag kept for fences,
would bound that wait by one round trip. Neither was tried, since the released
design has 64 tags and the RTL was not part of this run.

4 Not run or open
=================

* The workload offers IN at the port's full 32 Gb/s. A port held to 10 Gb/s
  would leave more tags free for the fences, but the bench's port model has no
  rate setting, so OUT at 16 tags with a 10 Gb/s port was not measured.
* The netlist run carries no delays and shows function and cycle counts only.
  Timing of the routed design is sign-off's.
* The netlist is that of run 025. ``make bench-gate`` takes the final netlist
  of the layout in place when it runs, and was not run on the layout of
  commit 287a8aa.
* Only the workload ran on the netlist, and each analysis with one seed.

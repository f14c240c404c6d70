.. ----------------------------------------------------------------------------
.. 016_fence_tags.rst : event fences ahead of reads for a free tag, run 029
.. ----------------------------------------------------------------------------

==================================================
Run 029: event fences take a free tag first
==================================================

1 Finding
=========

Run 028 (record 015) measured the workload at 16 tags, the least count that the
specification accepts, and found OUT at 1.73 Gb/s against the specification's
10 Gb/s. The write lane of ``ring_dma`` waits for the fence read that follows
each event write, and a free tag went to a waiting read of the read lane first.
With IN reads waiting for every tag that freed, one fence waited 5,183 cycles,
and no OUT data was written for 20,000 cycles.

2 Fix
=====

A waiting fence now takes a free tag ahead of the read lane (commit 7662b9f,
one term in the read lane's request). A fence then waits at most for the next
tag to free, which bounds its wait by one round trip. The reads lose at most one
tag for each event written, and events are few beside IN reads.

3 Result
========

Run 029 ran the sign-off bench (``make bench``) and ``make bench-tags16`` on
commit 7662b9f, seed 1. Every bench run passed, and the 64-tag figures did not
move. The next table compares the workloads before and after the fix.

==============================  ============  ============  ============  ============
Figure                          64 tags,      64 tags,      16 tags,      16 tags,
                                run 028       run 029       run 028       run 029
==============================  ============  ============  ============  ============
``in_gbps``                     30.46         30.46         13.06         11.52
``out_gbps``                    17.36         17.36         1.73          13.46
``host_latency_cycles``         3             3             3             3
``host_latency_spread_cycles``  0             0             0             0
==============================  ============  ============  ============  ============

At 16 tags IN falls by 1.5 Gb/s, since the fences now hold a share of the tags,
and both directions stay above 10 Gb/s. The round trip of the 589 reads was
1,000 to 1,020 cycles, 1,005.1 on average.

4 Not run
=========

The layout, sign-off and the gate-level workload were not run on this commit
in this run; the next full rebuild carries the change.

.. ----------------------------------------------------------------------------
.. sizing.rst : cell count by tag count and unit
.. ----------------------------------------------------------------------------

===================================
Run 008: cell count against TAGS
===================================

1 Method
========

The RTL was synthesized at TAGS = 16, 32 and 64 with the flow's synthesis
script and settings, the tag count set on the top module for these runs alone
(``make sizing``). Each run kept the units as modules while optimizing across
their borders, so that every cell falls in one unit. Its totals equal those of
the flat synthesis at the same tag count, cell for cell. The RTL was the
working copy at commit ``d4ff788``.

2 Result
========

The next table gives the standard cells and their area in um2 at the SS corner
for each unit. The 20 macros are not counted. The row "between units" holds
cells that the grouping left on unit borders, nearly all of them inverters.

================  ================  ================  ================
Unit              TAGS = 16         TAGS = 32         TAGS = 64
================  ================  ================  ================
``u_req``         1,294 / 232.6     1,263 / 232.6     1,294 / 232.6
``u_cpl``         578 / 131.3       577 / 131.2       576 / 131.2
``u_dma``         6,664 / 996.7     8,717 / 1,280.4   12,641 / 1,854.9
``u_ring``        11,050 / 1,647.4  10,772 / 1,639.5  11,346 / 1,642.4
``u_rxbuf``       82 / 10.9         80 / 10.8         86 / 11.1
``u_txbuf``       688 / 81.1        689 / 81.1        688 / 81.1
``u_trbc``        11 / 2.3          11 / 2.3          11 / 2.3
``u_mux``         10,272 / 1,644.0  10,237 / 1,640.4  10,297 / 1,641.3
``u_core_regs``   1,284 / 191.2     1,279 / 191.1     1,299 / 191.9
``u_regs``        1,547 / 249.7     1,788 / 263.1     1,544 / 239.7
between units     1,575 / 73.6      1,516 / 71.4      1,570 / 74.1
Total             35,045 / 5,260.8  36,929 / 5,543.9  41,352 / 6,102.6
Registers         8,783             9,311             10,367
================  ================  ================  ================

Only ``u_dma`` follows the tag count, at about 125 cells and 18 um2 a tag,
since its tag table holds one entry a tag. The other units move by a few
percent between runs, which is the spread of synthesis itself.

3 Against the plan
==================

The specification plans about 48,000 cells. At synthesis the largest count,
41,352 at TAGS = 64, comes nearest. Placement adds port buffers, repeaters and
repair: at TAGS = 32 the placed design of run 007 held 43,762 cells against
36,992 synthesized, 18% more. At that growth TAGS = 64 would place about
48,800 cells, TAGS = 32 about 43,600 and TAGS = 16 about 41,400.

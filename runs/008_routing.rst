.. ----------------------------------------------------------------------------
.. 008_routing.rst : first routes, macro pin access and the reset path
.. ----------------------------------------------------------------------------

==================================================
Runs 013 to 016: routing to a clean final design
==================================================

1 Macro pin access
==================

The first detailed route (run 013, TAGS = 32) left 1,937 violations after
nine rounds, and the router reported that the count no longer fell. Nearly all
of them lay on M4 at the pin edges of six register files, one violation for
almost every pin on those edges, for example::

   violation type: Short
       srcs: net:_09568_ net:VSS
       bbox = (19.9680, 73.3440) - (19.9930, 73.3680) on Layer M4

Each signal pin of a register file is a 24 nm square on the macro's edge, and
the supply bars start 24 nm further in. Where an M5 track ran within 8 nm of
the pin centres, the router landed a via on each pin and extended its M4
patch inward onto the bar. The table below lists the distance of the pin
centres past the nearest M5 track for the macros of run 013.

=================  ==========  ==========
Distance           Pin edges   Violations
=================  ==========  ==========
0 nm               3           318 to 326
8 nm or 40 nm      7           0 to 351
16, 24 or 32 nm    10          0 to 5
=================  ==========  ==========

The macro placement now sets each pair's origin so that the pin centres lie
32 nm past a track in the west half and 24 nm past one in the east half. An
intermediate setting (28 and 20 nm, run 014) left 251 violations on three
west-side edges; the final one (run 015) routed with none.

2 Reset path to the tag table
=============================

With the macros placed so (run 015, TAGS = 64), the routed design missed
setup by 33.7 ps on one endpoint. The path ran from ``rst_n`` through twelve
AND gates in a chain to ``u_dma.u_tags.free_valid``::

   500.0  739.7 ^ input external delay
    26.4  783.3 ^ input580/Y (BUFx6f_ASAP7_75t_SL)
    42.0  825.3 ^ _58451_/Y (OA331x2_ASAP7_75t_SL)
    39.1  864.4 ^ _73386_/Y (AND5x2_ASAP7_75t_SL)
          ... nine more AND4 and AND5 stages ...
     7.2 1186.9 v _73402_/Y (NAND2x1_ASAP7_75t_SL)
          -33.7   slack (VIOLATED)

Timing repair had been kept from changing logic or swapping pins, so it could
only size the chain. From the clock tree on, repair may now swap pins and
rebuild logic (the placement stage still keeps both), and run 016 met setup
with 73 ps to spare. The placement stage, without these moves and with ideal
clocks, reads -25.1 ps. The chain itself is a structure of the RTL that costs
some 330 ps on a path with a 500 ps input budget.

3 Figures
=========

The next table gives the figures at each stage of run 016, with 5% OCV, 30 ps
setup and 8 ps hold uncertainty and propagated clocks from the tree on.
Setup is at SS, hold the worse of SS and FF, both modes. Placement and clock
tree figures use placement estimates, global route the route estimates, and
the routed stages the router's own extraction.

==============  ===========  ============  ==========  ========  =====
Stage           Setup, func  Setup, shift  Hold        Overflow  DRC
==============  ===========  ============  ==========  ========  =====
Placement       -25.1 ps     (ideal)       (ideal)
Clock tree      +22.2 ps     +543.9 ps     +8.1 ps
Global route    +68.3 ps     +512.9 ps     +8.9 ps     0
Detailed route  +73.0 ps     +529.6 ps     +7.3 ps     0         0
ECO             +73.0 ps     +529.6 ps     +10.5 ps    0         0
Final           +73.0 ps     +529.6 ps     +10.5 ps    0         0
==============  ===========  ============  ==========  ========  =====

The final design holds 51,525 standard cells besides taps and fillers, with
13,388 um2 of cells and macros (57% of the core of 216.00 x 108.00 um). The
register-file views are typical only, so every figure that rests on them is an
estimate. From synthesis to GDS the flow took 2 minutes 32 seconds on 8
threads.

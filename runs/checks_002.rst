.. ----------------------------------------------------------------------------
.. checks_002.rst : floorplan check on the final layout, checks of run 025
.. ----------------------------------------------------------------------------

========================================================
Checks 002: the floorplan check on the routed design
========================================================

1 Floorplan check
=================

Run on the final DEF, the floorplan check could fail where the layout was
right, for two reasons.

* Its chain and ``scan_en`` walks passed only cells named ``BUFx`` or
  ``INVx``, so a chain stopped at the ``CKINVDCx20`` that repair had put on it.
  The check now reads the SS Liberty of the buffer and inverter libraries and
  follows every cell whose function is a buffer or an inverter, through its
  output pin, whatever its name.
* Its layer check stopped decoding a net's wire at op code 7, which is a
  technology via, not the end of the wire (op code 12). It now decodes every
  wire to its end and checks the layer of every path, junction, patch and the
  upper layer of every via against M7.

Both faults were shown on copies of real layouts, and the old and the new
script were run on each, as the next table gives.

=====================================================  ====================  ====================
Layout                                                 Old script            New script
=====================================================  ====================  ====================
Run 019, one inverter of chain 3 made a CKINVDCx20     3 failures: chain 3   pass, chain 3 of
                                                       ends after 1,061      1,468 flops
                                                       flops, 407 flops on
                                                       no chain
Spoiled placement with an M8 wire on                   26 failures, the      27 failures, among
``hc_req_data[0]`` behind a via from M7                wire not among them   them the M8 wire
Run 018, final                                         1 failure             1 failure
=====================================================  ====================  ====================

The one failure on run 018 is real: ``scan_en`` drove 45 loads from one net
(record 011). The fault run of ``make check-floorplan-fault`` now adds the M8
wire to its spoiled layout, and names it::

   FAIL: net hc_req_data[0] is routed on M8

The check takes 43 s on a final DEF in place of 30 s. ``make checks`` now runs
it on the final layout too, as ``check-layout``.

2 Checks of run 025
===================

``make checks`` ran on the final design of run 025, whose copies had the
SHA-256 prefixes ``56c4a23406a24a9f`` (DEF), ``da413d59c916f318`` (netlist)
and ``d407b0de2a032e69`` (floorplan DEF). The next table gives each check's
verdict and time on four threads; the whole run took 7 minutes 54 seconds.

==================  ========  ========  =======================================================
Check               Verdict   Time      Figures
==================  ========  ========  =======================================================
check-scan          pass      158 s     8 chains, 0 of 256 bits wrong in each
check-reset-x       pass      0 s       37 control outputs known in 2,000 cycles after reset
check-clocks        pass      205 s     ``clk`` insertion 213 to 245 ps at SS, tree slew at
                                        most 61 ps against a Liberty limit of 320 ps
check-buses         FAIL      73 s      3 departures, one bit each (record 012)
check-vt            pass      7 s       52,442 cells, 1,346 SLVT (2.6%)
check-utilization   pass      4 s       53.13% at the floorplan
check-layout        pass      27 s      all 10,693 flops on 8 chains, ``scan_en`` to 10,733
                                        test enables at most 24 loads a net, no signal wire
                                        above M7
==================  ========  ========  =======================================================

The fault runs of the two changed checks failed as they must:
``check-floorplan-fault`` with 27 problems on the spoiled placement of run
025, and ``check-buses-fault`` on the moved ``u_req.merge_data[5]``. The
other fault runs were not run again, since their checks did not change.

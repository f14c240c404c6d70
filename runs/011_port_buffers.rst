.. ----------------------------------------------------------------------------
.. 011_port_buffers.rst : port buffers and the scan_en tree kept to the end
.. ----------------------------------------------------------------------------

===================================================
Runs 019 and 020: port buffers and the scan_en tree
===================================================

1 Port buffers
==============

The full sign-off of run 018 failed one electrical item::

   fail port_buffers: 28 ports meet logic with no buffer or pad between:
   rp0_rx_data[0], rp0_rx_data[10], rp0_rx_data[11], rp0_rx_data[13],
   rp0_rx_data[14] and 23 more

The placement stage buffers every port, but its setup repair took out 3,490
buffers, and among them the port buffers of 27 ``rp0_rx_data`` bits and of
``rp0_tx_ready[1]``, which then drove an AO32 or AO221 gate straight from the
pin. The placed netlist showed it already, so neither hold repair nor the
ECO was the cause. The scan inputs had no port buffer at all, since
they had no load when the ports were buffered, and ``scan_en`` had none
because case analysis holds it.

The placement stage now marks each port net, between pin and port buffer, so
that no later step may change it. The buffer can still be resized, and hold
buffers go behind it. ``scan_en`` gets its buffer by ``insert_buffer``, and
scan stitching puts a buffer behind each ``scan_in`` before the first flop.
The final netlist of run 019 was searched port by port, and the electrical
check of sign-off was run on it alone.

==============================  ===============  ===============
Figure                          Run 018          Run 019
==============================  ===============  ===============
Ports with no buffer            28               0
Port buffers kept               (none marked)    1,153
Sign-off ``port_buffers``       fail             pass
==============================  ===============  ===============

The two pins ``apb_paddr[1:0]`` are unread and have no net, so they need no
buffer.

2 scan_en tree
==============

The floorplan check on the final layout of run 018 failed::

   FAIL: scan_en drives 45 loads from one net, over 32

Placement builds the tree under a fanout limit of 24. The later stages set no
fanout limit, and their setup repair merged the tree's nets again. The tree is
now kept as built, nets and cells, from the placement stage on, like the port
nets.

Run 019 kept the tree at 24 loads a net, but the electrical check then failed
on one of its nets at SS::

   fail slew/func/SS: 9 pins over; worst rebuffer1299/A 0.4309 ns (at most 0.32)

An INVx1 near the top of the tree drove 8 loads over 30 fF of routed wire. The
router's timer gives a net under case analysis no slew, so neither the
placement repair nor the ECO saw it. In run 020 the placement stage lifts the
case analysis on ``scan_en`` while the tree is built and keeps a fifth of
each slew limit in hand, and the electrical check of run 022 passes (record
013). The margin applies to every net of that repair, which found 36 slew
violations in place of 6.

==============================  ===============  ===============  ===============
Figure                          Run 018          Run 019          Run 020
==============================  ===============  ===============  ===============
Largest scan_en fanout          45               24               24
Tree cells and nets             (merged)         742, 743         773, 774
Worst tree slew at SS           (not read)       431 ps           within 320 ps
Setup WNS, func, SS             +43.9 ps         +70.8 ps         +35.0 ps
Hold WNS, FF                    +11.0 ps         +10.3 ps         +8.8 ps
Standard cells                  51,996           51,669           52,790
Router violations               0                0                0
==============================  ===============  ===============  ===============

The slacks are the flow's own, on the router's extraction. Run 020's tree
slew is the router's extraction with the case analysis lifted, which reported
no slew or capacitance violation on the routed design. Sign-off's electrical
check of run 022 read the same tree, since runs 020 and 021 share placement.

.. ----------------------------------------------------------------------------
.. 017_handoff_views.rst : hand-off views of run 027, built and read back
.. ----------------------------------------------------------------------------

==============================================
Run 030: hand-off views of the layout of 027
==============================================

1 Run
=====

``make handoff`` built the hand-off views from a copy of the final layout of
run 027, taken while the flow's folder was being rebuilt, with
``HANDOFF_FINAL`` pointing at the copy. Its DEF and GDS had the SHA-256
prefixes ``ac1a912c846f865f`` and ``5d2c5a27db4ce46b``. The build took 65 s on
four threads, about 10 s of it in each of the four model sessions. ``make
views`` then copied the abstract and the four models to views/. The views are
listed below with their SHA-256 prefixes.

============================  ===========  ==================  =============================
File                          Size         SHA-256 prefix      Content
============================  ===========  ==================  =============================
``orillia_dbc.gds``           118.7 MB     5d2c5a27db4ce46b    copy of the signed-off GDS
``orillia_dbc.lef``           188,873 B    c8bcc690e99d5f2d    1,159 pins, 7 obstructions
``orillia_dbc_ss_func.lib``   3,097,163 B  8f548554b1b49327    2,312 timing groups
``orillia_dbc_ss_shift.lib``  3,097,166 B  8ee95d9abe1dd039    2,312 timing groups
``orillia_dbc_ff_func.lib``   3,150,737 B  b0d9658efa985f6e    2,312 timing groups
``orillia_dbc_ff_shift.lib``  3,150,736 B  c5d7066297114a50    2,312 timing groups
``orillia_dbc.v``             6.9 MB       8adcdbd8ce818bfa    no taps or fillers
``orillia_dbc_physical.v``    20.2 MB      7facd38f2690be31    every placed cell
``orillia_dbc_pg.v``          29.8 MB      4b94b47703300b1c    every cell and its supplies
``orillia_dbc.spef``          99.9 MB      b2b3ecb50a38919a    54,407 nets
``orillia_dbc_func.sdc``      506,328 B    3bcd9e2283026326    ``func`` as written
``orillia_dbc_shift.sdc``     507,399 B    6876d268df39af60    ``shift`` as written
============================  ===========  ==================  =============================

The views were built four times from the same layout, into three scratch
folders and build/handoff, the last time with the committed scripts, and every
file came out byte for byte the same.
Sign-off's rebuilt check (``--only rebuilt``) passed its 5 items, with 0
entries of each model differing from the build.

The session of flow/handoff.tcl timed the layout with the SPEF it had written
and both SDCs, at both corners. Its figures equal those of the flow's last
stage for run 027 but for the fast corner's setup, whose reference pins are now
chosen with the parasitics in place.

.. code-block:: text

   slack handoff func_slow: setup 95.0 ps, hold 29.7 ps
   slack handoff func_fast: setup 256.3 ps, hold 11.1 ps
   slack handoff shift_slow: setup 650.1 ps, hold 29.7 ps
   slack handoff shift_fast: setup 839.2 ps, hold 11.1 ps

2 Faults met while building
===========================

Four faults of the first builds changed the scripts. Each is given with its
fix.

* The SPEF was read before the scenes were defined, so only the first scene
  had parasitics. The fast scenes then read a hold slack of -17.6 ps and the
  slow shift scene a setup slack of 801 ps, against +11.1 ps and 650.1 ps in the
  flow. The scenes are now defined first, then the SPEF is read, then the SDCs,
  so the port delays also take their reference pins from the routed tree.
* Without the platform's layer and via resistances, which the flow sets in
  every stage, the extraction guessed the resistance of every layer and via.
  The script now sets them as the finishing stage does.
* The router's abstract obstructs every layer in use, the implants, M8 and M9
  included, and gives the supplies only their M9 straps. The script keeps its
  outline and signal pins, and writes the supply pins from the M8 and M9
  stripes of the database and one obstruction over the outline on each of M1
  to M7.
* The written SDC named the SS library in each ``set_driving_cell``, which no
  FF session can resolve. The library is now left out, so the cell is taken
  from whichever corner is loaded.

The router writes a header that names it in the LEF, the Liberty, the SDC and
the SPEF. Each header is replaced by one that names the script, and
``tools/check_views.sh`` fails the build if any view still names a tool of the
flow.

3 Models
========

Each model was written in a session of its own, with only its corner's
Liberty loaded and the mode's SDC without its ``set_driving_cell`` lines. The
``func`` and ``shift`` models of a corner differ only in their names and in the
minimum period of ``clk`` (905.01 ps at SS), since the modes differ in clock
periods and in the constant on ``scan_en`` alone, and neither enters a port
arc.

The SS ``func`` model was also written once without the SDC's derates and
once without its clock uncertainty. Without the derates, the setup and hold
checks of ``hc_req_valid`` fell by 15.1 and 15.5 ps at the first table entry,
and the clock-to-output arcs of ``fab_req_valid`` stayed the same. Without the
uncertainty, only the minimum period of ``clk`` changed, from 905.0 to 875.0
ps. The checks thus carry the block's derates, the output arcs do not, and no
port arc carries clock uncertainty.

Without the drivers, the block times a little apart from sign-off. At FF the
worst hold slack falls from +11.1 ps to -1.2 ps, on the scan input of
``u_mux.u_store.store_q[118][6]``. The same session with the drivers gives
+11.1 ps again, so the cause is the ideal edge at ``clk``: a transition of 0 at
the clock port shifts the tree enough to fail this one path. The integration
notes state that the chip must drive ``clk`` no faster than the specification's
driver.

The clock insertion at each corner, from the session of flow/handoff.tcl with
the specification's drivers, is given below. The latest ``clk`` pin is a
register file's read clock.

======  ======  ========  ========  ========
Clock   Corner  Earliest  Mean      Latest
======  ======  ========  ========  ========
clk     SS      185.5 ps  211.3 ps  257.0 ps
clk     FF      109.9 ps  127.0 ps  154.4 ps
pclk    SS      107.3 ps  119.6 ps  131.7 ps
pclk    FF      66.1 ps   73.6 ps   80.8 ps
======  ======  ========  ========  ========

4 Read-back
===========

``make read-views`` read each model with the abstract in a fresh OpenROAD
session: the technology LEF, the RVT, LVT and SLVT cell LEFs and
views/orillia_dbc.lef, then the corner's INVBUF and SEQ RVT Liberty and the
model. In all four sessions the LEF and the Liberty had the same 1,159 pins
with the same directions, the supplies had M8 and M9 shapes, the signal pins
lay on M4 (407), M5 (269), M6 (299) and M7 (182), and M1 to M7 were obstructed
over the 225.72 x 112.86 um outline.

The top puts a register on each side of four ports, with BUFx2_ASAP7_75t_R
driving each input and the specification's load on each output, and ideal
clocks. An input's margin is the time its driver's input may take after the
clock edge, less the budget; an output's is what the block leaves of the
period, less the budget. The figures are below.

.. code-block:: text

   Corner Mode   Port           Dir  Budget      Late    Margin     Early    Margin  Verdict
   ss   func   hc_req_valid   in      350     767.9     417.9    -170.2     170.2  pass
   ss   func   fab_req_valid  out     500     171.4     298.6     185.4     177.4  pass
   ss   func   apb_psel       in     5000    9067.4    4067.4    -115.2     115.2  pass
   ss   func   apb_prdata[0]  out    5000     199.4    4770.6     185.7     177.7  pass
   ss   shift  hc_req_valid   in     3000    9767.8    6767.8    -170.2     170.2  pass
   ss   shift  fab_req_valid  out    3000     171.4    6798.6     185.4     177.4  pass
   ss   shift  apb_psel       in     3000    9067.4    6067.4    -115.2     115.2  pass
   ss   shift  apb_prdata[0]  out    3000     199.4    6770.6     185.7     177.7  pass
   ff   func   hc_req_valid   in      350     876.2     526.2     -73.1      73.1  pass
   ff   func   fab_req_valid  out     500      76.8     393.2      95.0      87.0  pass
   ff   func   apb_psel       in     5000    9534.1    4534.1     -48.1      48.1  pass
   ff   func   apb_prdata[0]  out    5000      88.6    4881.4      87.6      79.6  pass
   ff   shift  hc_req_valid   in     3000    9876.7    6876.7     -73.1      73.1  pass
   ff   shift  fab_req_valid  out    3000      76.8    6893.2      95.0      87.0  pass
   ff   shift  apb_psel       in     3000    9534.1    6534.1     -48.1      48.1  pass
   ff   shift  apb_prdata[0]  out    3000      88.6    6881.4      87.6      79.6  pass

The block's own slack at the same ports, from the session of flow/handoff.tcl
under the full SDC, is compared with the read-back margins in ``func`` below.

=================  ==============  ==============  ==============  ==============
Port               Setup SS, own   Setup SS, read  Hold FF, own    Hold FF, read
=================  ==============  ==============  ==============  ==============
``hc_req_valid``   +410.1 ps       +417.9 ps       +27.9 ps        +73.1 ps
``fab_req_valid``  +247.4 ps       +298.6 ps       +65.7 ps        +87.0 ps
``apb_psel``       +4080.0 ps      +4067.4 ps      +24.8 ps        +48.1 ps
``apb_prdata[0]``  +4752.9 ps      +4770.6 ps      +68.1 ps        +79.6 ps
=================  ==============  ==============  ==============  ==============

The read-back comes out up to 51 ps larger at output setup and up to 45 ps
larger at input hold. With ideal clocks, OpenROAD places the block's
registers at the model's clock tree path, the earliest for an input's setup
check and the latest for its hold check and for outputs, where the budgets
count from the mean arrival. At SS the model's ``clk`` tree path runs from
181.7 to 227.9 ps against a mean of 211.3 ps with the driver. A trial with
propagated clocks took no tree delay off, and timed the arcs from the clock
pin. The integration notes therefore name the block's own figures and ask for
propagated clocks at the chip.

``make read-views-fault`` removes the pin ``hc_req_valid`` from a copy of the
abstract, and the read-back fails on it as it must::

   FAIL: pin hc_req_valid is in the Liberty but not in the LEF
   READ-VIEWS FAIL: ss func
   abstract without a pin failed as it must

The written SDCs were also read once, without the project's SDC helper, in a
fresh OpenROAD session for each corner and mode with the hand-off netlist and
SPEF. ``check_setup`` was clean in all four, and the worst slacks were those of
the writing session but for ``shift`` setup (664.2 ps at SS and 845.7 ps at FF
against 650.1 and 839.2 ps).

=======  ======  ==========  ==========
Corner   Mode    Setup WNS   Hold WNS
=======  ======  ==========  ==========
SS       func    95.0 ps     29.7 ps
SS       shift   664.2 ps    29.7 ps
FF       func    256.3 ps    11.1 ps
FF       shift   845.7 ps    11.1 ps
=======  ======  ==========  ==========

5 Not run
=========

The views are of run 027's layout, not of a final signed-off one, and must be
built and committed again from the final sign-off run's layout. No LVS was run
with the power-aware netlist, and the hand-off SPEF was not compared with the
parasitics that sign-off extracts. The difference in ``shift`` setup between
the writing session and the re-read SDC was not traced. The read-back times
four ports, not every port of each interface.

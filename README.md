# ORILLIA-DBC

ORILLIA-DBC is the xHCI Debug Capability engine on the upstream memory path of a
chipset USB host controller. Host requests and completions pass through it in a
fixed three-cycle pipeline, while the engine inserts its own ring and data
traffic into idle request slots and moves packets between target memory and one
of four root ports. It is one flat ASAP7 block with 20 register-file macros and
64 outstanding read tags, in two speed grades with one outline and one set of
pins: 1.0 GHz (releases 1.0 and 1.1) and 1.2 GHz (releases 2.0 to 2.3,
level `orillia_dbc_1g2`). Release 2.1 adds the debug share control register
DBGCTL, release 2.2 its PAUSE bit, made in metal only, and release 2.3 mends
erratum E-1 of the IN transfers by a functional ECO.

| Release 1.1, 1.0 GHz | Release 2.0, 1.2 GHz |
|---|---|
| ![Layout of release 1.1](doc/layout.png) | ![Layout of release 2.0](doc/layout_1g2.png) |

| Release 2.1, 1.2 GHz: the ECO's cells and the spare groups in white |
|---|
| ![Layout of release 2.1](doc/layout_eco2.png) |

| Release 2.2, 1.2 GHz, metal only: spare cells in use ringed in magenta, rerouted nets in yellow, unused spare cells in green |
|---|
| ![Layout of release 2.2](doc/layout_eco3.png) |

| Release 2.3, 1.2 GHz, functional ECO: new cells in orange, sites of removed cells crossed in cyan, rerouted nets in yellow |
|---|
| ![Layout of release 2.3](doc/layout_eco4.png) |

Test command: `make ci`

## Status

Six releases stand in this repository. Release 2.3 is the 1.2 GHz grade
with erratum E-1 mended, made as a functional ECO on release 2.2, release
2.2 the grade with DBGCTL.PAUSE, made in metal only on release 2.1, release
2.1 the grade with DBGCTL, release 2.0 the grade without it, and release 1.1
the 1.0 GHz product. These five are signed off in full, and each drops into
the same place in the chip. Release 1.0 stays buildable and provable beside
them.

| Release | Grade | Layout | Views | Sign-off | Project checks |
|---|---|---|---|---|---|
| 2.3 | 1.2 GHz | functional ECO on release 2.2's routed database (`make eco4`, build/eco4/final) | views/1g2_eco4 | **SIGNOFF PASS**, 30 checks, recorded, `--release` passed (runs 088 and 090) | all pass (run 088) |
| 2.2 | 1.2 GHz | ECO in metal only on release 2.1's routed database (`make eco3`, build/eco3/final) | views/1g2_eco3 | **SIGNOFF PASS**, 30 checks, recorded, `--release` passed (runs 080 and 081) | all pass (run 080) |
| 2.1 | 1.2 GHz | ECO on release 2.0's routed database (`make eco2`, build/eco2/final) | views/1g2_eco2 | **SIGNOFF PASS**, 30 checks, recorded, `--release` passed (runs 073 and 075; again in run 082) | all pass (runs 073 and 082) |
| 2.0 | 1.2 GHz | full flow at 833 ps (`make gds-1g2`, build/1g2/flow/final) | views/1g2 | **SIGNOFF PASS**, 30 checks, `--release` passed (runs 067 and 069; 31 checks in runs 074 and 082) | all pass (runs 067, 074 and 082, with the reset report in 074 and 082) |
| 1.1 | 1.0 GHz | ECO on release 1.0's routed database (`make eco1`, build/eco1/final) | views/ | **SIGNOFF PASS**, 30 checks, `--release` passed (runs 044 and 050; 31 checks in runs 066, 074 and 082) | all pass (runs 049, 050, 066, 074 and 082) |
| 1.0 | 1.0 GHz | full flow of commit 54ccf59 (build/flow/final) | views/release_1_0 | **SIGNOFF PASS**, 29 checks in runs 039 and 041, 30 in runs 050, 066, 074 and 082 | bus report fails on one bit |

### Release 2.3, 1.2 GHz with IN events beyond eight records

Release 2.3 is release 2.2 with erratum E-1 mended: an IN TD now completes
whatever the number of TRBs in one packet that need a Transfer event,
zero-length and Link TRBs among them (interface specification, section 6.6;
integration notes, section 17). The IN transfer unit keeps its eight event
records for ordinary TDs, which it serves cycle for cycle as release 2.2
does. When a ninth such TRB ends in a packet that all eight records wait
for, it goes on without records and, once the packet has been sent, walks
the ring a second time from a saved pointer and cycle state to write their
events, so the state that it holds for the open packet does not grow with
the number of TRBs. The change is made as a fab makes a fix that the
spares cannot hold: `make eco4` works on a copy of release 2.2's routed
database (final DEF `287a420951312e31`), places 1,746 new cells in free
sites beside the logic they join, 130 registers among them, removes the 680
cells of the logic that it replaces, moves or resizes no kept cell, and
routes again only the nets that the change touches or whose wires lay over
a new cell's pins. The RTL, model and testbench changes are patches in
eco/eco4/ that make applies after those of eco/eco2/ and eco/eco3/, and
releases 1.0 to 2.2 stay as released: rtl/, tb/, eco/eco2/ and eco/eco3/
are locked. The ECO's record is runs/029_eco4.rst and the release record
runs/030_release_2_3.rst.

Release 2.3 is commit 9ff52cc. Run 088 cloned commit 329d46e with an empty
build folder and an empty HOME and ran `make eco4 handoff-eco4` in 40 min
49 s. It built release 2.0's layout (final DEF `c9b0d17bb6ecd95d`), release
2.1's (`fa14a23ea7be63df`), release 2.2's (`287a420951312e31`) and the
ECO's (`da785af1602fc17e`, final netlist `ec9c6aac4ffb711c`), equal to
those of run 086, and views equal to those committed in views/1g2_eco4.
Updated to 9ff52cc, whose commits after 329d46e add the test plan's
figures, the frozen table's reworded reason, a script banner and the views
and picture that the build had made, the same clone ran `make signoff-eco4
SIGNOFF_ARGS=--record` in 83 min. It gave SIGNOFF PASS on
signoff/orillia_dbc_1g2_eco4.toml with 30 checks passed (antenna, levels,
faults and record not applicable), frozen and the 20 goals among them.
Every project check passed on the ECO's layout and every fault run failed
as it must, and the wiring check and its fault run ran in the same target.
Its figures are recorded in runs/signoff.csv under `orillia_dbc_1g2-eco4`
(58158e2). Run 089 ran the CI command on 9ff52cc in 15 min 18 s, and run
090 passed `--release` in run 088's clone (31 checks, record 39 of 39) and read the views back. Run 091
signed release 2.2 off again on run 088's build (31 checks, record 36 of 36, all eleven project checks passing). Releases 1.0, 1.1,
2.0 and 2.1 were not signed off again at 9ff52cc: run 088 rebuilt release
2.0's and 2.1's final DEFs unchanged, and their configurations and the
project's checks are those of run 082, which signed each of them off. The commits after
9ff52cc change records and documents only. signoff/pending is empty.

The change's own targets stand as goals on the bench's figures in its
configuration, beside release 2.2's. The locked limits of the grade stay as
they are. The next table compares the change's targets with their figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| IN TDs open past the specification's bound, over the runs with many events in one packet | 0 | 0 in the four runs that hold the cases | bench on the RTL with the three patches, run 088 (goals) |
| Transfer events that differ from the model's in pointer, residual, code or order | 0 | 0 | run 088 (goals) |
| TRBs that need an event in one packet of a completed TD | at least 1,100 | 1,100 (1,000 one-byte and 100 zero-length TRBs across 366 Link TRBs) | run 088 (goals) |
| Time to a TD's end | B = (2S + 4K + 8) x (L + 64 x 2^GAP) counted cycles (specification, section 6.6) | at most 18.4% of B; the 1,100-TRB TD 75,738 of 465,152 cycles | bench, run 087 |
| Cases needing more than eight records in one packet on release 2.2's RTL | seen to hang | 13 open TDs in four runs with the bench of 3221621 and the first bound; with the final bench the target ends at the watchdog (open item) | `make bench-eco4-e1`, run 087 |
| Host-path latency and spread | 3 cycles, spread 0 | 3 cycles, spread 0 | run 088 (goals) |
| IN and OUT at GAP = 0, spacing and pause figures | as release 2.2 | IN 35.96, OUT 21.36 Gb/s; spacing 4 / 8 / 16 / 32 and 4; 16 pauses, 0 paused requests, resume at most 56 cycles | run 088 (goals) |
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 833 ps (1.2 GHz) | setup +18.8 ps (release 2.2 +32.7 ps) | sign-off, run 088 |
| Merge select, `insert_allowed`, TRB cache read | keep their margin | +407.6, +240.6 and +245.5 ps (release 2.2 +407.6, +237.9, +247.5 ps) | path classes on sign-off's parasitics, run 086 |
| Reset class, `rst_n` from the north pin | 500 ps budget | +18.8 ps (release 2.2 +37.2 ps); reset report: setup +28.8 ps at SS, hold +29.5 ps at FF, 206.2 of 235.0 ps used | path classes, run 086; reset report, run 088 |
| Hold at FF, 8 ps uncertainty | 0 ps | +9.3 ps | sign-off, run 088 |
| Scan shift mode | 100 MHz | setup +548.5 ps, hold +9.3 ps at FF | sign-off, run 088 |
| Scan chains | every flop on a chain of its clock | 10,836 scan flops on 8 chains; chain 0 1,580 flops, non-inverting; chain 1 1,500; chain 2 1,473, inverting | scan check, run 088 |
| Port budgets (west, east, APB) | 350, 500 ps, 5 ns | `hc_req_valid` setup +228.3 ps at SS, hold +28.8 ps at FF; `fab_req_valid` +154.2 ps, +61.2 ps; `apb_psel` +4140.3 ps, +32.8 ps | block's own timing on sign-off's parasitics, run 088 |
| Views read back with propagated clocks | within 2 ps of sign-off's own slack | 0.5 ps at most; abstract equal to release 2.2's byte for byte (1,159 pins) | `make read-views-eco4`, `make check-pins-eco4` and their fault runs, runs 086 and 090 |
| Cells kept | release 2.2's, in place | 0 kept cells moved or resized; ports, pins, pin order, outline, placement and clock trees unchanged but for the 680 removed cells and the 130 new registers, excepted with their reason | sign-off's frozen check, run 088 |
| Other nets' wiring | release 2.2's | 50,874 untouched nets with release 2.2's wiring, 0 moved | wiring check and its fault run, run 088 |
| Function | the RTL with the three patches | final netlist equal to a fresh synthesis of the patched RTL and to the patched RTL | sign-off's equiv and rtl, run 088 |
| Spare cells | release 2.2's left | none used; 65 of 71 groups whole, nearest unused of each kind as in release 2.2 | spare report, run 088 |
| Utilization, SLVT share | 53% start, at most 35% SLVT | 53.4% at the floorplan, 57.5% final; SLVT 7.1% (3,924 of 55,239 cells) | project checks, run 088 |
| Static IR drop, 3 mW per macro added | at most 3% per rail | 0.98% VDD, 0.91% VSS (estimate) at 104.37 mW over the GAP = 0 window | sign-off, run 088 |
| DRC and LVS | clean | 0 violations (the deck on 56 of the 276 windows), 0 opens and shorts | sign-off, run 088 |
| Bus plan of the grade | routed buses follow it | every host-path segment as planned | bus report, run 088 |
| Size | about 48,000 cells | 44,665 synthesized, 44,609 logic cells and 55,239 placed | sign-off, run 088 |
| Coverage and mutants | sign-off's bars | 98.8% lines, 98.5% branches; 30 of 30, 19 of 20 in control logic; draws 2, 3 and 4: 30, 27 and 28 of 30; the new logic's 161 single changes: 129 caught, 32 argued | run 088; draws and single changes, run 087 |

Closed by sign-off in run 088: lock, design, bench, coverage, mutants,
gatesim on the fresh synthesis and on the ECO's final netlist, size,
equivalence (10,876 registers' next states, 556 outputs and 2,912 macro
inputs), RTL match, structure, crossings, frozen, placement, macros, grid,
routing, power, IR, DRC, LVS, corners, parasitics, slack, clocks,
electrical, sdc, constraints, exceptions, goals and the rebuilt views. The
project's checks on the ECO's layout (run 088) pass the scan shift through
all eight chains with every new register on a chain, the four-state run
after reset on the RTL with the three patches (37 control outputs known) and
on the final netlist (29), the clock report, the hold check across clock
edges (+10.1 ps on `clk`, +10.1 to +12.1 ps on `pclk`, register files +22.5
ps), the grade's bus report, the reset report, the SLVT share, utilization,
the floorplan and layout check and the spare-cell report, and each of their
nine fault runs fails as it must.

Open items of release 2.3, none of them a failed check of sign-off:

- `make bench-eco4-e1` fails with the final bench: on release 2.2's RTL the
  bound of the 1,100-TRB case outlasts the bench's watchdog, so that run
  ends at the watchdog instead of reporting the TD open. The hang of every
  case that needs more than eight records was shown with the bench of
  3221621 and the first bound, which counted S once (run 087, test plan,
  section 11.4).
- The reset class has about half its margin left (+18.8 ps against +37.2
  ps), since the new reset gates hang on the reset tree, and the block's
  worst setup path is now `rst_n` to `u_ring.u_in.packet_pos[9]`. The east
  inputs lost 3.6 ps, not analysed.
- 2,918 nets whose pins did not change were routed again, because their
  held wires lay over the pins of new cells; they are about 5% of the
  block's nets. The 27 clock leaves that gained a register were routed
  again whole.
- Scan chain 0 now holds 1,580 flops against 1,472 to 1,500 in the others.
- The frozen table names the 680 removed cells one by one, since the
  removed gates carry no instance pattern.
- The specification's bound is met on the bench with at most 18.4% of it
  used; it rests on an argument over the second walk's reads, not on a
  proof, and a ring of one Normal TRB and one Link TRB per segment costs
  one read per slot in each walk.
- The new logic's 32 surviving single changes and the survivors of the
  other draws (2/110, 3/2, 3/14, 3/23, 3/99, 3/102, 4/14, 4/23, 4/95) are
  argued in the test plan, sections 10.3 and 11.7, and mutant 106 of
  sign-off's own draw stays listed.
- From release 2.2: the spare kinds farther than 25 um from the north-west
  corner, the read-data net `_027080_` at 31.6 um, and the gate-level
  workload's cell models from the locked testbench folder.

### Release 2.2, 1.2 GHz with DBGCTL.PAUSE, in metal only

Release 2.2 is release 2.1 with the bit PAUSE in DBGCTL (bit 2, RW, reset 0
on `presetn`), which holds the engine's memory requests back while
completions, root-port streams, the APB and interrupts keep working
(interface specification, sections 3.5, 5.5 and 5.6). It is made the way a
late fix is made once the base layers are committed: `make eco3` works on a
copy of release 2.1's routed database (final DEF `fa14a23ea7be63df`) and
changes wires and vias only. It connects 15 of release 2.1's spare cells,
two spare SDFHx1 flops among them as the new registers `u_regs.pause_q` and
`u_core_regs.pause_q`, routes the 41 nets that the change touches around the
held wiring of every other net, and adds, removes, moves or resizes no cell.
The RTL, model and testbench changes are patches in eco/eco3/ that make
applies after release 2.1's. Releases 1.0 to 2.1 stay as released: rtl/,
tb/ and eco/eco2/ are locked. The ECO's record is runs/027_eco3.rst and the
release record runs/028_release_2_2.rst.

Release 2.2 is commit 062fa56. Run 080 cloned it with an empty build folder
and an empty HOME and ran `make signoff-eco3 SIGNOFF_ARGS=--record` in 82
minutes. The target built release 2.0's layout (final DEF
`c9b0d17bb6ecd95d`), release 2.1's (`fa14a23ea7be63df`) and the ECO's
(`287a420951312e31`, final netlist `fd236d203d41d519`), equal to those of
run 078, and views equal to those committed in views/1g2_eco3. It gave
SIGNOFF PASS on signoff/orillia_dbc_1g2_eco3.toml with 30 checks passed
(antenna, levels, faults and record not applicable), frozen with the base
layers and goals among them. Every project check passed on the ECO's layout
and every fault run failed as it must. Its figures are recorded in
runs/signoff.csv under `orillia_dbc_1g2-eco3`, and run 081 passed
`--release` on them. Run 082 built releases 1.0, 1.1, 2.0 and 2.1 from the
same commit to their released final DEFs and gave SIGNOFF PASS on each
(runs/028_release_2_2.rst). The commits after 062fa56 change documents and
records only. signoff/pending is empty.

The change's own targets stand as goals on the bench's figures in its
configuration. The locked limits of the grade stay as they are, and every
one of them holds on the ECO's layout.

The next table compares the change's targets with their figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Debug requests at `fab_req` while paused (completion of a write of 1 to the setup phase of the next write of 0) | 0 | 0 in 16 pauses | bench on the RTL with both patches, run 080 (goals) |
| Pauses under load, at GAP 0 and at a higher GAP, each write during traffic | at least 8 | 16 | run 080 (goals) |
| Resume after a write of 0 | t_S + 10 ns + (4 x 2^GAP + 6 + H) cycles, H the host requests meanwhile (specification, section 5.6) | worst 56 cycles from the write's setup phase t_S; 0 resumes over the bound, least margin 1 cycle | run 080 (goals) |
| Requests after a write of 1 | none after the take and N = 2 cycles (specification, section 5.6) | none after t_S + 10 ns + 8 cycles of any timed write of 1 (take, N and the 2 cycles to `fab_req`) | bench's pause monitor in every run, run 080 |
| Spacing of debug requests, GAP 0 / 1 / 2 / 3, and across changes | at least 4 / 8 / 16 / 32 cycles; 4 | 4 / 8 / 16 / 32; 4 cycles | run 080 (goals) |
| Host-path latency and spread, paused or not | 3 cycles, spread 0 | 3 cycles, spread 0 | run 080 (goals) |
| IN and OUT at GAP = 0 | IN at least 34.56, OUT at least 10 Gb/s | IN 35.96, OUT 21.36 Gb/s, as release 2.1 | run 080 |
| Resets: PAUSE = 1 before `rst_n` alone and before `presetn` alone | bit 2 reads 1 after `rst_n` alone and 0 after `presetn`; no debug request before the replay restores it | passes, with DCE written during the replay while paused, and the added case of a write that ends just after `rst_n` rises | bench, resets and replay runs, run 080 |
| Register: bit 2's reset value and read-back, bits 31:3 read 0, DCE = 1 included | specification, sections 5.2 and 5.5 | passes | bench, host_pass and control runs, run 080 |
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 833 ps (1.2 GHz) | setup +32.7 ps (release 2.1 +31.8 ps) | sign-off, run 080 |
| Merge select and `insert_allowed` | keep their margin | +287.7 ps and +237.9 ps, both unchanged from release 2.1; PAUSE to `debug_history[1]` +361.9 ps | path classes, run 078 (same layout) |
| Hold at FF, 8 ps uncertainty | 0 ps | +9.2 ps | sign-off, run 080 |
| Hold at FF for any clock edge from ideal to BUFx2 | 0 ps | +10.1 ps (`clk`), +10.1 to +12.1 ps (`pclk`), register files +22.5 ps in both modes | hold check across edges, run 080 |
| Scan shift mode | 100 MHz | setup +548.4 ps, hold +9.2 ps | sign-off, run 080 |
| Scan chains | every flop on a chain | 10,706 scan flops on 8 chains; chain 0 1,479 flops, inverting; chain 7 390 flops, non-inverting | scan check, run 080 |
| Port budgets (west, east, APB) | 350, 500 ps, 5 ns | `hc_req_valid` setup +229.3 ps at SS, hold +29.7 ps at FF; `fab_req_valid` +150.7 ps, +62.2 ps; `apb_psel` +4140.7 ps, +32.9 ps; `apb_prdata[0]` +4731.7 ps, +83.5 ps | block's own timing on sign-off's parasitics, run 080 |
| Views read back with propagated clocks | within 2 ps of sign-off's own slack | 0.5 ps at most; abstract equal to release 2.1's byte for byte (1,159 pins) | `make read-views-eco3`, `make check-pins-eco3` and their fault runs, run 081 |
| `rst_n` from the north pin | 500 ps budget at 833 ps | setup +43.7 ps at SS, hold +28.9 ps at FF; 186.9 ps of the 230.6 ps left | reset report, run 080 |
| Port registers' clock skew | 5% of the period | 10.5 ps of 41.7 ps | sign-off, run 080 |
| Change in metal only | release 2.1's base layers kept | 0 cells added, removed, moved or resized; 41 nets rerouted; ports, pins, pin order, outline, base layers and clock trees unchanged but for the two spare flops excepted by name | sign-off's frozen check, run 080 |
| Other nets' wiring | release 2.1's | 55,672 untouched nets with release 2.1's wiring, 0 moved | wiring check and its fault run, run 080 |
| Function | the RTL with both patches | final netlist equal to a fresh synthesis of the patched RTL (10,746 registers, 556 outputs) and to the patched RTL | sign-off's equiv and rtl, run 080 |
| Spare cells | every used spare judged by its connections | 15 used in six groups, 65 of 71 groups whole; every point within 22.87 um of a group (bound 25 um) | spare report and its two fault runs, run 080 |
| Four-state run after reset | known control outputs | 37 on the RTL with both patches, 29 on the final netlist with the kit's cell models | run 080 |
| Utilization, SLVT share | 53% start, at most 35% SLVT | 53.4% at the floorplan, 57.0% final; SLVT 6.5% (3,547 of 54,173 cells) | project checks, run 080 |
| Static IR drop, 3 mW per macro added | at most 3% per rail | 0.98% VDD, 0.91% VSS (estimate) at 103.95 mW over the GAP = 0 window | sign-off, run 080 |
| Size | about 48,000 cells | 44,050 synthesized, 44,001 logic cells and 54,173 placed | sign-off, run 080 |
| DRC and LVS | clean | 0 violations, 0 opens and shorts | sign-off, run 080 |
| Bus plan of the grade | routed buses follow it | 27 of 27 segments as planned | bus report, run 080 |
| Coverage and mutants | sign-off's bars | 98.9% lines, 98.6% branches; 30 of 30, 19 of 20 in control logic; draws 2, 3 and 4: 30, 27 and 28 of 30 | run 080; draws, run 077 |

Closed by sign-off in run 080: lock, design, bench, coverage, mutants,
gatesim on the fresh synthesis and on the ECO's final netlist, size,
equivalence, RTL match, structure, crossings, frozen, placement, macros,
grid, routing, power, IR, DRC, LVS, corners, parasitics, slack, clocks,
electrical, sdc, constraints, exceptions, goals and the rebuilt views. The
project's checks on the ECO's layout (run 080) pass the scan shift through
all eight chains with the two used spare flops counted as functional, the
four-state run after reset on the RTL with both patches and on the final
netlist, the clock report, the hold check across clock edges, the grade's
bus report, the reset report, the SLVT share, utilization, the floorplan
and layout check and the spare-cell report, and each of their nine fault
runs fails as it must. The wiring check and its fault run ran in the same
target.

Open items of release 2.2, none of them a failed check:

- Four kinds of spare cell now lie farther than 25 um from the north-west
  corner of the core, where groups 00_4, 00_5 and 01_4 were used: OAI21x1
  32.9 um, NAND2x1 27.0 um, AOI22x1 26.4 um and SDFHx1 26.1 um (spare
  report, run 080). A later fix there maps onto nearer kinds or repeats the
  leg (integration notes, section 15.3).
- The edited read-data net `_027080_` (`pclk`) runs 31.6 um from its driver,
  over the design plan's 29 um leg for the 833 ps clock; it ran 32 um before
  the change, and every `pclk` path keeps at least +589.2 ps of setup at SS
  (hold check across edges, run 080).
- The reset class loses 0.2 ps (+37.4 to +37.2 ps), since the core copy's
  reset gate adds 3 fF to a net of the reset tree (run 078).
- The bench's upper resume bound uses the 4-cycle take of a simulation
  without delays, one cycle tighter than the specification's 5-cycle bound.
- Ten mutants of the other draws stay as survivors, each argued in the test
  plan, section 10.3, and mutant 106 of sign-off's own draw stays listed.
- The gate-level workload (`make bench-gate`) still builds its cell models
  with Yosys, since its rule is in the locked testbench folder.
- Erratum E-1, found by a release 2.2 test: an IN TD of one packet with nine
  or more TRBs that need an event never completes, in every release
  (integration notes, section 16). It is an RTL fault of releases 1.0 to 2.1
  that the change does not mend. Release 2.3 mends it.

### Release 2.1, 1.2 GHz with DBGCTL

Release 2.1 is release 2.0 with the debug share control register DBGCTL at
0x04C (interface specification, sections 3.5 and 5.5), added by an ECO on
release 2.0's routed database. Its GAP field spaces the engine's requests at
the merge stage at least 4 x 2^GAP cycles apart, so that debug traffic takes
at most one request slot in 4, 8, 16 or 32. GAP = 0, the reset value, is
release 2.0's rule. Release 2.0's RTL, testbench, model, constraints, scripts
and layout stay as they are: the RTL, model and testbench changes are
patches in eco/eco2/ that make applies to copies in build/eco2/src, and
`make eco2` edits a copy of release 2.0's routed database toward a fresh
synthesis of the patched RTL. The ECO adds 128 gates, 9 registers, 2
reset-tree buffers, 44 repair cells and 71 groups of spare cells (710
cells) for later fixes in metal only, and moves, removes or resizes no cell
of release 2.0. Its record is runs/025_eco2.rst and its release record
runs/026_release_2_1.rst.

Release 2.1 is commit 25d03ed. Run 073 cloned it next to the locked files
with an empty build folder and an empty HOME and ran `make signoff-eco2
SIGNOFF_ARGS=--record`. The target built release 2.0's layout again (final
DEF `c9b0d17bb6ecd95d`, the ECO's start), the ECO's layout (final DEF
`fa14a23ea7be63df`) and its views, equal to those committed in
views/1g2_eco2, and gave SIGNOFF PASS on signoff/orillia_dbc_1g2_eco2.toml
with 30 checks passed, frozen and goals among them. Every project check
passed on the ECO's layout and every fault run failed as it must. Its
figures are recorded in runs/signoff.csv, and run 075 passed `--release` on
them. Run 074 built releases 1.0, 1.1 and 2.0 in another clean checkout
(commit c85769d, whose flow, checks and configurations of those releases
equal 2.1's) to their released final DEFs and gave SIGNOFF PASS on each,
with every project check passing on releases 1.1 and 2.0 and release 1.0's
as released. Release 2.2's commits after 25d03ed add files of their own
and change release 2.1's flow only where the view read-back runs (in the
router's session, flow/views_1g2.mk); the project's checks were changed to
judge spares by their connections. Run 082 built release 2.1 again at
062fa56 to its final DEF and signed it off. signoff/pending is empty.

The change's own targets stand as goals on the bench's figures in its
configuration. The locked limits of the grade stay as they are, and every
one of them holds on the ECO's layout.

The next table compares the change's targets with their figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Spacing of debug requests, GAP 0 / 1 / 2 / 3 | at least 4 / 8 / 16 / 32 cycles | 4 / 8 / 16 / 32 cycles | bench on the patched RTL, run 073 (goals) |
| Spacing across GAP changes during traffic | at least 4 cycles and the smaller spacing | 4 cycles; bench assertion on every pair | run 073 |
| Host-path latency and spread, every GAP | 3 cycles, spread 0 | 3 cycles, spread 0 | run 073 (goals) |
| IN and OUT at GAP = 0 | IN at least 34.56, OUT at least 10 Gb/s | IN 35.96, OUT 21.36 Gb/s, as release 2.0 | run 073 |
| IN and OUT at GAP 1 / 2 / 3 | stated, no floor | IN 38.09 / 38.08 / 21.98, OUT 9.76 / 2.46 / 0.89 Gb/s | run 073 |
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 833 ps (1.2 GHz) | setup slack +31.8 ps (release 2.0 +32.5 ps) | sign-off, run 073 |
| Hold at FF, 8 ps uncertainty | 0 ps | +9.2 ps | sign-off, run 073 |
| Hold at FF for any clock edge from ideal to BUFx2 | 0 ps | +10.1 ps (`clk`), +10.0 to +12.0 ps (`pclk`), register files +22.5 ps in both modes | hold check across edges, run 073 |
| Scan shift mode | 100 MHz | setup +549.2 ps, hold +9.2 ps; SE pins by rule, worst slew in `shift` at SS 280.3 ps of 320 ps | sign-off, run 073 |
| Port budgets (west, east, APB) | 350, 500 ps, 5 ns | `hc_req_valid` setup +228.3 ps at SS, hold +29.7 ps at FF; `fab_req_valid` +151.7 ps, +62.2 ps; `apb_psel` +4140.3 ps, `apb_prdata[0]` +4731.8 ps | block's own timing on sign-off's parasitics, run 072 |
| Views read back with propagated clocks | within 2 ps of sign-off's own slack | 0.5 ps at most; abstract's 1,159 pins equal to release 2.0's | `make read-views-eco2`, `make check-pins-eco2`, run 072 |
| `rst_n` from the north pin | 500 ps budget at 833 ps | setup +43.4 ps at SS, hold +28.8 ps at FF; 186.9 ps of the 230.4 ps left | reset report, run 073 |
| Port registers' clock skew | 5% of the period | 10.5 ps of 41.7 ps | sign-off, run 073 |
| Change by ECO | release 2.0's layout kept | 893 cells added, 0 moved, removed or resized; ports, pins, pin order, outline and placement unchanged; clock trees gain only the 9 new registers (and the 71 tied spare flops, which join no tree) | sign-off's frozen check, run 073 |
| Function | the patched RTL | final netlist equal to a fresh synthesis of the patched RTL and to the patched RTL | sign-off's equiv and rtl, run 073 |
| Spare cells | about 1% of cells, every point near a group | 639 spare cells and 71 tie cells in 71 groups (1.2% of release 2.0's cells); every point of the rows within 22.87 um of a group (bound 25 um) | spare-cell report, run 073 |
| Utilization, SLVT share | 53% start, at most 35% SLVT | 53.4% at the floorplan, 57.0% final; SLVT 6.5% (3,547 of 54,173 cells) | project checks, run 073 |
| Static IR drop, 3 mW per macro added | at most 3% per rail | 0.98% VDD, 0.91% VSS (estimate) at 103.9 mW over the GAP = 0 window | sign-off, run 073 |
| Size | about 48,000 cells | 43,846 synthesized, 43,795 logic cells and 54,173 placed | sign-off, run 073 |
| DRC and LVS | clean | 0 violations, 0 opens and shorts | sign-off, run 073 |
| Bus plan of the grade | routed buses follow it | 27 of 27 segments as planned | bus report, run 073 |

Closed by sign-off in run 073: lock, design, bench, coverage (98.9% lines,
98.6% branches), mutants (30 of 30, and 19 of 20 in control logic),
gatesim on the fresh synthesis and on the ECO's final netlist, size,
equivalence, RTL match, structure, crossings, frozen, placement, macros,
grid, routing, power, IR, DRC, LVS, corners, parasitics, slack, clocks,
electrical, sdc, constraints, exceptions, goals and the rebuilt views. The
project's checks on the ECO's layout (run 073) pass the scan shift through
all eight chains with the spare flops counted apart, the four-state run
after reset on the patched RTL and on the final netlist with the kit's cell
models, the clock report, the hold check across clock edges with the
register files in `shift`, the grade's bus report, the reset report, the
SLVT share, utilization, the floorplan and layout check and the spare-cell
report, each with its fault run. The four-state run of releases 1.0 to 2.0
simulates rtl/, and that of release 2.1 the patched copy in
build/eco2/src/rtl and the final netlist. The netlist run does not judge the
scan outputs, which no reset clears in `func` (runs/025_eco2.rst).

### Release 2.0, 1.2 GHz

Release 2.0 is commit 92d6f05. Run 067 built it from a clean checkout next to
the locked files with an empty build folder: `make signoff-1g2` built releases
1.0 and 1.1 again on the way (their final DEFs are the frozen check's start),
then the grade's layout (final DEF with SHA-256 prefix `c9b0d17bb6ecd95d`)
and its views, and gave SIGNOFF PASS on signoff/orillia_dbc_1g2.toml with
every project check and fault run passing. Its figures are recorded in
runs/signoff.csv. Run 066 ran `make signoff` and `make signoff-eco1` in
another clean checkout (commit a6e3afe, whose scripts and configurations equal
release 2.0's): both releases gave their released final DEFs
(8dc8e4afa86c7023 and 16e91e1d8e2d5823) and SIGNOFF PASS again.

The grade runs `clk` at 833 ps in `func` with every port budget of release 1.1
unchanged in picoseconds. Its outline and its 1,159 pins equal release 1.1's
(sign-off's frozen check and `make check-pins-1g2`). No RTL change was
needed. Synthesis and every repair aim at 833 ps, the core reset is applied
by one gate before each register's data pin behind a reset tree of its own,
hold is repaired for every clock edge from an ideal one to the BUFx2 driver's,
and the east outputs have the drivers of the grade's bus plan. The grade's
start is in runs/022_grade_start.rst, its closure in
runs/023_grade_closure.rst and its release in runs/024_release_2_0.rst.
signoff/pending is empty.

The next table compares each target of the grade with its figures from run
067 (sign-off and the project's checks of the clean build of commit
92d6f05), unless another run is named. The 1.0 GHz table of release 1.1
follows it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 833 ps (1.2 GHz) | setup slack +32.5 ps | sign-off, run 067 |
| Hold at FF, 8 ps uncertainty | 0 ps | +9.1 ps | sign-off, run 067 |
| Hold at FF for any clock edge from ideal to BUFx2 | 0 ps | +10.1 ps (`clk`), +10.0 to +12.0 ps (`pclk`), register files +17.5 ps in both modes | hold check across edges, run 068 |
| APB clock | 100 MHz | met (pclk paths in the same setup and hold figures) | sign-off, run 067 |
| Scan shift mode | 100 MHz | setup +549.7 ps, hold +9.1 ps | sign-off, run 067 |
| West port budget | 350 ps | `hc_req_valid` setup +229.2 ps at SS, hold +29.6 ps at FF | block's own timing on sign-off's parasitics, run 068 |
| East port budget | 500 ps | `fab_req_valid` setup +151.0 ps, hold +62.2 ps | run 068 |
| South port budget | 450 ps | every `rpN_*` path met | sign-off, run 067 |
| APB port budget | 5 ns | `apb_psel` setup +4174.4 ps, `apb_prdata[0]` +4760.8 ps | run 068 |
| Views read back with propagated clocks | within 2 ps of sign-off's own slack | 0.5 ps at most | `make read-views-1g2`, run 068 |
| `rst_n` from the north pin | 500 ps budget at 833 ps | setup +43.9 ps at SS, hold +40.1 ps at FF; 186.2 ps from the pin to the latest register of the 230.1 ps left | reset report, run 068 |
| Port registers' clock skew | 5% of the period | 10.5 ps of 41.7 ps | sign-off, run 067 |
| Host-path latency under full debug load | at most 4 cycles | 3 cycles, spread 0, on the RTL and on the final netlist | bench, run 067; gate-level workload, run 065 |
| IN rate under full debug load | at least 34.56 Gb/s | 35.96 Gb/s on the RTL, 37.19 Gb/s on the final netlist | bench, run 067; run 065 |
| OUT rate | at least 10 Gb/s | 21.36 Gb/s on the RTL, 20.89 Gb/s on the final netlist | bench, run 067; run 065 |
| Starting utilization | 53% | 53.4% at the floorplan, 57.1% final | floorplan check and sign-off, run 067 |
| SLVT share | at most 35% | 6.7% (3,544 of 53,280 cells) | project check, run 067 |
| Static IR drop, 3 mW per macro added | at most 3% per rail | 0.97% VDD, 0.91% VSS (estimate) at 100.3 mW with the workload at 0.833 ns | sign-off, run 067 |
| Size | about 48,000 cells | 43,828 synthesized, 43,774 logic cells and 53,280 placed | sign-off, run 067 |
| Outline | release 1.1's, 25,475 um2 at most | 225.72 x 112.86 um, 25,474.8 um2, pins equal | sign-off's frozen check, run 067 |
| DRC and LVS | clean | 0 violations, 0 opens and shorts | sign-off, run 067 |
| Bus plan of the grade | routed buses follow it | 27 of 27 segments as planned, at most 3 hold cells on an east input | bus report, run 067 |

Closed by sign-off in run 067: lock, design, bench, coverage (98.9% lines,
98.4% branches), mutants (30 of 30, and 19 of 20 in control logic),
gatesim, size, equivalence, RTL match, structure, crossings, frozen (ports,
pins, pin order and outline of release 1.1), placement, macros, grid,
routing, power, IR, DRC, LVS, corners, parasitics, slack, clocks,
electrical, sdc, constraints, exceptions, goals and the rebuilt views. The
project's own checks on the grade's layout (run 067) pass the scan shift
through all eight chains, the four-state run after reset, the clock report
at SS, TT and FF in both modes, the hold check across clock edges with the
register files timed in `shift`, the grade's bus report, the floorplan and
layout check, the SLVT share and each check's fault run.

### Release 1.1, 1.0 GHz

Release 1.1 is commit e531a9a. Run 050 built it from a clean checkout with an
empty build folder: `make signoff` gave release 1.0's layout again (same
final DEF) and SIGNOFF PASS, `make signoff-eco1` gave the ECO layout again and
SIGNOFF PASS with every project check passing, and `--release` on it passed.
Later commits change scripts that release 1.1's flow shares with the
grade, and its final DEF is rebuilt unchanged by them (runs 066, 074 and
082). The ECO leaves release 1.0's RTL,
constraints and scripts as they are, moves the AND2 in front of
`u_req.debug_credits[0]` beside its register, and adds ten hold buffers. The
debug request credit then runs 95.9 um from cell to cell, within the bus
plan's 128.2 um, and the bus report passes with all 27 segments as planned.
Sign-off's frozen check holds ports, logic, clock trees, placement (the one
gate excepted), pins, pin order and outline to release 1.0's. The ECO record,
runs/020_eco1.rst, and the release record, runs/021_release_1_1.rst, give
every figure.

Release 1.0's bus report still fails on that bit, as its release record
says, so release 1.0 is not signed off in full.

The next table compares each target of the specification with the figures
of release 1.1 from run 044 (sign-off of the ECO layout of commit 38e6921 and
the views of 5183680), unless another run is named. Figures that rest on the
register files' typical-only views are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | setup slack +44.4 ps | sign-off, run 044 |
| Hold at FF, 8 ps uncertainty | 0 ps | +9.9 ps | sign-off, run 044 |
| Hold at FF for any clock edge from ideal to BUFx2 | 0 ps | +10.1 ps (`clk`), +18.0 ps (`pclk`) | hold check across edges, run 049 |
| APB clock | 100 MHz | met (pclk paths in the same setup and hold figures) | sign-off, run 044 |
| Scan shift mode | 100 MHz | setup +720.2 ps, hold +9.9 ps | sign-off, run 044 |
| West port budget | 350 ps | `hc_req_valid` setup +405.2 ps at SS, hold +27.3 ps at FF | block's own timing, run 050 |
| East port budget | 500 ps | `fab_req_valid` setup +256.8 ps, hold +78.9 ps | block's own timing, run 050 |
| South port budget | 450 ps | every `rpN_*` path met (output hold +53.8 ps at FF) | sign-off, run 044 |
| APB port budget | 5 ns | `apb_psel` setup +4031.6 ps, `apb_prdata[0]` +4741.6 ps | block's own timing, run 050 |
| Views read back with propagated clocks | within 2 ps of the block | 0.9 ps at most, both releases | read-back, runs 047 and 050 |
| Reset ports | 500 ps (`rst_n`), 5 ns (`presetn`) | `rst_n` setup +50.7 ps, hold +39.9 ps at FF; `presetn` +3744.3 ps, +93.7 ps | reset report, run 049 |
| Port registers' clock skew | 5% of the period | 10.3 ps of 50 ps | sign-off, run 044 |
| Host-path latency under full debug load | at most 4 cycles | 3 cycles, spread 0, on the RTL and on the ECO's final netlist | bench, run 044; gate-level workload, run 046 |
| IN rate under full debug load | at least 28.8 Gb/s | 30.46 Gb/s (64 tags) | bench workload, run 044 |
| OUT rate | at least 10 Gb/s | 17.36 Gb/s (64 tags) | bench workload, run 044 |
| 10 Gb/s each way at 16 tags | 10 Gb/s | IN 11.52, OUT 13.46 Gb/s | `make bench-tags16`, run 045 |
| Starting utilization | 53% | 53.0% at the floorplan, 57.0% final | flow and sign-off, run 044 |
| SLVT share | at most 35% | 3.2% (1,718 of 52,915 cells) | project check, run 049 |
| Static IR drop, 3 mW per macro added | at most 3% per rail | 0.97% VDD, 0.91% VSS (estimate) at 94.3 mW | sign-off, run 044 |
| Size | about 48,000 cells | 42,934 synthesized, 42,888 logic cells and 52,915 placed | sign-off, run 044 |
| Outline | 25,475 um2 at most | 225.72 x 112.86 um, 25,474.8 um2 | sign-off, run 044 |
| DRC and LVS | clean | 0 violations, 0 opens and shorts | sign-off, run 044 |
| Bus plan | routed buses follow it | 27 of 27 segments as planned | bus report, run 049 |

The runs named in both tables were made on these commits.

| Run | Commit | What |
|---|---|---|
| 039, 041 | 54ccf59, 658e5a0 | release 1.0 built and signed off |
| 042 | c4ded69 | the ECO on release 1.0's routed database |
| 043 | c4ded69 | the ECO's views and a first sign-off, whose frozen list named the fillers |
| 044 | 38e6921 with the views of 5183680 | the ECO's recorded sign-off |
| 045 | 53178bf (release 1.0's RTL) | the workload at 16 tags |
| 046 | ECO netlist of run 042 | the workload on the final netlist |
| 047 | 74f3cef | the views of both releases read back with propagated clocks |
| 048, 049 | e786190 | the hold check across clock edges, and every project check on the ECO layout |
| 050 | e531a9a | release 1.1 from a clean checkout |
| 051 | 550fab1 | release 1.1's layout timed with the grade's constraints |
| 052 to 064 | 82702a3 to a6e3afe | the grade's closure runs (runs/023_grade_closure.rst) |
| 065 | a6e3afe (run 064's netlist) | the workload at 0.833 ns on the grade's final netlist |
| 066 | a6e3afe | releases 1.0 and 1.1 from a clean checkout |
| 067 | 92d6f05 | release 2.0 from a clean checkout, recorded |
| 068 | 92d6f05 | the grade's views read back, its pin check and their fault runs |
| 069 | 92d6f05 | `--release` on the grade |
| 070 | 8534be1 | the ECO of release 2.1 and its full sign-off |
| 071 | e73fb06 | the ECO with the new cells placed as planned, its path classes |
| 072 | 25d03ed | release 2.1's views, read-back, pin check and project checks |
| 073 | 25d03ed | release 2.1 from a clean checkout, recorded |
| 074 | c85769d | releases 1.0, 1.1 and 2.0 from a clean checkout |
| 075 | 25d03ed with its record | `--release` on release 2.1 |
| 076 | 004e6c3 | release 2.2's lock, design, bench, coverage and mutants on the RTL with both patches |
| 077 | e74fdc1, f1162cb | sign-off's mutant draws 2, 3 and 4 before and after the added tests |
| 078 | edacadd | the metal-only ECO and its sign-off of frozen, equivalence, RTL, slack and electrical; path classes |
| 079 | be9fa99 | release 2.2's views, read-back, pin check and project checks on run 078's layout |
| 080 | 062fa56 | release 2.2 from a clean checkout, recorded |
| 081 | 062fa56 with its record | `--release` on release 2.2, and its views read back |
| 082 | 062fa56 | releases 1.0, 1.1, 2.0 and 2.1 from empty build folders |
| 083 | 062fa56 | the CI command from a clean checkout |
| 084 | 9a7b335 | release 2.3's ECO by release 2.1's method, -62.8 ps |
| 085 | 9a7b335 | release 2.3's ECO with shared nets mended in place, -11.1 ps |
| 086 | 9a7b335 and da597d8 | release 2.3's ECO with new reset gates fed from new buffers, closed; its sign-off checks, project checks and views |
| 087 | 3221621, cb55e9e | release 2.3's bench, function sign-off, mutant draws, single changes and the hang on release 2.2's RTL |
| 088 | 329d46e, then 9ff52cc | release 2.3 from a clean checkout, recorded |
| 089 | 9ff52cc | the CI command from a clean checkout |
| 090 | 58158e2 | `--release` on release 2.3, and its views read back |
| 091 | 58158e2 | release 2.2 signed off again on run 088's build |

Closed by sign-off in run 044: lock, design, bench, coverage (98.9% lines,
98.4% branches), mutants (30 of 30, and 19 of 20 in control logic),
gatesim, size, equivalence, RTL match, structure, crossings, frozen,
placement, macros, grid, routing, power, IR, DRC, LVS, corners, parasitics,
slack, clocks, electrical, sdc, constraints, exceptions, goals and the
rebuilt views. The one mutant that survives, a guard in the IN packet queue
that no port can show, is listed with its reason in the test plan.

The project's own checks on the ECO layout (run 049) pass the scan shift
through all eight chains, the four-state run after reset, the clock report
at SS, TT and FF in both modes, the hold check across clock edges, the bus
report, the floorplan and layout check, the SLVT share and each check's fault
run.

## Building

| Command | Result |
|---|---|
| `make ci` | sign-off's lock, design, bench and mutant checks, synthesis through global placement with the floorplan and scan check and its fault run, equivalence of the placed netlist and the early sign-off, then the grade's lock, design and bench at 0.833 ns, its flow through global placement with the floorplan check, its equivalence and its early sign-off, release 2.1's lock, design, bench, coverage and mutants on the patched RTL, release 2.2's on the RTL with both patches and release 2.3's on the RTL with the three patches, in three lanes side by side (the two flows, and the function runs in two lanes of four threads), in about twenty minutes |
| `make gds-1g2` | release 2.0: the grade's synthesis, layout and GDS in build/1g2/flow/final, with the settings of tools/synth_1g2.tcl and flow/settings_1g2.tcl, in about thirteen minutes on eight threads (`synth-1g2` to `finish-1g2` run single stages) |
| `make signoff-1g2` | release 2.0: release 1.1's layout (the frozen check's start), the grade's GDS and views, the full sign-off on signoff/orillia_dbc_1g2.toml and the project's checks on the grade's layout in build/checks_1g2 |
| `make handoff-1g2`, `make views-1g2` | the grade's views in build/1g2/handoff from sign-off's own parasitics, and the copy of its abstract and timing models to views/1g2 |
| `make read-views-1g2`, `make check-pins-1g2` | the grade's models read back against sign-off's port slack, and its abstract's pins against release 1.1's; each has a `-fault` target that must fail |
| `make report-classes`, `make report-classes-1g2-start` | setup and hold by path class at SS and FF, on the grade's layout or on release 1.1's with the grade's constraints |
| `make function-1g2`, `make bench-1g2`, `make bench-gate-1g2` | the grade's lock, design and bench in sign-off, the bench alone at 0.833 ns, and the workload on the grade's final netlist |
| `make layout-image-1g2` | the grade's picture in doc/layout_1g2.png |
| `make eco2` | release 2.1: the patched sources (`eco2-sources`), their synthesis (`synth-eco2`) and the ECO on a copy of release 2.0's routed database with its GDS in build/eco2/final, in about three minutes once release 2.0 is built |
| `make signoff-eco2` | release 2.1: release 2.0's layout, the ECO, its views, the full sign-off on signoff/orillia_dbc_1g2_eco2.toml and the project's checks on the ECO's layout in build/checks_eco2 |
| `make handoff-eco2`, `make views-eco2`, `make read-views-eco2`, `make check-pins-eco2` | release 2.1's views in build/eco2/handoff and views/1g2_eco2, read back against sign-off's port slack, and its pins against release 2.0's; the last two have `-fault` targets |
| `make function-eco2`, `make bench-eco2` | release 2.1's lock, design, bench, coverage and mutants in sign-off, and the bench alone at 0.833 ns on the patched copies |
| `make layout-image-eco2` | release 2.1's picture in doc/layout_eco2.png, the ECO's cells and spare groups highlighted |
| `make eco3` | release 2.2: release 2.1's layout, the sources with both patches (`eco3-sources`), their synthesis (`synth-eco3`) and the metal-only ECO on a copy of release 2.1's routed database with its GDS in build/eco3/final, in about three minutes once release 2.1 is built |
| `make signoff-eco3` | release 2.2: the ECO, its views, the wiring check and its fault run, the full sign-off on signoff/orillia_dbc_1g2_eco3.toml and the project's checks on the ECO's layout in build/checks_eco3 |
| `make handoff-eco3`, `make views-eco3`, `make read-views-eco3`, `make check-pins-eco3` | release 2.2's views in build/eco3/handoff and views/1g2_eco3, read back against sign-off's port slack, and its pins against release 2.1's; the last two have `-fault` targets |
| `make check-wiring-eco3`, `make check-wiring-eco3-fault` | every net that the change does not touch against release 2.1's wiring, and a copy with one such net moved, which must fail |
| `make function-eco3`, `make bench-eco3` | release 2.2's lock, design, bench, coverage and mutants in sign-off, and the bench alone at 0.833 ns on the copies with both patches |
| `make layout-image-eco3` | release 2.2's picture in doc/layout_eco3.png, the used spares and rerouted nets highlighted |
| `make eco4` | release 2.3: release 2.2's layout, the sources with the three patches (`eco4-sources`), their synthesis (`synth-eco4`) and the functional ECO on a copy of release 2.2's routed database with its GDS in build/eco4/final, in about five minutes once release 2.2 is built |
| `make signoff-eco4` | release 2.3: the ECO, its views, the wiring check and its fault run, the full sign-off on signoff/orillia_dbc_1g2_eco4.toml and the project's checks on the ECO's layout in build/checks_eco4 |
| `make handoff-eco4`, `make views-eco4`, `make read-views-eco4`, `make check-pins-eco4` | release 2.3's views in build/eco4/handoff and views/1g2_eco4, read back against sign-off's port slack, and its pins against release 2.2's; the last two have `-fault` targets |
| `make check-wiring-eco4`, `make check-wiring-eco4-fault` | every net that the change does not touch against release 2.2's wiring, and a copy with one such net moved, which must fail |
| `make function-eco4`, `make bench-eco4`, `make bench-eco4-e1` | release 2.3's lock, design, bench, coverage and mutants in sign-off, the bench alone at 0.833 ns on the copies with the three patches, and the same bench on release 2.2's RTL, which must report the cases with more than eight records in one packet as open |
| `make layout-image-eco4` | release 2.3's picture in doc/layout_eco4.png, the new cells, the removed cells' sites and the rerouted nets highlighted |
| `make check-spares` | the spare-cell report, with `check-spares-fault` and `check-spare-flops-fault` |
| `make gds` | release 1.0: synthesis, layout and the streamed GDS in build/flow/final, in about seven minutes on eight threads |
| `make eco1` | release 1.1: the ECO on a copy of release 1.0's routed database and its GDS in build/eco1/final, in about five minutes more |
| `make signoff-eco1` | release 1.1: the ECO, its views, the full sign-off on signoff/orillia_dbc_eco1.toml and the project's checks on the ECO layout in build/checks_eco1, which all run whichever fails (`SIGNOFF_ARGS=--record` records the figures) |
| `make signoff` | release 1.0: the GDS, its views, the full sign-off on signoff/orillia_dbc.toml and the project's checks on its layout |
| `make handoff` | release 1.1's views in build/handoff: GDS, LEF abstract, four timing models, netlists, SPEF and SDC by mode |
| `make handoff-1.0` | release 1.0's views in build/handoff_1_0 |
| `make views` | copies release 1.1's abstract and timing models to views/ |
| `make read-views`, `make read-views-1.0` | reads each committed timing model back with the abstract, times four ports with propagated clocks against their budgets and against the block's own slack |
| `make checks`, `make checks-faults` | the project's own checks, and their fault runs, on release 1.0's layout; with `CHECKS_FLOW=build/eco1 CHECKS_DIR=build/checks_eco1` on release 1.1's, and with `CHECKS_FLOW=build/1g2/flow CHECKS_DIR=build/checks_1g2 CHECKS_SDC=constraints/orillia_dbc_1g2` on the grade's |
| `make report-resets` | setup and hold of both reset ports at their own clocks |
| `make bench`, `make model` | the testbench alone, and the protocol models |
| `make bench-gate`, `make bench-tags16` | the workload on release 1.0's final netlist (`GATE_FINAL=build/eco1/final` for release 1.1's), and at 16 tags |

doc/integration.rst describes how the block is placed and connected in a chip, its section 13 the grade, its section 14 release 2.1, its section 15 release 2.2, its section 16 the errata and its section 17 release 2.3. design.json and design_1g2.json are the design descriptions of the two grades, design_1g2_eco2.json that of release 2.1 on its patched copies and design_1g2_eco3.json that of release 2.2 and design_1g2_eco4.json that of release 2.3.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | synthesizable SystemVerilog, one module per file |
| sim/ | behavioural models of the macros and the clock-gate cell |
| tb/ | self-checking top-level testbench and its test plan |
| model/ | reference model used by the testbench |
| models/ | protocol models |
| constraints/ | SDC by mode, of each grade |
| flow/ | floorplan, power grid, placement, clock tree, routing, ECO, finishing and hand-off scripts |
| scripts/ | the project's own checks and small flow helpers |
| tools/ | tool commands, synthesis script, hooks and versions |
| signoff/ | sign-off configurations of the six releases, the 1.0 GHz releases' shared settings, locked limits of both grades, pending items |
| views/ | release 1.1's LEF abstract and timing models, release 1.0's in views/release_1_0, release 2.0's in views/1g2, release 2.1's in views/1g2_eco2, release 2.2's in views/1g2_eco3 and release 2.3's in views/1g2_eco4 |
| eco/eco2/ | release 2.1's patches of the RTL, the model and the testbench, which make applies to copies |
| eco/eco3/ | release 2.2's patches of the RTL, the model, the testbench and its added tests, applied after release 2.1's |
| eco/eco4/ | release 2.3's patches of the RTL, the model and the testbench, applied after release 2.2's |
| doc/ | interface specification, plan, design review, protocol models, bus plan, integration notes |
| runs/ | run table, run records and the sign-off record |

## Required tools

The installed sign-off command `signoff` is required. It is the project's
sign-off, and only its SIGNOFF PASS counts. The synthesis, place-and-route,
simulation and equivalence tools are listed with their versions, and the step
each runs, in tools/README.rst. OpenROAD, Verilator, Yosys and KLayout are also
needed, rumur for the protocol models, and the z3 solver for the ECOs' edit
lists and spare mapping (`make eco2`, `make eco3`, `make eco4`). scripts/install_packages.sh
installs the Debian packages that the checks use.

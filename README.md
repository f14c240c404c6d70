# ORILLIA-DBC

ORILLIA-DBC is the xHCI Debug Capability engine on the upstream memory path of a
chipset USB host controller. Host requests and completions pass through it in a
fixed three-cycle pipeline, while the engine inserts its own ring and data
traffic into idle request slots and moves packets between target memory and one
of four root ports. It is one flat ASAP7 block with 20 register-file macros and
64 outstanding read tags, in two speed grades with one outline and one set of
pins: 1.0 GHz (releases 1.0 and 1.1) and 1.2 GHz (releases 2.0 to 2.4,
level `orillia_dbc_1g2`). Release 2.1 adds the debug share control register
DBGCTL, release 2.2 its PAUSE bit, release 2.3 mends erratum E-1 of the IN
transfers, and release 2.4 mends errata E-2 to E-6 (failed IN reads, a
reconnect without bus reset, two interface requests) by a new run of the
grade's flow.

| Release 1.1, 1.0 GHz | Release 2.4, 1.2 GHz |
|---|---|
| ![Layout of release 1.1](doc/layout.png) | ![Layout of release 2.4](doc/layout_eco5.png) |

Test command: `make ci`

## Status

Seven releases stand in this repository. Release 2.4 is the 1.2 GHz grade
with errata E-2 to E-6 mended, made by the grade's full flow on the RTL with
the patches of releases 2.1 to 2.4, and release 1.1 is the 1.0 GHz product.
Releases 2.1 to 2.3 were ECOs on the routed database of the release before
each, release 2.0 the grade's first layout. Each drops into the same place in
the chip. Releases 1.0, 1.1, 2.0 and 2.4 build from this checkout, and
releases 2.1 to 2.3 from commit 36e9db1, whose flows and benches stand
unchanged in flow/ and scripts/ outside this build.

| Release | Grade | Layout | Views | Sign-off | Project checks |
|---|---|---|---|---|---|
| 2.4 | 1.2 GHz | grade's full flow on the RTL with four patches (`make eco5`, build/eco5/flow/final) | views/1g2_eco5 | **SIGNOFF PASS**, 30 checks, recorded, `--release` passed (runs 099 and 104) | all pass but check-utilization, the listed miss of the floorplan's utilization (run 101) |
| 2.3 | 1.2 GHz | functional ECO on release 2.2's routed database (`make eco4` at 36e9db1) | views/1g2_eco4 | **SIGNOFF PASS**, 30 checks, recorded, `--release` passed (runs 088 and 090) | all pass (run 088) |
| 2.2 | 1.2 GHz | ECO in metal only on release 2.1's routed database (`make eco3` at 36e9db1) | views/1g2_eco3 | **SIGNOFF PASS**, 30 checks, recorded, `--release` passed (runs 080 and 081) | all pass (run 080) |
| 2.1 | 1.2 GHz | ECO on release 2.0's routed database (`make eco2` at 36e9db1) | views/1g2_eco2 | **SIGNOFF PASS**, 30 checks, recorded, `--release` passed (runs 073 and 075; again in run 082) | all pass (runs 073 and 082) |
| 2.0 | 1.2 GHz | full flow at 833 ps (`make gds-1g2`, build/1g2/flow/final) | views/1g2 | **SIGNOFF PASS**, 30 checks, `--release` passed (runs 067 and 069; 31 checks in runs 074 and 082) | all pass (runs 067, 074 and 082, with the reset report in 074 and 082) |
| 1.1 | 1.0 GHz | ECO on release 1.0's routed database (`make eco1`, build/eco1/final) | views/ | **SIGNOFF PASS**, 30 checks, `--release` passed (runs 044 and 050; 31 checks in runs 066, 074 and 082) | all pass (runs 049, 050, 066, 074 and 082) |
| 1.0 | 1.0 GHz | full flow of commit 54ccf59 (build/flow/final) | views/release_1_0 | **SIGNOFF PASS**, 29 checks in runs 039 and 041, 30 in runs 050, 066, 074 and 082 | bus report fails on one bit |

### Release 2.4, 1.2 GHz with errata E-2 to E-6 mended

Release 2.4 is release 2.3 with five faults mended, each present since
release 1.0 (integration notes, sections 16 and 18). A failed IN data read
now waits until every earlier packet has been sent before it halts the
endpoint, so neither its TD nor an earlier one hangs and no packet of the
failed TD follows the halt (E-2, E-3). Zero-length TRBs that open the TD
after a failed one keep their events (E-4). Bulk data moves only while PED
is 1, and a disconnect clears DCR and the device address (E-5). GET_STATUS
and GET_INTERFACE to interface 0 are answered while the device is
configured (E-6). The RTL, model and testbench changes are patches in
eco/eco5/ that make applies after those of releases 2.1 to 2.3.

A functional ECO on release 2.3's routed database missed setup in all five
of its runs, by 3.6 ps at best in sign-off's timing, on the IN unit's reset
and packet position paths (runs/031_eco5.rst). Release 2.4 is therefore a
new run of the grade's flow, the one that made release 2.0, on the RTL with
the four patches (`make eco5`). Its outline, pins and abstract equal release
2.3's, and its cells, clock trees, scan chains and wiring are new. It places
no spare cells. Its record is runs/032_release_2_4.rst.

Release 2.4's layout was built three times with the same result: run 097
in a scratch folder at six threads, run 098 by `make eco5` in the working
build, and run 100 from a clean clone of commit 561a2ea with an empty build
folder and an empty HOME (`make gds-eco5`, 22 min 30 s). Each gave the final
DEF `58f34fd65a2e0fb7` and the final netlist `f85846a33035ceb7`. Run 099 ran
`make signoff-eco5 SIGNOFF_ARGS=--record` on run 098's build at commit
05c197d: SIGNOFF PASS on signoff/orillia_dbc_1g2_eco5.toml with 30 checks
passed (antenna, levels, faults and record not applicable), frozen and the
22 goals among them, and 39 figures recorded in runs/signoff.csv under
`orillia_dbc_1g2-eco5`. The project's checks of run 099 stopped on a
missing release 1.1 layout for the hold check's fault runs, so release
2.4's checks name release 2.0's layout, as the ECO releases did, and were
run again in run 101: nine of the ten pass, and check-utilization fails on
the floorplan's 53.97%, the miss that signoff/pending lists. All seven
fault runs failed as they must. Run 101 also read the views back and ran `make
bench-eco5-faults`, and runs 102 and 103 ran the CI command on clean
clones of ba1cd4a and f0a95a8 in 16 min 38 s and 21 min 29 s. Run 104 passed
`--release` (31 checks, the record's 41 items among them) on the same build.
The commits after f0a95a8 change records only.

The change's targets stand as goals on the bench's figures in its
configuration, beside those of releases 2.1 to 2.3. The locked limits of the
grade stay as they are. The next table compares the targets with their
figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Failed IN read behind queued packets, both forms of E-2 | every TD ends, code 2 event and HIT after the earlier packets | 7 cases pass; each fails on release 2.3's RTL | bench, run 099; `make bench-eco5-faults`, run 101 |
| Packets of a failed TD after its HIT (E-3) | 0 | 0 in every run (`bench_max_in_packets_after_hit`) | run 099 (goals) |
| Events of zero-length TRBs opening the next TD (E-4) | each written, in ring order | 3 cases pass; each fails on release 2.3's RTL | bench, run 099; `make bench-eco5-faults`, run 101 |
| Bulk data while PED or DCR is 0 (E-5) | 0 | 0 in every run (`bench_max_bulk_moves_unconfigured`) | run 099 (goals) |
| GET_STATUS and GET_INTERFACE to interface 0 (E-6) | answered while configured, STALL otherwise | case passes; fails on release 2.3's RTL | bench, run 099; `make bench-eco5-faults`, run 101 |
| Releases 2.1 to 2.3's goals | as before | spacing 4 / 8 / 16 / 32 and 4; 16 pauses, 0 paused requests, resume at most 51 cycles; 0 open IN TDs and 0 event mismatches; 1,100 event TRBs in one packet | run 099 (goals) |
| IN and OUT at GAP = 0 | IN at least 34.56, OUT at least 10 Gb/s | IN 37.19, OUT 20.72 Gb/s (the bench's stimulus moved; the same bench gives the same on release 2.3's RTL) | run 099; run 097 |
| Host-path latency and spread | 3 cycles, spread 0 | 3 cycles, spread 0 | run 099 (goals) |
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 833 ps (1.2 GHz) | setup +19.6 ps (release 2.3 +18.8 ps) | sign-off, run 099 |
| Hold at FF, 8 ps uncertainty | 0 ps | +10.2 ps | sign-off, run 099 |
| Scan shift mode | 100 MHz | setup +577.5 ps at SS, hold +10.2 ps at FF | sign-off, run 099 |
| Scan chains | every flop on a chain of its clock | 10,837 scan flops on 8 chains of 390 to 1,496 flops; shift passes through each | scan check, run 101 |
| Port budgets (west, east, APB) | 350, 500 ps, 5 ns | `hc_req_valid` setup +209.5 ps at SS, hold +35.1 ps at FF; `fab_req_valid` +153.4, +56.4 ps; `apb_psel` +4022.1, +25.3 ps | block's own timing on sign-off's parasitics, equal to sign-off's within 0.01 ps, run 098 |
| `rst_n` from the north pin | 500 ps budget | setup +25.3 ps at SS, hold +38.6 ps at FF; 207.8 of 233.1 ps used | reset report, run 101 |
| Views | abstract as released, models within 2 ps of sign-off | abstract equal to release 2.3's byte for byte (1,159 pins); models read back within 0.6 ps at both corners and modes | `make check-pins-eco5`, run 099; `make read-views-eco5`, run 101 |
| Outline and pins | release 2.3's | kept (frozen: ports, pins, pin order, outline against release 2.0) | sign-off, run 099 |
| Starting utilization | 53% | 53.97% at the floorplan (check window 52.5 to 53.5%): missed, listed in signoff/pending | floorplan check, run 098 |
| Utilization, SLVT share | at most 35% SLVT | 57.8% final; SLVT 5.0% (2,702 of 54,388 cells) | sign-off and project checks, runs 099 and 101 |
| Static IR drop, 3 mW per macro added | at most 3% per rail | 1.01% (7.09 mV) at 104.28 mW over the GAP = 0 window (estimate) | sign-off, run 099 |
| DRC and LVS | clean | 0 violations, 0 router violations | sign-off, run 099 |
| Size | about 48,000 cells | 44,817 synthesized, 44,750 logic cells and 54,388 placed | sign-off, run 099 |
| Function | the RTL with the four patches | final netlist equal to the RTL and to its synthesis | sign-off's equiv and rtl, run 099 |
| Coverage and mutants | sign-off's bars | 98.8% lines, 98.5% branches; 30 of 30, 19 of 20 in control logic; the new logic's 63 single changes: 56 caught, 7 argued | run 099; test plan, section 12 |

Open items of release 2.4:

- The floorplan starts at 53.97% utilization, above the check's window
  around the specification's 53%, since the outline is fixed and releases
  2.1 to 2.4 added 132.1 um2 of cells. It stands in signoff/pending, and
  no attempt to shrink the logic was made.
- The release has no spare cells. A later fix in metal only has none to
  use, where releases 2.1 to 2.3 had 71 groups.
- The `clk` tree's insertion at SS is 224.0 ps, 11.6 ps above release
  2.3's, so the chip's clock tree must be balanced to the new views
  (integration notes, section 18.3).
- The bench's twelve runs take 37.4 s in sign-off against its 40 s, a small
  margin on a loaded machine.
- The specification does not say how GET_STATUS, GET_CONFIGURATION and
  GET_INTERFACE with a non-zero wValue are answered. The RTL answers them
  as with 0, the model stalls them, and no test sends one.
- Seven single changes of the new logic survive with written reasons, and
  one case (`zero_length_at_drop`) hits its target cycle in one of its 17
  rounds (test plan, section 12). Mutant 106 of sign-off's draw stays
  listed.
- Releases 2.1 to 2.3 were not signed off again in this change. Their
  layouts build at commit 36e9db1, where run 088 of release 2.3 rebuilt
  them.

### Releases 2.1 to 2.3, 1.2 GHz by ECO

Release 2.1 (commit 25d03ed) added DBGCTL by an ECO on release 2.0's routed
database with 71 groups of spare cells, release 2.2 (commit 062fa56) its
PAUSE bit in metal only with those spares, and release 2.3 (commit 9ff52cc)
mended erratum E-1 by a functional ECO on release 2.2's. Each was signed off
in full with its own configuration (signoff/orillia_dbc_1g2_eco2.toml to
_eco4.toml) and views (views/1g2_eco2 to views/1g2_eco4), and each carries
errata E-2 to E-6. Their layouts are built by `make eco2`, `make eco3` and
`make eco4` at commit 36e9db1, whose README gives their targets, figures and
open items. Their records are runs/025_eco2.rst to runs/030_release_2_3.rst,
and their pictures doc/layout_eco2.png, doc/layout_eco3.png and
doc/layout_eco4.png.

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
| `make ci` | sign-off's lock, design, bench and mutant checks, synthesis through global placement with the floorplan and scan check and its fault run, equivalence of the placed netlist and the early sign-off, then the same flow steps on release 2.0's and release 2.4's RTL, release 2.0's lock, design and bench at 0.833 ns, and release 2.4's lock, design, bench, coverage and mutants on the RTL with the four patches, in three lanes side by side (the three flows at eight threads, and the function runs in two lanes of four threads) |
| `make gds-1g2` | release 2.0: the grade's synthesis, layout and GDS in build/1g2/flow/final, with the settings of tools/synth_1g2.tcl and flow/settings_1g2.tcl, in about thirteen minutes on eight threads (`synth-1g2` to `finish-1g2` run single stages) |
| `make signoff-1g2` | release 2.0: release 1.1's layout (the frozen check's start), the grade's GDS and views, the full sign-off on signoff/orillia_dbc_1g2.toml and the project's checks on the grade's layout in build/checks_1g2 |
| `make handoff-1g2`, `make views-1g2` | the grade's views in build/1g2/handoff from sign-off's own parasitics, and the copy of its abstract and timing models to views/1g2 |
| `make read-views-1g2`, `make check-pins-1g2` | the grade's models read back against sign-off's port slack, and its abstract's pins against release 1.1's; each has a `-fault` target that must fail |
| `make report-classes`, `make report-classes-1g2-start` | setup and hold by path class at SS and FF, on the grade's layout or on release 1.1's with the grade's constraints |
| `make function-1g2`, `make bench-1g2`, `make bench-gate-1g2` | the grade's lock, design and bench in sign-off, the bench alone at 0.833 ns, and the workload on the grade's final netlist |
| `make layout-image-1g2` | the grade's picture in doc/layout_1g2.png |
| `make eco5` | release 2.4: the sources with the four patches (`eco5-sources`) and the grade's flow on them, synthesis to GDS in build/eco5/flow/final, in about 22 minutes on eight threads (`floorplan-eco5` to `gds-eco5` run single stages) |
| `make signoff-eco5` | release 2.4: release 2.0's layout (the frozen check's start), release 2.4's GDS and views, the pin check against release 2.3's abstract and its fault run, the full sign-off on signoff/orillia_dbc_1g2_eco5.toml and the project's checks on the layout in build/checks_eco5 |
| `make handoff-eco5`, `make views-eco5`, `make read-views-eco5`, `make check-pins-eco5` | release 2.4's views in build/eco5/handoff and views/1g2_eco5, read back against sign-off's port slack, and its pins against release 2.3's; the last two have `-fault` targets |
| `make function-eco5`, `make bench-eco5`, `make bench-eco5-faults` | release 2.4's lock, design, bench, coverage and mutants in sign-off, the bench alone at 0.833 ns on the copies with the four patches, and the mends' cases on release 2.3's RTL, each of which must fail |
| `make ci-flow-eco5`, `make equiv-eco5`, `make early-eco5`, `make slack-eco5` | release 2.4's flow through global placement with the floorplan check, its equivalence, the early sign-off, and sign-off's slack and electrical checks alone |
| `make layout-image-eco5` | release 2.4's picture in doc/layout_eco5.png |
| `make check-spares` | the spare-cell report of a layout with spare cells (releases 2.1 to 2.3), with `check-spares-fault` and `check-spare-flops-fault` |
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

doc/integration.rst describes how the block is placed and connected in a chip, its section 13 the grade, its sections 14 to 17 releases 2.1 to 2.3, its section 16 the errata and its section 18 release 2.4. design.json and design_1g2.json are the design descriptions of the two grades, and design_1g2_eco2.json to design_1g2_eco5.json those of releases 2.1 to 2.4 on their patched copies.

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
| signoff/ | sign-off configurations of the seven releases, the 1.0 GHz releases' shared settings, locked limits of both grades, pending items |
| views/ | release 1.1's LEF abstract and timing models, release 1.0's in views/release_1_0, release 2.0's in views/1g2, release 2.1's in views/1g2_eco2, release 2.2's in views/1g2_eco3, release 2.3's in views/1g2_eco4 and release 2.4's in views/1g2_eco5 |
| eco/eco2/ | release 2.1's patches of the RTL, the model and the testbench, which make applies to copies |
| eco/eco3/ | release 2.2's patches of the RTL, the model, the testbench and its added tests, applied after release 2.1's |
| eco/eco4/ | release 2.3's patches of the RTL, the model and the testbench, applied after release 2.2's |
| eco/eco5/ | release 2.4's patches of the RTL, the model and the testbench, applied after release 2.3's |
| doc/ | interface specification, plan, design review, protocol models, bus plan, integration notes |
| runs/ | run table, run records and the sign-off record |

## Required tools

The installed sign-off command `signoff` is required. It is the project's
sign-off, and only its SIGNOFF PASS counts. The synthesis, place-and-route,
simulation and equivalence tools are listed with their versions, and the step
each runs, in tools/README.rst. OpenROAD, Verilator, Yosys and KLayout are also
needed, rumur for the protocol models, and the z3 solver for the edit lists
and spare mapping of the ECOs of releases 2.1 to 2.3 (at commit 36e9db1). scripts/install_packages.sh
installs the Debian packages that the checks use.

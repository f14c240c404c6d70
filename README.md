# ORILLIA-DBC

ORILLIA-DBC is the xHCI Debug Capability engine on the upstream memory path of a
chipset USB host controller. Host requests and completions pass through it in a
fixed three-cycle pipeline, while the engine inserts its own ring and data
traffic into idle request slots and moves packets between target memory and one
of four root ports. It is one flat ASAP7 block with 20 register-file macros and
64 outstanding read tags, in two speed grades with one outline and one set of
pins: 1.0 GHz (releases 1.0 and 1.1) and 1.2 GHz (releases 2.0 to 2.5,
level `orillia_dbc_1g2`). Release 2.1 adds the debug share control register
DBGCTL, release 2.2 its PAUSE bit, release 2.3 mends erratum E-1 of the IN
transfers, release 2.4 mends errata E-2 to E-6 (failed IN reads, a
reconnect without bus reset, two interface requests), and release 2.5
mends erratum E-7 (the event of a short OUT packet that ends a TD at the
end of a TRB), each of the last two by a new run of the grade's flow.

| Release 1.1, 1.0 GHz | Release 2.5, 1.2 GHz |
|---|---|
| ![Layout of release 1.1](doc/layout.png) | ![Layout of release 2.5](doc/layout_eco6.png) |

Test command: `make ci`

## Status

Eight releases stand in this repository. Release 2.5 is the 1.2 GHz grade
with errata E-2 to E-7 mended, made by the grade's full flow on the RTL with
the patches of releases 2.1 to 2.5, and release 1.1 is the 1.0 GHz product.
Releases 2.1 to 2.3 were ECOs on the routed database of the release before
each, release 2.4 a run of the grade's flow, and release 2.0 the grade's
first layout. Each drops into the same place in the chip. Releases 1.0,
1.1, 2.0 and 2.5 build from this checkout, releases 2.1 to 2.3 from commit
36e9db1 and release 2.4 from commit 991b67b, whose flows and benches stand
unchanged in flow/ and scripts/ outside this build.

| Release | Grade | Layout | Views | Sign-off | Project checks |
|---|---|---|---|---|---|
| 2.5 | 1.2 GHz | grade's full flow on the RTL with five patches and a bus stage (`make eco6`, build/eco6/flow/final) | views/1g2_eco6 | **SIGNOFF PASS**, 30 checks, recorded, `--release` passed (runs 113 and 116) | all pass but check-utilization, the listed miss of the floorplan's utilization (run 112) |
| 2.4 | 1.2 GHz | grade's full flow on the RTL with four patches (`make eco5` at 991b67b) | views/1g2_eco5 | **SIGNOFF PASS**, 30 checks, recorded, `--release` passed (runs 099 and 104) | all pass but check-utilization, the listed miss of the floorplan's utilization (run 101) |
| 2.3 | 1.2 GHz | functional ECO on release 2.2's routed database (`make eco4` at 36e9db1) | views/1g2_eco4 | **SIGNOFF PASS**, 30 checks, recorded, `--release` passed (runs 088 and 090) | all pass (run 088) |
| 2.2 | 1.2 GHz | ECO in metal only on release 2.1's routed database (`make eco3` at 36e9db1) | views/1g2_eco3 | **SIGNOFF PASS**, 30 checks, recorded, `--release` passed (runs 080 and 081) | all pass (run 080) |
| 2.1 | 1.2 GHz | ECO on release 2.0's routed database (`make eco2` at 36e9db1) | views/1g2_eco2 | **SIGNOFF PASS**, 30 checks, recorded, `--release` passed (runs 073 and 075; again in run 082) | all pass (runs 073 and 082) |
| 2.0 | 1.2 GHz | full flow at 833 ps (`make gds-1g2`, build/1g2/flow/final) | views/1g2 | **SIGNOFF PASS**, 30 checks, `--release` passed (runs 067 and 069; 31 checks in runs 074 and 082) | all pass (runs 067, 074 and 082, with the reset report in 074 and 082) |
| 1.1 | 1.0 GHz | ECO on release 1.0's routed database (`make eco1`, build/eco1/final) | views/ | **SIGNOFF PASS**, 30 checks, `--release` passed (runs 044 and 050; 31 checks in runs 066, 074 and 082) | all pass (runs 049, 050, 066, 074 and 082) |
| 1.0 | 1.0 GHz | full flow of commit 54ccf59 (build/flow/final) | views/release_1_0 | **SIGNOFF PASS**, 29 checks in runs 039 and 041, 30 in runs 050, 066, 074 and 082 | bus report fails on one bit |

### Release 2.5, 1.2 GHz with erratum E-7 mended

Release 2.5 is release 2.4 with one fault mended that every release since
1.0 carries (integration notes, sections 16 and 19). Where a packet shorter
than 1024 bytes ended an OUT TD exactly at the end of a TRB, that TRB got no
Transfer event even with ISP, so the TD could end with no event at all
(E-7). Such a TRB now gets its event with residual 0 and code 1 (interface
specification, section 6.5). The RTL, model and testbench changes are
patches in eco/eco6/ that make applies after those of releases 2.1 to 2.4.

Release 2.4 has no spare cells, so release 2.5 is a new run of the grade's
flow on the RTL with the five patches (`make eco6`), as release 2.4 was. Its
outline, pins and abstract equal release 2.4's, and its cells, clock trees,
scan chains and wiring are new. The first layout (run 105) met timing, but
the project's bus report found three host-path bits with a cell off their
line and one bus buffer too weak for its wire (run 108). A stage of release
2.5's own between the ECO and the fillers, flow/eco6_buses.tcl, moves those
five cells back onto their lines and sizes the buffer up on the routed
database, after which every segment is as planned (run 110). Its record is
runs/033_release_2_5.rst.

The final DEF `c207d18be91ec346` and netlist `fc406551a3ac688d` came out
the same from `make gds-eco6` in the working build at eight threads (run
110) and from a clean clone of commit 15388c1 with an empty build folder
and an empty HOME at four threads (run 114, 39 min 22 s). Run 113 ran
`signoff run signoff/orillia_dbc_1g2_eco6.toml -j 8 --record` on that build
at commit 3d9cbf5: SIGNOFF PASS with 30 checks passed (antenna, levels,
faults and record not applicable), frozen and the 22 goals among them, and
39 figures recorded in runs/signoff.csv under `orillia_dbc_1g2-eco6`. Run
112 ran the project's checks: nine of the ten pass, and check-utilization
fails on the floorplan's 53.95%, the miss that signoff/pending lists. All
seven fault runs failed as they must. Run 111 wrote and read back the views,
runs 115 and 117 ran the CI command on clean clones of 3d9cbf5 and d8b9c0f
in 26 min 8 s and 19 min 1 s, and run 116 passed `--release` on the same
build (31 checks, the record's 41 items among them). The commits after
d8b9c0f change records only.

The change's targets are the bench's cases and the goals of releases 2.1
to 2.4, which stand in its configuration. The locked limits of the grade
stay as they are. The next table compares the targets with their figures,
from run 113 unless another run is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| ISP event where a short OUT packet ends a TD at the end of a TRB (E-7) | event with residual 0 and code 1 | 6 cases pass; each fails on release 2.4's RTL | bench, run 113; `make bench-eco6-faults`, run 106 |
| OUT endings that release 2.4 gave | unchanged | 3 cases pass on release 2.4's and release 2.5's RTL | `make bench-eco6` and `make bench-eco6-faults`, run 106 |
| Goals of releases 2.1 to 2.4 | as before | spacing 4 / 8 / 16 / 32 and 4; 16 pauses, 0 paused requests, resume at most 51 cycles; 0 open IN TDs and 0 event mismatches; 1,100 event TRBs in one packet; 0 bulk moves while unconfigured, 0 packets after HIT | goals |
| IN and OUT at GAP = 0 | IN at least 34.56, OUT at least 10 Gb/s | IN 37.19, OUT 20.72 Gb/s | bench |
| Host-path latency and spread | 3 cycles, spread 0 | 3 cycles, spread 0 | goals |
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 833 ps (1.2 GHz) | setup +26.7 ps (release 2.4 +19.6 ps) | sign-off |
| Hold at FF, 8 ps uncertainty | 0 ps | +10.0 ps | sign-off |
| Hold at FF for any clock edge from ideal to BUFx2 | 0 ps | +10.5 ps (`clk`), +11.8 ps (`pclk`), register files +16.6 ps | hold check across edges, run 112 |
| Scan shift mode | 100 MHz | setup +549.1 ps at SS, hold +10.0 ps at FF | sign-off |
| Scan chains | every flop on a chain of its clock | 10,837 scan flops on 8 chains of 390 to 1,496 flops; shift passes through each | scan check, run 112 |
| Port budgets (west, east, APB) | 350, 500 ps, 5 ns | `hc_req_valid` setup +245.4 ps at SS, hold +26.5 ps at FF; `fab_req_valid` +141.2, +63.5 ps; `apb_psel` +4088.4, +14.2 ps | block's own timing on sign-off's parasitics, equal to sign-off's within 0.01 ps, run 111 |
| `rst_n` from the north pin | 500 ps budget | setup +33.4 ps at SS, hold +40.2 ps at FF; 200.5 of 233.9 ps used | reset report, run 112 |
| Bus plan of the grade | routed buses follow it | 27 of 27 segments as planned (4 departures before the bus stage, run 108) | bus report, run 112 |
| Views | abstract as released, models within 2 ps of sign-off | abstract equal to release 2.4's byte for byte (1,159 pins); models read back within 0.5 ps at both corners and modes | `make check-pins-eco6` and `make read-views-eco6`, run 111 |
| Outline and pins | release 2.4's | kept (frozen: ports, pins, pin order, outline against release 2.0) | sign-off |
| Starting utilization | 53% | 53.95% at the floorplan (check window 52.5 to 53.5%): missed, listed in signoff/pending | floorplan check, run 105 |
| Utilization, SLVT share | at most 35% SLVT | 57.7% final; SLVT 7.0% (3,809 of 54,551 cells) | sign-off; project checks, run 112 |
| Static IR drop, 3 mW per macro added | at most 3% per rail | 0.98% (6.83 mV) at 104.05 mW over the GAP = 0 window (estimate) | sign-off |
| DRC and LVS | clean | 0 violations, 0 router violations | sign-off |
| Size | about 48,000 cells | 44,777 synthesized, 44,719 logic cells and 54,551 placed | sign-off |
| Function | the RTL with the five patches | final netlist equal to the RTL and to its synthesis | sign-off's equiv and rtl |
| Coverage and mutants | sign-off's bars | 98.8% lines, 98.5% branches; 30 of 30, 19 of 20 in control logic; the new line's 13 single changes: 12 caught, 1 proved equal at the unit's registers | sign-off; test plan, section 13.6 |

Open items of release 2.5:

- The floorplan starts at 53.95% utilization, above the check's window
  around the specification's 53%, since the outline is fixed and releases
  2.1 to 2.5 added 128.4 um2 of cells. It stands in signoff/pending, and
  no attempt to shrink the logic was made.
- The release has no spare cells, so a later fix in metal only has none to
  use.
- The `clk` tree's insertion at SS is 218.6 ps, 5.4 ps below release 2.4's,
  so the chip's clock tree must be balanced to the new views (integration
  notes, section 19.3).
- The bench's twelve runs took 46 s in sign-off against the 40 s above which
  its gate-level and mutant runs grow slow, on a loaded machine. The check
  passed with that note, and the margin of release 2.4 (37.4 s) is gone.
- The bus stage names the cells of run 105's routed database and stops on
  any other, so a change that reruns the flow must write its moves anew
  from that run's bus report.
- The specification does not say whether a packet that overruns a TD whose
  data ends before zero-length TRBs gets its code 3 event at the TRB where
  the data ended or at the TD's last TRB. The model gives the first, the
  RTL the second, and no test sends it (test plan, section 13.7). Nor does
  it say how GET_STATUS, GET_CONFIGURATION and GET_INTERFACE with a non-zero
  wValue are answered; the RTL answers them as with 0, the model stalls
  them, and no test sends one.
- Seven single changes of release 2.4's logic survive with written reasons
  (test plan, section 12), and mutant 106 of sign-off's draw stays listed.
- Releases 2.1 to 2.4 were not signed off again in this change. Release
  2.4's layout builds at commit 991b67b, where runs 099 to 104 signed it
  off.

### Release 2.4, 1.2 GHz with errata E-2 to E-6 mended

Release 2.4 (commit f0a95a8, with run records to 991b67b) mended errata E-2
to E-6 (failed IN reads, a reconnect without bus reset, two interface
requests) by a new run of the grade's flow, after a functional ECO on
release 2.3's routed database had missed setup in five runs
(runs/031_eco5.rst). It gave SIGNOFF PASS on
signoff/orillia_dbc_1g2_eco5.toml with setup +19.6 ps and hold +10.2 ps
(run 099) and passed `--release` (run 104), with the floorplan's 53.97%
utilization listed. It carries erratum E-7. Its flow and bench
(flow/eco5.mk, scripts/eco5_sources.mk and scripts/eco5_function.mk) build
at commit 991b67b, whose README gives its targets, figures and open items.
Its record is runs/032_release_2_4.rst, its views views/1g2_eco5 and its
picture doc/layout_eco5.png.

### Releases 2.1 to 2.3, 1.2 GHz by ECO

Release 2.1 (commit 25d03ed) added DBGCTL by an ECO on release 2.0's routed
database with 71 groups of spare cells, release 2.2 (commit 062fa56) its
PAUSE bit in metal only with those spares, and release 2.3 (commit 9ff52cc)
mended erratum E-1 by a functional ECO on release 2.2's. Each was signed off
in full with its own configuration (signoff/orillia_dbc_1g2_eco2.toml to
_eco4.toml) and views (views/1g2_eco2 to views/1g2_eco4), and each carries
errata E-2 to E-7. Their layouts are built by `make eco2`, `make eco3` and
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
| `make ci` | sign-off's lock, design, bench and mutant checks, synthesis through global placement with the floorplan and scan check and its fault run, equivalence of the placed netlist and the early sign-off, then the same flow steps on release 2.0's and release 2.5's RTL, release 2.0's lock, design and bench at 0.833 ns, and release 2.5's lock, design, bench, coverage and mutants on the RTL with the five patches, in three lanes side by side (the three flows at eight threads, and the function runs in two lanes of four threads) |
| `make gds-1g2` | release 2.0: the grade's synthesis, layout and GDS in build/1g2/flow/final, with the settings of tools/synth_1g2.tcl and flow/settings_1g2.tcl, in about thirteen minutes on eight threads (`synth-1g2` to `finish-1g2` run single stages) |
| `make signoff-1g2` | release 2.0: release 1.1's layout (the frozen check's start), the grade's GDS and views, the full sign-off on signoff/orillia_dbc_1g2.toml and the project's checks on the grade's layout in build/checks_1g2 |
| `make handoff-1g2`, `make views-1g2` | the grade's views in build/1g2/handoff from sign-off's own parasitics, and the copy of its abstract and timing models to views/1g2 |
| `make read-views-1g2`, `make check-pins-1g2` | the grade's models read back against sign-off's port slack, and its abstract's pins against release 1.1's; each has a `-fault` target that must fail |
| `make report-classes`, `make report-classes-1g2-start` | setup and hold by path class at SS and FF, on the grade's layout or on release 1.1's with the grade's constraints |
| `make function-1g2`, `make bench-1g2`, `make bench-gate-1g2` | the grade's lock, design and bench in sign-off, the bench alone at 0.833 ns, and the workload on the grade's final netlist |
| `make layout-image-1g2` | the grade's picture in doc/layout_1g2.png |
| `make eco6` | release 2.5: the sources with the five patches (`eco6-sources`) and the grade's flow on them with the bus stage, synthesis to GDS in build/eco6/flow/final, in about 23 minutes on eight threads (`floorplan-eco6` to `gds-eco6` run single stages, `buses-eco6` the bus stage) |
| `make signoff-eco6` | release 2.5: release 2.0's layout (the frozen check's start), release 2.5's GDS and views, the pin check against release 2.4's abstract and its fault run, the full sign-off on signoff/orillia_dbc_1g2_eco6.toml and the project's checks on the layout in build/checks_eco6 |
| `make handoff-eco6`, `make views-eco6`, `make read-views-eco6`, `make check-pins-eco6` | release 2.5's views in build/eco6/handoff and views/1g2_eco6, read back against sign-off's port slack, and its pins against release 2.4's; the last two have `-fault` targets |
| `make function-eco6`, `make bench-eco6`, `make bench-eco6-faults` | release 2.5's lock, design, bench, coverage and mutants in sign-off, the bench alone at 0.833 ns on the copies with the five patches, and the mend's cases on release 2.4's RTL, where each new case must fail and each kept ending pass |
| `make ci-flow-eco6`, `make equiv-eco6`, `make early-eco6`, `make slack-eco6` | release 2.5's flow through global placement with the floorplan check, its equivalence, the early sign-off, and sign-off's slack and electrical checks alone |
| `make layout-image-eco6` | release 2.5's picture in doc/layout_eco6.png |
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

doc/integration.rst describes how the block is placed and connected in a chip, its section 13 the grade, its sections 14 to 17 releases 2.1 to 2.3, its section 16 the errata, its section 18 release 2.4 and its section 19 release 2.5. design.json and design_1g2.json are the design descriptions of the two grades, and design_1g2_eco2.json to design_1g2_eco6.json those of releases 2.1 to 2.5 on their patched copies.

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
| signoff/ | sign-off configurations of the eight releases, the 1.0 GHz releases' shared settings, locked limits of both grades, pending items |
| views/ | release 1.1's LEF abstract and timing models, release 1.0's in views/release_1_0, release 2.0's in views/1g2, release 2.1's in views/1g2_eco2, release 2.2's in views/1g2_eco3, release 2.3's in views/1g2_eco4, release 2.4's in views/1g2_eco5 and release 2.5's in views/1g2_eco6 |
| eco/eco2/ | release 2.1's patches of the RTL, the model and the testbench, which make applies to copies |
| eco/eco3/ | release 2.2's patches of the RTL, the model, the testbench and its added tests, applied after release 2.1's |
| eco/eco4/ | release 2.3's patches of the RTL, the model and the testbench, applied after release 2.2's |
| eco/eco5/ | release 2.4's patches of the RTL, the model and the testbench, applied after release 2.3's |
| eco/eco6/ | release 2.5's patches of the RTL, the model and the testbench, applied after release 2.4's |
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

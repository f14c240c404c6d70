# ORILLIA-DBC

ORILLIA-DBC is the xHCI Debug Capability engine on the upstream memory path of a
chipset USB host controller. Host requests and completions pass through it in a
fixed three-cycle pipeline, while the engine inserts its own ring and data
traffic into idle request slots and moves packets between target memory and one
of four root ports. It is one flat ASAP7 block at 1.0 GHz with 20 register-file
macros and 64 outstanding read tags.

![Layout of release 1.1](doc/layout.png)

Test command: `make ci`

## Status

Two releases stand in this repository. Release 1.1 is signed off in full and
is the one to integrate. Release 1.0 stays buildable and provable beside it.

| Release | Layout | Views | Sign-off | Project checks |
|---|---|---|---|---|
| 1.1 | ECO on release 1.0's routed database (`make eco1`, build/eco1/final) | views/ | **SIGNOFF PASS**, 30 checks, `--release` passed (runs 044 and 050) | all pass (runs 049 and 050) |
| 1.0 | full flow of commit 54ccf59 (build/flow/final) | views/release_1_0 | **SIGNOFF PASS**, 29 checks in runs 039 and 041, 30 with the record check in run 050 | bus report fails on one bit |

Release 1.1 is commit e531a9a. Run 050 built it from a clean checkout with an
empty build folder: `make signoff` gave release 1.0's layout again (same
final DEF) and SIGNOFF PASS, `make signoff-eco1` gave the ECO layout again and
SIGNOFF PASS with every project check passing, and `--release` on it passed.
The commits after e531a9a change documents and records only. The ECO leaves release 1.0's RTL,
constraints and scripts as they are, moves the AND2 in front of
`u_req.debug_credits[0]` beside its register, and adds ten hold buffers. The
debug request credit then runs 95.9 um from cell to cell, within the bus
plan's 128.2 um, and the bus report passes with all 27 segments as planned.
Sign-off's frozen check holds ports, logic, clock trees, placement (the one
gate excepted), pins, pin order and outline to release 1.0's. The ECO record,
runs/020_eco1.rst, and the release record, runs/021_release_1_1.rst, give
every figure.

Release 1.0's bus report still fails on that bit, as its release record
says, so release 1.0 is not signed off in full. signoff/pending is empty.

The table below compares each target of the specification with the figures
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

The runs named above were made on these commits.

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
| `make ci` | sign-off's lock, design, bench and mutant checks, synthesis through global placement with the floorplan and scan check and its fault run, equivalence of the placed netlist and the early sign-off, in about ten minutes |
| `make gds` | release 1.0: synthesis, layout and the streamed GDS in build/flow/final, in about seven minutes on eight threads |
| `make eco1` | release 1.1: the ECO on a copy of release 1.0's routed database and its GDS in build/eco1/final, in about five minutes more |
| `make signoff-eco1` | release 1.1: the ECO, its views, the full sign-off on signoff/orillia_dbc_eco1.toml and the project's checks on the ECO layout in build/checks_eco1, which all run whichever fails (`SIGNOFF_ARGS=--record` records the figures) |
| `make signoff` | release 1.0: the GDS, its views, the full sign-off on signoff/orillia_dbc.toml and the project's checks on its layout |
| `make handoff` | release 1.1's views in build/handoff: GDS, LEF abstract, four timing models, netlists, SPEF and SDC by mode |
| `make handoff-1.0` | release 1.0's views in build/handoff_1_0 |
| `make views` | copies release 1.1's abstract and timing models to views/ |
| `make read-views`, `make read-views-1.0` | reads each committed timing model back with the abstract, times four ports with propagated clocks against their budgets and against the block's own slack |
| `make checks`, `make checks-faults` | the project's own checks, and their fault runs, on release 1.0's layout; with `CHECKS_FLOW=build/eco1 CHECKS_DIR=build/checks_eco1` on release 1.1's |
| `make report-resets` | setup and hold of both reset ports at their own clocks |
| `make bench`, `make model` | the testbench alone, and the protocol models |
| `make bench-gate`, `make bench-tags16` | the workload on release 1.0's final netlist (`GATE_FINAL=build/eco1/final` for release 1.1's), and at 16 tags |

doc/integration.rst describes how the block is placed and connected in a chip.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | synthesizable SystemVerilog, one module per file |
| sim/ | behavioural models of the macros and the clock-gate cell |
| tb/ | self-checking top-level testbench and its test plan |
| model/ | reference model used by the testbench |
| models/ | protocol models |
| constraints/ | SDC by mode |
| flow/ | floorplan, power grid, placement, clock tree, routing, ECO, finishing and hand-off scripts |
| scripts/ | the project's own checks and small flow helpers |
| tools/ | tool commands, synthesis script, hooks and versions |
| signoff/ | sign-off configurations of both releases, their shared settings, locked limits, pending items |
| views/ | release 1.1's LEF abstract and timing models, and release 1.0's in views/release_1_0 |
| doc/ | interface specification, plan, design review, protocol models, bus plan, integration notes |
| runs/ | run table, run records and the sign-off record |

## Required tools

The installed sign-off command `signoff` is required. It is the project's
sign-off, and only its SIGNOFF PASS counts. The synthesis, place-and-route,
simulation and equivalence tools are listed with their versions, and the step
each runs, in tools/README.rst. OpenROAD, Verilator, Yosys and KLayout are also
needed, and rumur for the protocol models. scripts/install_packages.sh
installs the Debian packages that the checks use.

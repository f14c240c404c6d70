# ORILLIA-DBC

ORILLIA-DBC is the xHCI Debug Capability engine on the upstream memory path of a
chipset USB host controller. Host requests and completions pass through it in a
fixed three-cycle pipeline, while the engine inserts its own ring and data
traffic into idle request slots and moves packets between target memory and one
of four root ports. It is one flat ASAP7 block at 1.0 GHz with 20 register-file
macros and 64 outstanding read tags.

![Layout of release 1.0](doc/layout.png)

Test command: `make ci`

## Status

Release 1.0 is the design and views of commit 54ccf59. A clean checkout of
that commit, built by `make signoff SIGNOFF_ARGS=--record` (run 039), gave
**SIGNOFF PASS** from the sign-off command with 29 checks passed and none
failed, and runs/signoff.csv holds that run's figures. The commits after it
change documents, records and two make targets only (the sign-off target's
`-k` and a renamed bench target). Run 041 rebuilt commit 658e5a0 from an empty build folder to the same layout and the
same SIGNOFF PASS, and `signoff run signoff/orillia_dbc.toml --release` on that
build passed with 30 checks, the record check among them.

The block is **not signed off** in full, because one of the project's own
checks fails. The bus report finds one bit of the debug request credit that
runs 133.2 um from cell to cell between the east and centre columns, where the
bus plan allows 128.2 um, with +178.6 ps of setup slack. Three different
attempts have not removed it (signoff/pending gives them), so it stays a
listed miss. Every other check of the project passes on run 039.

The table below compares each target of the specification with the figures
of run 039 on commit 54ccf59, unless another run is named. Figures that rest
on the register files' typical-only views are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | setup slack +44.9 ps | sign-off, run 039 |
| Hold at FF, 8 ps uncertainty | 0 ps | +9.9 ps | sign-off, run 039 |
| APB clock | 100 MHz | met (pclk paths in the same setup and hold figures) | sign-off, run 039 |
| Scan shift mode | 100 MHz | setup +720.2 ps, hold +9.9 ps | sign-off, run 039 |
| West port budget | 350 ps | `hc_req_valid` setup +404.5 ps at SS, hold +27.2 ps at FF | hand-off timing, run 039 |
| East port budget | 500 ps | `fab_req_valid` setup +233.6 ps, hold +65.0 ps | hand-off timing, run 039 |
| South port budget | 450 ps | every `rpN_*` path met (output hold +53.7 ps at FF) | sign-off, run 039 |
| APB port budget | 5 ns | `apb_psel` setup +4031.5 ps, `apb_prdata[0]` +4733.0 ps | hand-off timing, run 039 |
| Reset ports | 500 ps (`rst_n`), 5 ns (`presetn`) | `rst_n` setup +50.8 ps, hold +39.7 ps at FF; `presetn` +3744.4 ps, +93.7 ps | reset report, run 039 |
| Port registers' clock skew | 5% of the period | 10.3 ps of 50 ps | sign-off, run 039 |
| Host-path latency under full debug load | at most 4 cycles | 3 cycles, spread 0, on the RTL and on the final netlist | bench, run 039; gate-level workload, run 040 |
| IN rate under full debug load | at least 28.8 Gb/s | 30.46 Gb/s (64 tags) | bench workload, run 039 |
| OUT rate | at least 10 Gb/s | 17.36 Gb/s (64 tags) | bench workload, run 039 |
| 10 Gb/s each way at 16 tags | 10 Gb/s | IN 11.52, OUT 13.46 Gb/s | runs/016_fence_tags.rst, run 029 |
| Starting utilization | 53% | 53.0% at the floorplan, 57.0% final | flow and sign-off, run 039 |
| SLVT share | at most 35% | 3.2% (1,718 of 52,905 cells) | project check, run 039 |
| Static IR drop, 3 mW per macro added | at most 3% per rail | 0.97% VDD, 0.91% VSS (estimate) at 94.3 mW | sign-off, run 039 |
| Size | about 48,000 cells | 42,934 synthesized, 42,888 logic cells and 52,905 placed | sign-off, run 039 |
| Outline | 25,475 um2 at most | 225.72 x 112.86 um, 25,474.8 um2 | sign-off, run 039 |
| DRC and LVS | clean | 0 violations, 0 opens and shorts | sign-off, run 039 |
| Bus plan | routed buses follow it | 26 of 27 segments as planned; one bit 5.0 um over its length | bus report, run 039 |

Closed by sign-off in run 039: lock, design, bench, coverage (98.9% lines,
98.4% branches), mutants (30 of 30, and 19 of 20 in control logic),
gatesim, size, equivalence, RTL match, structure, crossings, placement,
macros, grid, routing, power, IR, DRC, LVS, corners, parasitics, slack,
clocks, electrical, sdc, constraints, exceptions, goals and the rebuilt
views. The one mutant that survives, a guard in the IN packet queue that no
port can show, is listed with its reason in the test plan.

The project's own checks on run 039 pass the scan shift through all eight
chains, the four-state run after reset, the clock report at SS, TT and FF in
both modes, the floorplan and layout check, the SLVT share and each check's
fault run. The bus report fails on the one bit above. The release record,
runs/019_release_1_0.rst, gives every figure and what was not run.

## Building

| Command | Result |
|---|---|
| `make ci` | sign-off's lock, design, bench and mutant checks, synthesis through global placement with the floorplan and scan check and its fault run, equivalence of the placed netlist and the early sign-off, in about ten minutes |
| `make gds` | synthesis, layout and the streamed GDS in build/flow/final, in about seven minutes on eight threads |
| `make signoff` | the GDS, the hand-off views, the full sign-off and the project's checks, which all run whichever fails (`SIGNOFF_ARGS=--record` records the figures) |
| `make handoff` | the views in build/handoff: GDS, LEF abstract, four timing models, netlists, SPEF and SDC by mode |
| `make views` | copies the abstract and the timing models to views/ |
| `make read-views` | reads each committed timing model back with the abstract and times four ports against their budgets |
| `make checks` | the project's own checks on the final layout |
| `make report-resets` | setup and hold of both reset ports at their own clocks |
| `make bench`, `make model` | the testbench alone, and the protocol models |
| `make bench-gate`, `make bench-tags16` | the workload on the final netlist, and at 16 tags |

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
| signoff/ | sign-off configuration, locked limits, pending items |
| views/ | released LEF abstract and timing models |
| doc/ | interface specification, plan, design review, protocol models, bus plan, integration notes |
| runs/ | run table, run records and the sign-off record |

## Required tools

The installed sign-off command `signoff` is required. It is the project's
sign-off, and only its SIGNOFF PASS counts. The synthesis, place-and-route,
simulation and equivalence tools are listed with their versions, and the step
each runs, in tools/README.rst. OpenROAD, Verilator, Yosys and KLayout are also
needed, and rumur for the protocol models. scripts/install_packages.sh
installs the Debian packages that the checks use.

# ORILLIA-DBC

ORILLIA-DBC is the xHCI Debug Capability engine on the upstream memory path of a
chipset USB host controller. Host requests and completions pass through it in a
fixed three-cycle pipeline, while the engine inserts its own ring and data
traffic into idle request slots and moves packets between target memory and one
of four root ports. It is one flat ASAP7 block at 1.0 GHz with 20 register-file
macros and 64 outstanding read tags.

![Layout](doc/layout.png)

Test command: `make ci`

## Status

The design is **not signed off**. The last full sign-off (run 018, RTL of commit
8620943, recorded in runs/signoff.csv) gave SIGNOFF FAIL with 27 checks passed
and one design fault: 28 root-port inputs lost their port buffers in a repair
step of the flow. The flow was then mended (runs 019 to 026): the port buffers
and a scan_en buffer tree are kept to the end, and the host-path buses are
routed on their planned layers. Sign-off's layout items (electrical, slack,
clocks, routing, DRC, LVS) all pass on the rebuilt design of run 026. A full
sign-off of the final commit has not been run yet. The project's bus report
still finds three single-bit departures from the bus plan, which stand in
signoff/pending.

The RTL was frozen at commit 8620943. One change followed, with its reason
from the protocol model: commit 99b2dae holds an event number while the fence
read of its earlier event is open, since a late fence could otherwise post a
newer event that was not yet in memory (case PM-13 of the protocol models, bench
run ``irq``). Run 018 predates that change, so its figures are of commit 8620943,
and the next full sign-off must record them again. The outline is fixed at a
core of 217.08 x 108.54 um (die 225.72 x 112.86 um), 53.0% utilization at the
floorplan.

The table below compares the specification's targets with the measured
results. Figures are from run 018 unless another run is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | setup slack +56.9 ps | sign-off items, run 026 |
| Hold at FF, 8 ps uncertainty | 0 ps | +10.6 ps | sign-off items, run 026 |
| APB clock | 100 MHz | met, in the same run | sign-off |
| Scan shift mode | 100 MHz | setup +564.3 ps, hold +10.6 ps | sign-off items, run 026 |
| Port budgets (west 350, east 500, south 450 ps, APB 5 ns) | as stated | sdc and slack checks pass | sign-off |
| Host-path latency | at most 4 cycles | 3 cycles, spread 0 | bench, every run |
| IN rate under full debug load | at least 28.8 Gb/s | 30.46 Gb/s | bench workload |
| OUT rate | at least 10 Gb/s | 17.36 Gb/s | bench workload |
| Starting utilization | 53% | 53.0% (56.9% final) | floorplan, sign-off |
| SLVT share | at most 35% | 2.6% | runs/checks_002.rst, run 025 |
| Static IR drop, 3 mW per macro added | at most 3% | 0.97% (6.8 mV) at 93.7 mW | sign-off |
| Size | about 48,000 cells | 42,792 synthesized, 51,996 placed | sign-off |
| DRC and LVS | clean | clean | sign-off |
| Port buffers | every switching port | 0 without one (28 in run 018) | sign-off items, run 026 |
| Bus plan | routed buses follow it | 3 single-bit length departures, timing met | runs/checks_002.rst, pending |

Closed by sign-off in run 018: lock, design, bench, coverage (98.9% lines,
98.4% branches), mutants (96.7% and 90.0%), gatesim, size, equivalence, RTL
match, structure, crossings, placement, macros, grid, routing, power, IR, DRC,
LVS, corners, parasitics, slack, clocks, sdc, constraints and exceptions.

The project's own checks on run 025 (runs/checks_002.rst) pass the scan shift
through all eight chains, the four-state run after reset, the clock skew and
insertion report, the floorplan and layout check and the SLVT share, and fail
the bus report on three bits.

## Building

`make ci` runs the checks of continuous integration in about ten minutes: the
sign-off command's lock, design, bench and mutant checks, synthesis through
global placement with the floorplan and scan check (and its fault run), the
equivalence of the placed netlist with the RTL, and the early sign-off of the
placed design. `make signoff` rebuilds the design to GDS from a clean checkout
and runs the full sign-off and the project's own checks. `make model` runs the
protocol models, and `make bench` the testbench alone.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | synthesizable SystemVerilog, one module per file |
| sim/ | behavioural models of the macros and the clock-gate cell |
| tb/ | self-checking top-level testbench and its test plan |
| model/ | reference model used by the testbench |
| models/ | protocol models |
| constraints/ | SDC by mode |
| flow/ | floorplan, power grid, placement, clock tree, routing, ECO and finishing scripts |
| scripts/ | the project's own checks and small flow helpers |
| tools/ | tool commands, synthesis script, hooks and versions |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | interface specification, plan, design review, protocol models, bus plan |
| runs/ | run table, run records and the sign-off record |

## Required tools

The installed sign-off command `signoff` is required. It is the project's
sign-off, and only its SIGNOFF PASS counts. The synthesis, place-and-route,
simulation and equivalence tools are listed with their versions in
tools/README.rst. OpenROAD, Verilator, Yosys and KLayout are also needed, and
rumur for the protocol models. scripts/install_packages.sh installs the Debian
packages that the checks use.

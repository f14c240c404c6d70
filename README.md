# ORILLIA-DBC

ORILLIA-DBC is the xHCI Debug Capability engine on the upstream memory path of a
chipset USB host controller. Host requests and completions pass through it in a
fixed three-cycle pipeline, while the engine inserts its own ring and data
traffic into idle request slots and moves packets between target memory and one
of four root ports. It is one flat ASAP7 block at 1.0 GHz with 20 register-file
macros.

Test command: `make ci`

## Status

The design is not signed off. The table of targets against measured results is
filled in as the flow reaches each stage.

## Layout

## Repository

| Folder | Contents |
|---|---|
| rtl/ | synthesizable SystemVerilog, one module per file |
| sim/ | behavioural models of the macros and the clock-gate cell |
| tb/ | self-checking top-level testbench |
| model/ | reference model used by the testbench |
| models/ | protocol models (`make model`) |
| constraints/ | SDC by mode |
| flow/ | floorplan, power grid, placement and later stages |
| tools/ | tool commands, synthesis script, versions |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, plan, design review, bus plan |
| runs/ | run table and run records |

## Required tools

The sign-off command `signoff` is required, with the synthesis, place-and-route,
simulation and equivalence tools listed in tools/README.rst, and OpenROAD,
Verilator, Yosys and KLayout.

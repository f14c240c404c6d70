# ----------------------------------------------------------------------------
# checks_tools.mk : tool commands of the project's own checks
# ----------------------------------------------------------------------------

# Floorplan check, threshold share and the spoiled layouts of the fault
# runs: laypnr runs their OpenROAD scripts
CHECKS_ROUTER = laypnr -exit -no_init

# Scan shift on the final netlist, built by Poppy's Verilator front end; the
# plusargs start every register at random
CHECKS_SCAN_BUILD = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                    -CFLAGS -O1 --x-initial unique --x-assign unique
CHECKS_SCAN_START = +verilator+rand+reset+2

# Four-state run of a small bench on the RTL, on the checks' threads; the
# project's macro models carry no time unit of their own
CHECKS_FOUR_STATE = poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --timescale 1ns/1ps

# The same on a netlist with the kit's cell models, their timing blocks left
# out
CHECKS_FOUR_STATE_GATES = $(CHECKS_FOUR_STATE) -nospecify

# A netlist run in two states, every register and memory of the block
# starting at 0, at 1 or at random:SEED, on one thread so that the starts
# run side by side
checks_two_state = poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps -nospecify --two-state=$(1) \
                   --two-state-module orillia_dbc

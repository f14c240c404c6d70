# ----------------------------------------------------------------------------
# orillia_dbc_1g2.toml : sign-off of the 1.2 GHz grade, release 2.0
# ----------------------------------------------------------------------------
include = "signoff/orillia_dbc_1g2.limits.toml"
name    = "orillia_dbc_1g2"
design  = "design_1g2.json"

[files]
synth = "build/1g2/flow/synth/orillia_dbc.v"
def   = "build/1g2/flow/final/orillia_dbc.def"
gds   = "build/1g2/flow/final/orillia_dbc.gds"

# The grade drops into release 1.1's place in the chip, so its outline and
# every pin stay as released; cells, clock trees and wiring are new
[frozen]
start  = "build/eco1/final/orillia_dbc.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces release 1.1 in the same floorplan and routing of the chip"

# Modes, with the grade's constraints
[[mode]]
name = "func"
sdc  = ["constraints/orillia_dbc_1g2_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orillia_dbc_1g2_shift.sdc"]

# Macros, with the project's own models
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.write_req_q", "u_core_regs.u_status.req_q", "u_regs.u_status.seen_q",
          "u_regs.doorbell_in_q", "u_regs.doorbell_out_q"]
reason = "request and acknowledge toggles of the two handshakes, and the doorbell toggles, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.write_data_q", "u_regs.write_index_q", "u_regs.write_strb_q"]
to     = ["u_core_regs.u_write.data_q"]
reason = "register write held in pclk while its request toggle crosses; loaded on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.u_status.data_q"]
to     = ["u_regs.u_status.data_q"]
reason = "status word held in clk while its request toggle crosses; loaded on the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.rst_n_retimed"]
to     = ["u_regs.u_rst_sync.stage1_q"]
reason = "the core reset, launched from a clk register, enters pclk through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.presetn_retimed"]
to     = ["u_core_regs.u_presetn_sync.stage1_q"]
reason = "the APB reset, launched from a pclk register, enters clk through its own synchronizer"

# Power
[power]
workload = "test=workload,seed=1"

# Structure
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 4-byte aligned, so the low two address bits are ignored"

# Views of the grade, built by make handoff-1g2 from its layout
[[rebuilt]]
committed = "views/1g2/orillia_dbc.lef"
built     = "build/1g2/handoff/orillia_dbc.lef"

[[rebuilt]]
committed = "views/1g2/orillia_dbc_*.lib"
built     = "build/1g2/handoff/orillia_dbc_*.lib"

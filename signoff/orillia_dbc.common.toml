# ----------------------------------------------------------------------------
# orillia_dbc.common.toml : settings shared by every release's sign-off
# ----------------------------------------------------------------------------

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/orillia_dbc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orillia_dbc_shift.sdc"]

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

# ----------------------------------------------------------------------------
# orillia_dbc_1g2_eco6.toml : sign-off of release 2.5, OUT ISP event mend
# ----------------------------------------------------------------------------
include = "signoff/orillia_dbc_1g2.limits.toml"
name    = "orillia_dbc_1g2-eco6"
design  = "design_1g2_eco6.json"

[files]
synth = "build/eco6/flow/synth/orillia_dbc.v"
def   = "build/eco6/flow/final/orillia_dbc.def"
gds   = "build/eco6/flow/final/orillia_dbc.gds"

# Release 2.5 is a new run of the grade's flow and drops into the place of
# releases 2.0 to 2.4, whose outline and pins are release 2.0's. Cells,
# clock trees and wiring are new.
[frozen]
start  = "build/1g2/flow/final/orillia_dbc.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = """Release 2.5 is made by the grade's full flow from the RTL with the five \
patches. Release 2.4 has no spare cells, and a functional ECO on release 2.3's routed \
database missed setup in each of its five runs, while the full flow made release 2.4 \
with margin. The block keeps the place of releases 2.0 to 2.4 in the floorplan and \
routing of the chip, so its ports, pins, pin order and outline stay as released."""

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

# Power over the workload's GAP = 0 window, where the rates are measured.
# The GAP steps and the pauses come after it in the same run.
[power]
workload = "test=workload,seed=1"
from_ns  = "rate_window_start_ns"
to_ns    = "rate_window_end_ns"

# Structure
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 4-byte aligned, so the low two address bits are ignored"

# Release 2.1's targets on the bench figures: spacing of debug requests at
# each GAP and across changes, and the host path's latency at every setting
[[goal]]
figure = "bench_dbg_min_spacing_gap0"
min    = 4

[[goal]]
figure = "bench_dbg_min_spacing_gap1"
min    = 8

[[goal]]
figure = "bench_dbg_min_spacing_gap2"
min    = 16

[[goal]]
figure = "bench_dbg_min_spacing_gap3"
min    = 32

[[goal]]
figure = "bench_dbg_min_spacing_change"
min    = 4

[[goal]]
figure = "bench_max_host_latency_cycles"
max    = 3

[[goal]]
figure = "bench_max_host_latency_spread_cycles"
max    = 0

# The pause's targets: no debug request from the completion of a write of
# PAUSE = 1 to the setup edge of the write of 0, every resume within the
# specification's bound, and at least eight pauses under the workload's load
[[goal]]
figure = "bench_dbg_requests_paused"
max    = 0

[[goal]]
figure = "bench_pause_resume_over_bound"
max    = 0

[[goal]]
figure = "bench_pause_count"
min    = 8

# Release 2.3's targets: no IN TD open past the specification's bound, no
# IN Transfer event that differs from the model's, and a completed TD of
# 1,100 event TRBs in one packet. The runs in_align, errors, disable and
# resets print these figures, and the workload does not. bench_NAME is
# in_align's, the first of them, which holds the 1,100-TRB TD. bench_max_NAME
# takes the worst of the four runs.
[[goal]]
figure = "bench_in_tds_open"
max    = 0

[[goal]]
figure = "bench_max_in_tds_open"
max    = 0

[[goal]]
figure = "bench_in_event_mismatches"
max    = 0

[[goal]]
figure = "bench_max_in_event_mismatches"
max    = 0

[[goal]]
figure = "bench_in_event_trbs_per_packet"
min    = 1100

# Release 2.4's targets: no bulk data while PED or DCR is 0, and no packet
# of a failed TD after its HIT, over every run
[[goal]]
figure = "bench_max_bulk_moves_unconfigured"
max    = 0

[[goal]]
figure = "bench_max_in_packets_after_hit"
max    = 0

# Views of release 2.5, built by make handoff-eco6 from its layout
[[rebuilt]]
committed = "views/1g2_eco6/orillia_dbc.lef"
built     = "build/eco6/handoff/orillia_dbc.lef"

[[rebuilt]]
committed = "views/1g2_eco6/orillia_dbc_*.lib"
built     = "build/eco6/handoff/orillia_dbc_*.lib"

# ----------------------------------------------------------------------------
# orillia_dbc_1g2_eco4.toml : sign-off of release 2.3, IN event walk
# ----------------------------------------------------------------------------
include = "signoff/orillia_dbc_1g2.limits.toml"
name    = "orillia_dbc_1g2-eco4"
design  = "design_1g2_eco4.json"

# The netlist of synthesis is a fresh one of the RTL with the three patches,
# against which equivalence proves the ECO's final netlist
[files]
synth = "build/eco4/flow/synth/orillia_dbc.v"
def   = "build/eco4/final/orillia_dbc.def"
gds   = "build/eco4/final/orillia_dbc.gds"

# Release 2.2's routed layout is the start. The change adds cells beside the
# logic they join and moves none. It removes the cells of the logic that it
# replaces, and the clock tree gains the new registers as sinks of its leaves.
[frozen]
start  = "build/eco4/start/orillia_dbc.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ring.u_in.last_pointer*",
          "u_ring.u_in.overflow_armed*",
          "u_ring.u_in.overflow_dropped*",
          "u_ring.u_in.resume_cycle*",
          "u_ring.u_in.resume_pointer*",
          "u_ring.u_in.walk_last*",
          "u_ring.u_in.walk_mode*",
          "u_ring.u_in.walk_seen*",
          "u_ring.u_in.walker_load*",
          "u_ring.u_in_walker.trb_cycle*",
          "_045015_",
          "_045016_",
          "_045017_",
          "_045018_",
          "_045034_",
          "_045035_",
          "_045036_",
          "_045037_",
          "_045038_",
          "_045039_",
          "_045040_",
          "_045089_",
          "_045090_",
          "_045091_",
          "_045092_",
          "_045093_",
          "_045094_",
          "_045095_",
          "_045735_",
          "_045736_",
          "_045737_",
          "_045784_",
          "_045801_",
          "_045802_",
          "_045803_",
          "_045808_",
          "_045809_",
          "_045823_",
          "_045824_",
          "_045904_",
          "_045948_",
          "_046462_",
          "_051262_",
          "_051263_",
          "_051264_",
          "_051266_",
          "_051267_",
          "_051271_",
          "_051272_",
          "_051273_",
          "_051274_",
          "_051276_",
          "_051277_",
          "_051282_",
          "_051283_",
          "_051286_",
          "_051288_",
          "_051289_",
          "_051291_",
          "_051293_",
          "_051294_",
          "_051299_",
          "_051300_",
          "_051301_",
          "_051304_",
          "_051305_",
          "_051306_",
          "_051310_",
          "_051311_",
          "_051313_",
          "_051314_",
          "_051316_",
          "_051317_",
          "_051319_",
          "_051320_",
          "_051321_",
          "_051322_",
          "_051323_",
          "_051324_",
          "_051326_",
          "_051327_",
          "_051328_",
          "_051330_",
          "_051333_",
          "_051334_",
          "_051337_",
          "_051339_",
          "_051340_",
          "_051342_",
          "_051343_",
          "_051344_",
          "_051347_",
          "_051348_",
          "_051349_",
          "_051350_",
          "_051355_",
          "_051356_",
          "_051360_",
          "_051361_",
          "_051363_",
          "_051364_",
          "_051365_",
          "_051366_",
          "_051369_",
          "_051370_",
          "_051371_",
          "_051376_",
          "_051377_",
          "_051378_",
          "_051382_",
          "_051383_",
          "_051384_",
          "_051385_",
          "_051386_",
          "_051388_",
          "_051389_",
          "_051393_",
          "_051394_",
          "_051395_",
          "_051398_",
          "_051400_",
          "_051403_",
          "_051404_",
          "_051405_",
          "_051409_",
          "_051410_",
          "_051414_",
          "_051415_",
          "_051416_",
          "_051417_",
          "_051418_",
          "_051421_",
          "_051422_",
          "_051423_",
          "_051426_",
          "_051427_",
          "_051431_",
          "_051432_",
          "_051433_",
          "_051434_",
          "_051435_",
          "_051436_",
          "_051437_",
          "_051442_",
          "_051443_",
          "_051444_",
          "_051446_",
          "_051447_",
          "_051448_",
          "_051449_",
          "_051451_",
          "_051452_",
          "_051453_",
          "_051454_",
          "_051457_",
          "_051458_",
          "_051459_",
          "_051460_",
          "_051464_",
          "_051465_",
          "_051466_",
          "_051468_",
          "_051469_",
          "_051472_",
          "_051473_",
          "_051474_",
          "_051478_",
          "_051479_",
          "_051480_",
          "_051483_",
          "_051484_",
          "_051485_",
          "_051486_",
          "_051490_",
          "_051491_",
          "_051492_",
          "_051497_",
          "_051498_",
          "_051500_",
          "_051501_",
          "_051502_",
          "_051507_",
          "_051508_",
          "_051510_",
          "_051511_",
          "_051512_",
          "_051513_",
          "_051514_",
          "_051516_",
          "_051518_",
          "_051519_",
          "_051520_",
          "_051521_",
          "_051522_",
          "_051524_",
          "_051527_",
          "_051528_",
          "_051530_",
          "_051531_",
          "_051534_",
          "_051535_",
          "_051536_",
          "_051537_",
          "_051539_",
          "_051540_",
          "_051541_",
          "_051542_",
          "_051543_",
          "_051545_",
          "_051546_",
          "_051551_",
          "_051552_",
          "_051555_",
          "_051556_",
          "_051557_",
          "_051559_",
          "_051560_",
          "_051561_",
          "_051562_",
          "_051566_",
          "_051567_",
          "_051568_",
          "_051571_",
          "_051572_",
          "_051573_",
          "_051575_",
          "_051576_",
          "_051578_",
          "_051579_",
          "_051580_",
          "_051581_",
          "_051582_",
          "_051583_",
          "_051586_",
          "_051587_",
          "_051588_",
          "_051589_",
          "_051591_",
          "_051592_",
          "_051767_",
          "_053102_",
          "_053105_",
          "_053108_",
          "_053111_",
          "_053113_",
          "_053341_",
          "_053469_",
          "_053655_",
          "_053656_",
          "_054379_",
          "_060688_",
          "_060691_",
          "_060692_",
          "_060694_",
          "_060696_",
          "_060697_",
          "_060698_",
          "_060699_",
          "_060700_",
          "_060701_",
          "_060704_",
          "_063090_",
          "_071969_",
          "_072237_",
          "_072246_",
          "_072247_",
          "_072248_",
          "_072249_",
          "_072250_",
          "_072251_",
          "_072252_",
          "_072267_",
          "_072275_",
          "_072276_",
          "_072302_",
          "_072312_",
          "_072317_",
          "_072326_",
          "_072330_",
          "_072336_",
          "_072337_",
          "_072352_",
          "_072357_",
          "_072362_",
          "_072363_",
          "_072364_",
          "_072365_",
          "_072366_",
          "_072367_",
          "_072371_",
          "_072376_",
          "_072377_",
          "_072381_",
          "_072382_",
          "_072386_",
          "_072387_",
          "_072391_",
          "_072396_",
          "_072398_",
          "_072399_",
          "_072400_",
          "_072405_",
          "_072406_",
          "_072407_",
          "_072411_",
          "_072413_",
          "_072414_",
          "_072415_",
          "_072421_",
          "_072422_",
          "_072426_",
          "_072441_",
          "_072442_",
          "_072446_",
          "_072447_",
          "_072448_",
          "_072449_",
          "_072450_",
          "_072451_",
          "_072452_",
          "_072456_",
          "_072457_",
          "_072461_",
          "_072462_",
          "_072463_",
          "_072472_",
          "_072473_",
          "_072477_",
          "_072478_",
          "_072482_",
          "_072487_",
          "_072488_",
          "_072492_",
          "_072493_",
          "_072494_",
          "_072495_",
          "_072496_",
          "_072497_",
          "_072498_",
          "_072503_",
          "_072506_",
          "_072507_",
          "_072508_",
          "_072509_",
          "_072510_",
          "_072511_",
          "_072512_",
          "_072513_",
          "_072516_",
          "_072517_",
          "_072518_",
          "_072522_",
          "_072523_",
          "_072527_",
          "_072528_",
          "_072532_",
          "_072533_",
          "_072553_",
          "_072555_",
          "_072557_",
          "_072558_",
          "_072869_",
          "_072871_",
          "_074010_",
          "_074011_",
          "_074017_",
          "_074019_",
          "_074020_",
          "_074021_",
          "_074024_",
          "_074025_",
          "_074026_",
          "_074028_",
          "_074029_",
          "_074030_",
          "_074031_",
          "_074032_",
          "_074035_",
          "_074036_",
          "_074037_",
          "_074038_",
          "_074040_",
          "_074041_",
          "_074042_",
          "_074045_",
          "_074046_",
          "_074048_",
          "_074049_",
          "_074050_",
          "_074053_",
          "_074054_",
          "_074056_",
          "_074058_",
          "_074059_",
          "_074060_",
          "_074061_",
          "_074064_",
          "_074065_",
          "_074066_",
          "_074067_",
          "_074070_",
          "_074071_",
          "_074072_",
          "_074074_",
          "_074075_",
          "_074077_",
          "_074078_",
          "_074079_",
          "_074080_",
          "_074081_",
          "_074082_",
          "_074083_",
          "_074084_",
          "_074087_",
          "_074088_",
          "_074089_",
          "_074090_",
          "_074092_",
          "_074093_",
          "_074094_",
          "_074095_",
          "_074096_",
          "_074097_",
          "_074098_",
          "_074100_",
          "_074101_",
          "_074102_",
          "_074105_",
          "_074106_",
          "_074107_",
          "_074108_",
          "_074109_",
          "_074110_",
          "_074111_",
          "_074112_",
          "_074113_",
          "_074114_",
          "_074115_",
          "_074116_",
          "_074117_",
          "_074118_",
          "_074119_",
          "_074120_",
          "_074121_",
          "_074123_",
          "_074124_",
          "_074125_",
          "_074126_",
          "_074129_",
          "_074130_",
          "_074131_",
          "_074132_",
          "_074133_",
          "_074136_",
          "_074137_",
          "_074139_",
          "_074141_",
          "_074143_",
          "_074144_",
          "_074145_",
          "_074146_",
          "_074147_",
          "_074149_",
          "_074150_",
          "_074154_",
          "_074155_",
          "_074156_",
          "_074159_",
          "_074160_",
          "_074163_",
          "_074164_",
          "_074165_",
          "_074166_",
          "_074167_",
          "_074168_",
          "_074169_",
          "_074170_",
          "_074175_",
          "_074176_",
          "_074177_",
          "_074178_",
          "_074180_",
          "_074181_",
          "_074183_",
          "_074184_",
          "_074185_",
          "_074186_",
          "_074188_",
          "_074189_",
          "_074190_",
          "_074191_",
          "_074194_",
          "_074195_",
          "_074198_",
          "_074199_",
          "_074200_",
          "_074201_",
          "_074202_",
          "_074203_",
          "_074207_",
          "_074208_",
          "_074209_",
          "_074210_",
          "_074213_",
          "_074214_",
          "_074215_",
          "_074217_",
          "_074218_",
          "_074219_",
          "_074221_",
          "_074222_",
          "_074223_",
          "_074224_",
          "_074229_",
          "_074234_",
          "_074235_",
          "_074236_",
          "_074237_",
          "_074239_",
          "_074241_",
          "_074242_",
          "_074243_",
          "_074248_",
          "_074249_",
          "_074250_",
          "_074253_",
          "_074254_",
          "_074255_",
          "_074256_",
          "_074257_",
          "_074258_",
          "_074259_",
          "_074260_",
          "_074261_",
          "_074262_",
          "_074264_",
          "_074265_",
          "_074267_",
          "_074268_",
          "_074270_",
          "_074271_",
          "_074272_",
          "_074273_",
          "_074274_",
          "_074275_",
          "_074276_",
          "_074277_",
          "_074278_",
          "_074279_",
          "_074936_",
          "_074960_",
          "_075080_",
          "_075329_",
          "_075816_",
          "_075948_",
          "_075950_",
          "_075995_",
          "_076702_",
          "_076704_",
          "_076705_",
          "_076712_",
          "_076881_",
          "_076882_",
          "_076883_",
          "_076943_",
          "_076944_",
          "_076946_",
          "_076947_",
          "_076948_",
          "_076949_",
          "_076978_",
          "_077225_",
          "_077413_",
          "_077414_",
          "_077545_",
          "fanout10946",
          "fanout10950",
          "fanout10959",
          "fanout11074",
          "fanout11075",
          "max_length10850",
          "max_length10927",
          "max_length9236",
          "max_length9947",
          "rebuffer11426",
          "rebuffer11620",
          "rebuffer11622",
          "rebuffer11623",
          "rebuffer11624",
          "rebuffer11663",
          "rebuffer11664",
          "rebuffer11665",
          "rebuffer12088",
          "rebuffer12232",
          "rebuffer13405",
          "rebuffer14424",
          "rebuffer14441",
          "rebuffer14442",
          "rebuffer14446",
          "rebuffer3479",
          "rebuffer4355",
          "rebuffer4622",
          "rebuffer4624",
          "rebuffer4627",
          "rebuffer4628",
          "rebuffer4629",
          "rebuffer4632",
          "rebuffer4633",
          "rebuffer4635",
          "rebuffer4699",
          "rebuffer4700",
          "rebuffer4701",
          "rebuffer4774",
          "rebuffer4775",
          "rebuffer4905",
          "rebuffer5775",
          "rebuffer6229",
          "rebuffer6370",
          "rebuffer6499",
          "rebuffer6513",
          "remap12731",
          "remap12733",
          "remap12734",
          "remap12735",
          "remap12736",
          "remap12737",
          "remap12738",
          "remap12739",
          "remap12740",
          "remap12758",
          "remap12773",
          "remap12777",
          "remap12797",
          "remap12798",
          "remap12801",
          "remap12810",
          "remap12831",
          "remap12867",
          "remap12868",
          "remap12869",
          "remap12871",
          "remap12873",
          "remap12874",
          "remap12875",
          "remap12876",
          "remap12877",
          "remap12878",
          "remap12879",
          "remap12881",
          "remap12882",
          "remap12883",
          "remap12884",
          "remap12885",
          "remap12886",
          "remap12887",
          "remap12888",
          "remap12889",
          "remap12890",
          "remap12891",
          "remap12892",
          "remap12893",
          "remap12894",
          "remap12895",
          "remap12896",
          "remap12897",
          "remap12898",
          "remap12909",
          "remap12934",
          "remap12936",
          "remap12938",
          "remap12940",
          "remap13000",
          "remap13175",
          "remap13300",
          "remap13301",
          "remap13302",
          "remap13303",
          "remap13304",
          "remap13305",
          "remap13306",
          "remap13308",
          "remap13360",
          "remap13515",
          "remap13516",
          "remap13621",
          "remap14476",
          "remap14501",
          "remap14510",
          "remap14540",
          "reset_tree_0_60"]
reason = """Release 2.3 is made by a functional ECO on release 2.2's routed database. Its \
130 new registers, the second walk of the IN ring in u_ring.u_in (walk_mode, \
overflow_armed, resume_pointer, resume_cycle, last_pointer, overflow_dropped, \
walk_seen, walk_last, walker_load) and the TRB cycle bit \
u_ring.u_in_walker.trb_cycle, join the clk tree as sinks of existing leaves, \
each on the nearest leaf that drives fewer than 32 sinks. The cells listed by \
name are the replaced logic, removed with their nets: cells of the start that \
fed only the changed endpoints' old logic (the record write enable, the packet \
close, the walker's load and pointer paths and the event register's inputs) \
and were left without loads. No spare cell is used, and no spare flop becomes \
a register."""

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

# Views of release 2.3, built by make handoff-eco4 from the ECO's layout
[[rebuilt]]
committed = "views/1g2_eco4/orillia_dbc.lef"
built     = "build/eco4/handoff/orillia_dbc.lef"

[[rebuilt]]
committed = "views/1g2_eco4/orillia_dbc_*.lib"
built     = "build/eco4/handoff/orillia_dbc_*.lib"

include = "signoff/wgs_resv.limits.toml"
design = "designs/wgs_resv_b0.json"

[files]
synth = "build/b0/wgs_resv/synth.v"
odb = "build/b0/wgs_resv/final.odb"
gds = "build/b0/wgs_resv/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# The bench runs the whole design, whose other partition needs this model.
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["flow/sdc/wgs_resv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/wgs_resv_shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The partition has no reset synchronizer or test mux of its own. test_mode stays in its port list so that every level has the same test ports."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow adds scan flops and chains after synthesis. The RTL has the scan ports, with scan_out tied low."

[[allow]]
what = "constant_output"
names = ["rcmd_node[5]"]
reason = "Node IDs stay 6 bits at every port, and with NODES = 32 a read command only ever carries a node below 32, so the top bit is 0."

# FROZEN
# B0 is a functional ECO on A0's signed-off layout (make resv-b0-eco). New gates go into free
# rows and every other cell stays where it was.
[frozen]
start = "build/wgs_resv/final.odb"
keep = ["clock_tree", "outline", "pins", "pin_order", "placement"]
reason = """The gates that the patch swept computed only functions that B0 replaces, and nothing \
else reads them. Four spare scan flops become B0 registers in place and take the registers' \
names, and the other six B0 registers are new flops on existing clock leaves, so the tree's \
sinks change by exactly these. The 118 spare gates that the patch takes keep their places and \
change only their inputs, so they are no change here."""
except = [
  # gates swept by the patch
  '_49316_',
  '_49317_',
  '_49374_',
  '_49589_',
  '_49590_',
  '_49924_',
  '_84908_',
  '_84909_',
  '_84983_',
  '_85002_',
  '_85010_',
  '_85011_',
  '_85012_',
  '_85013_',
  '_85014_',
  '_85015_',
  '_85016_',
  '_85017_',
  '_85018_',
  '_85021_',
  '_85039_',
  '_85068_',
  '_85073_',
  '_85074_',
  '_85075_',
  '_85076_',
  '_85077_',
  '_85093_',
  '_85094_',
  '_85096_',
  '_85097_',
  '_85098_',
  '_85099_',
  '_85100_',
  '_85114_',
  '_85115_',
  '_85116_',
  '_85118_',
  '_85119_',
  '_85129_',
  '_85139_',
  '_85149_',
  '_85150_',
  '_85169_',
  '_85170_',
  '_85171_',
  '_85172_',
  '_85173_',
  '_85174_',
  '_85176_',
  '_85177_',
  '_85178_',
  '_85182_',
  '_85183_',
  '_85184_',
  '_85185_',
  '_85186_',
  '_85187_',
  '_85188_',
  '_85189_',
  '_85190_',
  '_85191_',
  '_85206_',
  '_85207_',
  '_85212_',
  '_85213_',
  '_85214_',
  '_85215_',
  '_85219_',
  '_85220_',
  '_85221_',
  '_85222_',
  '_85223_',
  '_85224_',
  '_85225_',
  '_85226_',
  '_85227_',
  '_85228_',
  '_85229_',
  '_85230_',
  '_85231_',
  '_85232_',
  '_85233_',
  '_85234_',
  '_85235_',
  '_85236_',
  '_85237_',
  '_85262_',
  '_85273_',
  '_85277_',
  '_85284_',
  '_85285_',
  '_85301_',
  '_85302_',
  '_85303_',
  '_85304_',
  '_85305_',
  '_85306_',
  '_85314_',
  '_85315_',
  '_85316_',
  '_85317_',
  '_85318_',
  '_85319_',
  '_85320_',
  '_85323_',
  '_85324_',
  '_85325_',
  '_85332_',
  '_85343_',
  '_85344_',
  '_85345_',
  '_85346_',
  '_85347_',
  '_85348_',
  '_85358_',
  '_85372_',
  '_85373_',
  '_85374_',
  '_85377_',
  '_85378_',
  '_85380_',
  '_85381_',
  '_85382_',
  '_85388_',
  '_85389_',
  '_85390_',
  '_85391_',
  '_85393_',
  '_85394_',
  '_85395_',
  '_85397_',
  '_85398_',
  '_85399_',
  '_85400_',
  '_85412_',
  '_85414_',
  '_85415_',
  '_85416_',
  '_85417_',
  '_85419_',
  '_85420_',
  '_85421_',
  '_85422_',
  '_85424_',
  '_85425_',
  '_85427_',
  '_85433_',
  '_85437_',
  '_85438_',
  '_85441_',
  '_85442_',
  '_85444_',
  '_85445_',
  '_85447_',
  '_85449_',
  '_85450_',
  '_85457_',
  '_85458_',
  '_85459_',
  '_85460_',
  '_85467_',
  '_85468_',
  '_85470_',
  '_85471_',
  '_85472_',
  '_85479_',
  '_85480_',
  '_85481_',
  '_85482_',
  '_85483_',
  '_85484_',
  '_85485_',
  'place3111',
  'place3196',
  # spare flops that become B0 registers
  'spare_1_8_flop',
  'spare_2_8_flop',
  'spare_3_8_flop',
  'spare_4_8_flop',
  # B0 registers
  'u_cfg.guard\[0\]$_SDFFE_PN0P_',
  'u_cfg.guard\[1\]$_SDFFE_PN0P_',
  'u_cfg.guard\[2\]$_SDFFE_PN0P_',
  'u_cfg.guard\[3\]$_SDFFE_PN0P_',
  'u_cfg.unreserved_flag$_SDFFE_PN0P_',
  'u_ledger.ahead_count\[8\]$_DFF_P_',
  'u_ledger.ahead_guard\[0\]$_DFF_P_',
  'u_ledger.ahead_guard\[1\]$_DFF_P_',
  'u_ledger.ahead_guard\[2\]$_DFF_P_',
  'u_ledger.ahead_guard\[3\]$_DFF_P_',
]

# The outline that the utilization target gives for the partition's routed cell area
# (specification, RTL freeze): about 196 x 76 um.
[[goal]]
figure = "die_area_um2"
max = 14896

# The ECO's size against A0 (specification, B0 stepping).
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 300

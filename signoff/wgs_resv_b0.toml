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
sinks change by exactly these. The 143 spare gates that the patch takes keep their places and \
change only their inputs, so they are no change here."""
# Written by scripts/frozen_except.py from the frozen folder of a sign-off run.
except = [
  # gates swept by the patch
  '_49909_',
  '_50127_',
  '_50128_',
  '_50129_',
  '_50130_',
  '_50461_',
  '_50462_',
  '_50463_',
  '_50464_',
  '_50465_',
  '_85688_',
  '_85697_',
  '_85706_',
  '_85724_',
  '_85725_',
  '_85735_',
  '_85741_',
  '_85742_',
  '_85743_',
  '_85744_',
  '_85746_',
  '_85747_',
  '_85748_',
  '_85750_',
  '_85751_',
  '_85752_',
  '_85753_',
  '_85759_',
  '_85760_',
  '_85762_',
  '_85763_',
  '_85764_',
  '_85765_',
  '_85766_',
  '_85768_',
  '_85769_',
  '_85774_',
  '_85776_',
  '_85778_',
  '_85779_',
  '_85780_',
  '_85782_',
  '_85783_',
  '_85784_',
  '_85785_',
  '_85790_',
  '_85791_',
  '_85792_',
  '_85794_',
  '_85795_',
  '_85798_',
  '_85799_',
  '_85800_',
  '_85801_',
  '_85802_',
  '_85820_',
  '_85821_',
  '_85822_',
  '_85823_',
  '_85824_',
  '_85825_',
  '_85826_',
  '_85827_',
  '_85828_',
  '_85829_',
  '_85839_',
  '_85840_',
  '_85841_',
  '_85842_',
  '_85843_',
  '_85844_',
  '_85845_',
  '_85846_',
  '_85847_',
  '_85848_',
  '_85849_',
  '_85854_',
  '_85855_',
  '_85860_',
  '_85861_',
  '_85862_',
  '_85863_',
  '_85868_',
  '_85872_',
  '_85873_',
  '_85875_',
  '_85876_',
  '_85881_',
  '_85883_',
  '_85884_',
  '_85885_',
  '_85886_',
  '_85908_',
  '_85909_',
  '_85910_',
  '_85911_',
  '_85912_',
  '_85913_',
  '_85933_',
  '_85934_',
  '_85949_',
  '_85950_',
  '_85951_',
  '_85952_',
  '_85953_',
  '_85954_',
  '_85955_',
  '_85957_',
  '_85958_',
  '_85959_',
  '_85960_',
  '_85976_',
  '_85977_',
  '_85978_',
  '_85980_',
  '_85981_',
  '_85989_',
  '_85990_',
  '_85991_',
  '_85992_',
  '_85998_',
  '_86005_',
  '_86015_',
  '_86018_',
  '_86019_',
  '_86028_',
  '_86029_',
  '_86030_',
  '_86037_',
  '_86038_',
  '_86039_',
  '_86041_',
  '_86042_',
  '_86043_',
  '_86044_',
  '_86056_',
  '_86057_',
  '_86058_',
  '_86059_',
  '_86060_',
  '_86061_',
  '_86062_',
  '_86071_',
  '_86072_',
  '_86083_',
  '_86089_',
  '_86090_',
  '_86091_',
  '_86092_',
  '_86099_',
  '_86100_',
  '_86115_',
  '_86116_',
  '_86117_',
  '_86118_',
  '_86119_',
  '_86125_',
  '_86126_',
  '_86127_',
  '_86128_',
  '_86129_',
  '_86132_',
  'place3235',
  'place3333',
  'place4039',
  'place4359',
  # spare flops that become B0 registers
  'spare_0_8_flop',
  'spare_1_8_flop',
  'spare_2_8_flop',
  'spare_3_8_flop',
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

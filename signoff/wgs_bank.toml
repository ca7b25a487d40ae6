include = "signoff/wgs_bank.limits.toml"
design = "designs/wgs_bank.json"

[files]
synth = "build/wgs_bank/synth.v"
odb = "build/wgs_bank/final.odb"
gds = "build/wgs_bank/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# The bench runs the whole design, whose other partition needs this model.
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["flow/sdc/wgs_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/wgs_bank_shift.sdc"]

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

[[allow]]
what = "unread_input"
names = ["cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "The bank decodes only the enable, size, base and rows fields of NODE_CTRL and NODE_REGION writes (bits 5:0 and 14:8)."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow adds scan flops and chains after synthesis. The RTL has the scan ports, with scan_out tied low."

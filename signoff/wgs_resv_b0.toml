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

# The outline that the utilization target gives for the partition's routed cell area
# (specification, RTL freeze): about 196 x 76 um.
[[goal]]
figure = "die_area_um2"
max = 14896

include = "signoff/wgs_top.limits.toml"
design = "designs/wgs_top.json"

[files]
synth = "build/wgs_top/synth.v"
odb = "build/wgs_top/final.odb"
gds = "build/wgs_top/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "wgs_bank"
lef = "build/wgs_bank/views/wgs_bank.lef"
gds = "build/wgs_bank/final.gds"
lib = { slow = "build/wgs_bank/views/wgs_bank_ss.lib", typical = "build/wgs_bank/views/wgs_bank_tt.lib", fast = "build/wgs_bank/views/wgs_bank_ff.lib" }

[[macro]]
name = "wgs_resv"
lef = "build/wgs_resv/views/wgs_resv.lef"
gds = "build/wgs_resv/final.gds"
lib = { slow = "build/wgs_resv/views/wgs_resv_ss.lib", typical = "build/wgs_resv/views/wgs_resv_tt.lib", fast = "build/wgs_resv/views/wgs_resv_ff.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/wgs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/wgs_top_shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["cross_req", "cross_ack"]
reason = "The register handshake. The request level crosses into clk through u_cfg.u_req_sync, and the acknowledge level back into reg_clk through u_regif.u_ack_sync."

[[crossing]]
scheme = "qualified"
from = ["cross_write", "cross_addr", "cross_wdata", "cross_rdata"]
reason = "Held from the request edge until the next request. u_cfg loads them only after it sees the synchronized request, and u_regif takes the read data only after it sees the synchronized acknowledge."

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "Asynchronous resets from outside pins, each into a wgs_reset_sync on its own clock (u_reset.u_main_sync and u_reset.u_reg_sync)."

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "In shift, test_mode holds both reset synchronizers' outputs inactive, so the resets reach only the synchronizers' own clear pins behind the bypass mux."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow adds scan flops and chains after synthesis. The RTL has the scan ports, with scan_out tied low."

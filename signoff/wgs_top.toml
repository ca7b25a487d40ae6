include = ["signoff/wgs_top.limits.toml", "signoff/wgs_top.bumps.toml"]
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
from = ["u_regif.cross_req", "u_cfg.cross_ack"]
reason = "The register handshake. The request level crosses into clk through u_cfg.u_req_sync, and the acknowledge level back into reg_clk through u_regif.u_ack_sync."

[[crossing]]
scheme = "qualified"
from = ["u_regif.cross_write", "u_regif.cross_addr", "u_regif.cross_wdata", "u_cfg.cross_rdata"]
reason = "Held from the request edge until the next request. u_cfg loads them only after it sees the synchronized request, and u_regif takes the read data only after it sees the synchronized acknowledge."

[[crossing]]
scheme = "static"
from = ["u_resv.rcmd_node[5]"]
reason = "Bit 5 of the read command's node is tied low inside wgs_resv: at NODES = 32 a node takes five bits. Its view has no arc from the tie cell, so the bit reads as an asynchronous output into the four banks."

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "Asynchronous resets from outside pins, into wgs_reset_sync instances only. rst_n enters u_reset.u_main_sync on clk and u_reset.u_main_reg_sync on reg_clk, and reg_rst_n enters u_reset.u_reg_sync on reg_clk."

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "In shift, test_mode holds the outputs of the three reset synchronizers (u_reset.u_main_sync, u_reset.u_main_reg_sync, u_reset.u_reg_sync) inactive, so the resets reach only the synchronizers' own clear pins behind the bypass mux."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow adds scan flops and chains after synthesis. The RTL has the scan ports, with scan_out tied low."

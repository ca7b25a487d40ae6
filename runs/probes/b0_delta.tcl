# PROBE: the logic of eco/b0_rtl.patch synthesized alone with the slow LVT libraries, as an
# estimate of the cells that its ECO adds. The flat synthesis of the whole partition moves by
# more than that through ABC's restructuring. Run from the repository root:
#   yosys -c runs/probes/b0_delta.tcl
yosys -import
set lib_dir [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7/lib/NLDM
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

read_verilog -sv runs/probes/b0_delta.sv
synth -top b0_delta -flatten
dfflegalize -cell {$_DFF_P_} 01
dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_L
abc -liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  -liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  -liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  -liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  -liberty $seq_lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean
stat

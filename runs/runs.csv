run,level,rtl,stage,settings,cells,cell_area_um2,util_pct,wns_ps,tns_ns,hold_ps,overflow,drc_violations,wall_time,record
synth-1,wgs_bank,f0fb17aff1,synth,ABC area script,43934,5851,,,,,,,2 min,First synthesis of the partitions
synth-2,wgs_bank,f0fb17aff1,synth,ABC speed script,44061,5974,,,,,,,2.6 min,First synthesis of the partitions
synth-3,wgs_resv,7111c06110,synth,ABC area script,71176,8170,,,,,,,5.7 min,First synthesis of the partitions
place-1,wgs_bank,f0fb17aff1,place,180 x 165.24; no timing repair,50705,7121,43.0,-288.0,-486.5,,,,24 min,Placement of the partitions
place-2,wgs_resv,7111c06110,place,196 x 118.53; no timing repair,81676,9613,44.0,-257.0,-270.9,,,,27 min,Floorplans of the partitions
repair-1,wgs_bank,f0fb17aff1,place,place-1 + setup repair; SDFH not sized,,,,-33.4,-26.1,,,,11 min,Placement of the partitions
repair-2,wgs_bank,f0fb17aff1,place,place-1 + setup repair; SDFH sized,,,,-34.1,-6.2,,,,14 min,Placement of the partitions
check-1,wgs_bank,f0fb17aff1,check,place-1 with u_sram0 turned R180: fails as it should,,,,,,,,,10 s,Floorplan and scan check on a broken copy
synth-4,wgs_bank,63f005182c,synth,ABC area script,41493,5505,,,,,,,2.3 min,First synthesis of the partitions
synth-5,wgs_resv,ec59ab9e98,synth,ABC area script,69210,7946,,,,,,,4.9 min,First synthesis of the partitions
place-3,wgs_bank,63f005182c,place,180 x 160.38; setup repair; SDFH sized; scan_en setup cut,49967,7013,44.7,-80.6,-4.8,,,,56 min,Placement of the partitions
place-4,wgs_resv,ec59ab9e98,place,196 x 115.56; setup repair; SDFH sized; scan_en setup cut,76165,9050,42.6,0.4,0,,,,33 min,Placement of the partitions
ci-1,wgs_bank,63f005182c,ci,through global placement with the full placement settings,,,,,,,,,23 min,CI run of the bank
ci-2,wgs_bank,63f005182c,ci,SDC without output delays and with a false path to a missing port: fails as it should,,,,,,,,,9 min,CI run of the bank
synth-6,wgs_bank,985a34f7c5,synth,ABC area script,46112,6062,,,,,,,1.7 min,First synthesis of the partitions
synth-7,wgs_resv,9db79d65aa,synth,ABC area script,67814,7805,,,,,,,4.4 min,First synthesis of the partitions
place-5,wgs_bank,985a34f7c5,place,180 x 173.88; as place-3,54156,7503,41.5,4.9,0,,,,30 min,Placement of the partitions
place-6,wgs_bank,985a34f7c5,place,180 x 170.64; as place-3,54365,7542,43.1,-3.5,-0.013,,,,34 min,Placement of the partitions
place-7,wgs_resv,9db79d65aa,place,196 x 110.70; as place-3,75612,9015,44.4,-0.7,-0.001,,,,35 min,Placement of the partitions
check-2,wgs_bank,985a34f7c5,check,place-6 with u_sram0 turned R180: fails on the orientation,,,,,,,,,10 s,Floorplan and scan check on a broken copy
ci-3,wgs_bank,985a34f7c5,ci,through global placement without its timing and routability passes,,,,,,,,,8 min,CI run of the bank
early-1,wgs_resv,9db79d65aa,signoff --early,place-7: lock; taps; sdc; constrained; exceptions passed,,,,,,,,,3 min,Placement of the partitions
early-2,wgs_bank,985a34f7c5,signoff --early,place-6: lock; taps; sdc; constrained; exceptions passed,,,,,,,,,2 min,Placement of the partitions
synth-8,wgs_resv,bf3ce4a864,synth,ABC area script,68800,7914,,,,,,,4.7 min,First synthesis of the partitions
top-place-1,wgs_top,first top RTL,place,765 x 249; partition stand-in views; no timing repair,26803,,,-513.0,-9.79,,,,13 min,Placement of the top
top-place-2,wgs_top,commit f15c9ec,place,765 x 249; partition stand-in views; setup repair,26028,,,-57.3,-0.341,,,,15 min,Placement of the top
band-1,wgs_bank,985a34f7c5,place,place-6 with a write buffer band of 190 rows,54471,7555,43.1,0.4,0,,,,35 min,Placement of the partitions
place-8,wgs_resv,bf3ce4a864,place,196 x 113.40; as place-3,74136,8880,42.6,-0.1,0.000,,,,38 min,Placement of the partitions
early-3,wgs_resv,bf3ce4a864,signoff --early,place-8: lock; taps; sdc; constrained; exceptions passed,,,,,,,,,3 min,Placement of the partitions
synth-9,wgs_bank,208dcf3,synth,NODES = 32; LVT and SLVT only,40757,5211,,,,,,,2 min,Size at synthesis (specification)
synth-10,wgs_resv,208dcf3,synth,NODES = 32; LVT and SLVT only,46618,5375,,,,,,,5 min,Size at synthesis (specification)
place-9,wgs_resv,208dcf3,place,196 x 84.78; spares; loop bound 1011 ps,,5953,38.9,0.0,0.000,,,,25 min,Clock trees of the partitions
cts-1,wgs_resv,208dcf3,cts,stock tree; setup and hold repair after the tree,,6178,40.4,0.8,0.000,,,,4 min,Clock trees of the partitions
grt-1,wgs_resv,208dcf3,grt,no overflow; loop slack 124.9 ps (placement estimate),,6405,41.9,0.0,0.000,,0,,12 min,Clock trees of the partitions
place-10,wgs_bank,208dcf3,place,180 x 157.68; spares,,6909,45.4,1.3,0.000,,,,30 min,Clock trees of the partitions
cts-2,wgs_bank,208dcf3,cts,stock tree; stopped in repair,,,,-415.3,-293.5,,,,25 min,Clock trees of the partitions
cts-3,wgs_bank,208dcf3,cts,gates cloned to 16 and balanced as registers; setup repair stopped at -220 ps,,,,-219.7,-71.6,,,,40 min,Clock trees of the partitions
cts-4,wgs_bank,208dcf3,cts,as cts-3 with setup repair bounded to the worst endpoints; 9160 hold buffers,,7396,48.6,-166.9,-35.8,,,,35 min,Clock trees of the partitions
route-1,wgs_resv,208dcf3,route,detailed route 0 violations in 8 iterations; loop slack 74.7 ps (SPEF),,6405,41.9,-52.7,-0.625,,,0,2 h 10 min,First full pass
signoff-1,wgs_resv,8421f16,signoff,whole run: 20 passed; failed mutants gatesim structure grid ir slack electrical record,,6357,,-52.7,,,,,12 min,First full pass
cts-5,wgs_top,c45314c,cts,real partition views from their trees; gates cloned to 16; hold not repaired (-232.5 ps),,,,-123.3,-0.336,-232.5,,,7 min,First full pass
signoff-2,wgs_resv,f22b141,signoff,grid; ir; structure on the final database with the spares' supply pins tied: all pass; IR 0.41%,,,,,,,,,8 min,First full pass
grt-2,wgs_top,c45314c,grt,global route on cts-5: 1664 overflow (1661 M6 horizontal); south band clear,,,,,,,1664,,27 min,First full pass
signoff-3,wgs_resv,f22b141,signoff,gatesim with the bank's check and the bench's power-on judged after the reset acts: 24 of 24 pass,,,,,,,,,3 min,First full pass
top-place-3,wgs_top,c45314c,place,765 x 333.72; real partition views from their trees; scan chains 10 to 15,25168,,,-311.2,-0.421,,,,20 min,First full pass
signoff-4,wgs_resv,965a3c1,signoff,whole run with --record: 24 passed; open mutants slack electrical; record row stale,,6357,,-52.7,,,,,14 min,First full pass
place-11,wgs_bank,6fe664c,place,logic band between the SRAM rows; density 0.52; first global route without rip-up 11495 overflowed edges,,,,0.0,0.000,,11495,,25 min,Second pass
place-12,wgs_bank,6fe664c,place,as place-11 with write buses kept to their channels; 5900 overflowed edges,45579,6518,42.9,0.0,0.000,,5900,,25 min,Second pass
cts-6,wgs_bank,6fe664c,cts,SRAMs and gates on the register tree; full setup repair; 7021 hold buffers; hold +4.0 ps,53838,7324,48.2,-3.2,-0.005,4.0,,,18 min,Second pass
grt-4,wgs_bank,6fe664c,grt,M5 and M6 at 10%: 3225 / 1923 / 1361 / 1885 overflowed edges after 5 / 10 / 15 / 20 iterations; stopped,,,,,,,1885,,60 min,Second pass
place-13,wgs_resv,6fe664c,place,density 0.48; loop bound 961 ps,49034,5966,39.0,0.0,0.000,,,,17 min,Second pass
cts-7,wgs_resv,6fe664c,cts,gates and SRAMs on the register tree; 2450 hold buffers; hold +0.9 ps,51962,6228,40.7,0.0,0.000,0.9,,,6 min,Second pass
grt-3,wgs_resv,6fe664c,grt,no overflow,,,,0.0,0.000,,0,,17 min,Second pass
route-2,wgs_resv,6fe664c,route,detailed route 0 violations; extracted: -13.1 ps with the loop bound; hold -4.7 ps,52320,6257,40.9,-13.1,-0.082,-4.7,,0,1 h 05 min,Second pass
top-place-4,wgs_top,6fe664c,place,chains walked toward their ports; port buffers on scan outputs; setup repair after placement; hold -13.8 ps ideal,25410,,,32.1,0.000,-13.8,,,18 min,Second pass
cts-8,wgs_top,6fe664c,cts,hold repair with 60% buffer allowance: 13064 hold buffers; hold +9.0 ps,,,,-61.3,-0.108,9.0,,,5 min,Second pass
grt-5,wgs_bank,6fe664c,grt,M5 without reserve: 601 / 118 / 3 overflowed edges after 5 / 10 / 15 iterations; no overflow,,,,,,,0,,32 min,Second pass
grt-6,wgs_top,6fe664c,grt,lanes 1 and 2 beside u_resv; M7 at 10%: 238 overflow (231 on M6) at u_resv's south-edge pins; stopped (GRT-0116),,,,,,,238,,24 min,Second pass
top-place-5,wgs_top,95580ff,place,u_resv's south edge on a router tile edge (bank row at 52.05 um),25454,,,9.3,0.000,,,,17 min,Second pass
cts-9,wgs_top,95580ff,cts,13224 hold buffers; hold +9.1 ps; worst setup u_resv/scan_in[1:0] in func,,,,-82.9,-0.101,9.1,,,6 min,Second pass
grt-7,wgs_top,95580ff,grt,no overflow,,,,,,,0,,27 min,Second pass
eco-1,wgs_resv,95580ff,route,ECO stage: repair on extracted parasitics then a full reroute: 0 violations; -30.7 ps with the loop bound (from -13.1); hold -5.6 ps,,,,-30.7,-0.543,-5.6,,0,1 h 20 min,Second pass
signoff-5,wgs_resv,95580ff,signoff,whole run on the ECO variant (eco-1): 21 passed; failed routing drc lvs clocks (patches lost to extraction before write_db); open slack electrical,,,,,,,,,45 min,Second pass
loop-1,wgs_resv,95580ff,route,make resv-loop on route-2's final database: loop 136.9 ps into u_ledger.free[83]; worst path +17.1 ps,,,,17.1,,,,,1 min,Second pass
signoff-6,wgs_resv,fbf5da2,signoff,whole run with --record on route-2's final database: 24 passed incl. DRC LVS mutants (90% and 90%) power 15.5 mW IR 0.41%; failed clocks (2352 clock pins over 60 ps slew at TT); open slack (hold -1.4 ps) electrical (port buffers),,6208,43.6,17.1,,-1.4,,0,28 min,Second pass
route-3,wgs_bank,6fe664c,route,detailed route on grt-5: 27699 / 7390 / 6535 / 1043 / 405 / 211 / 114 / 85 / 59 / 38 / 15 / 10 / 10 violations by iteration; not finished at the stop,,,,,,,,,2 h 40 min,Second pass
synth-11,wgs_bank,87a3741,synth,as synth-9 in an empty build folder,39359,,,,,,,,1 min,Third pass
synth-12,wgs_resv,87a3741,synth,as synth-10 in an empty build folder,46620,,,,,,,,1 min,Third pass
synth-13,wgs_top,87a3741,synth,partitions as stand-ins,14540,,,,,,,,1 min,Third pass
place-14,wgs_bank,87a3741,place,as place-12; port buffers behind scan_in and scan_en,45581,6518,42.9,0.0,0.000,,,,14 min,Third pass
place-15,wgs_resv,87a3741,place,as place-13; port buffers behind scan_in and scan_en,49034,5966,39.0,0.0,0.000,,,,10 min,Third pass
cts-10,wgs_bank,87a3741,cts,as cts-6; 7232 hold buffers; hold +4.9 ps,47426,7007,46.1,0.0,0.000,4.9,,,9 min,Third pass
cts-11,wgs_resv,87a3741,cts,gates cloned to 16 flops; 1804 hold buffers; hold +7.3 ps,,,,0.0,0.000,7.3,,,3 min,Third pass
grt-8,wgs_bank,87a3741,grt,no overflow; no repair: -250.7 ps and 1378 slew misses with global-route parasitics,54052,7340,48.3,-250.7,-26.785,,0,,21 min,Third pass
grt-9,wgs_resv,87a3741,grt,no overflow,,,,,,,0,,7 min,Third pass
route-4,wgs_resv,87a3741,route,detailed route 0 violations on 7 threads; 17.8 GB peak,,,,,,,,0,38 min,Third pass
signoff-7,wgs_resv,87a3741,signoff,whole run with --record: 24 passed; failed slack electrical (stale pending rows) goals (die area 16617 um2); open clocks (315 pins over 60 ps at TT),,6221,,6.1,,,,,10 min,Third pass
loop-2,wgs_resv,87a3741,route,make resv-loop on route-4: loop 118.2 ps into u_ledger.free[335]; worst path +6.1 ps,,,,6.1,,,,,1 min,Third pass
top-place-6,wgs_top,87a3741,place,partition views from their trees with clock tree path arcs at the port registers' mean,35536,4143,,0.0,0.000,,,,10 min,Third pass
cts-12,wgs_top,87a3741,cts,top registers at a mean of 618 ps (SS); 14630 hold buffers; hold +7.7 ps,36496,4339,,0.0,0.000,7.7,,,4 min,Third pass
grt-10,wgs_top,87a3741,grt,no overflow; no repair: -1188.7 ps with global-route parasitics (nets around u_resv; M7 at 0.34%),51028,5378,,-1188.7,-388.571,,0,,14 min,Third pass
route-5,wgs_bank,87a3741,route,detailed route killed by the out-of-memory killer after 32 min (21.6 GB) beside the top's route and a sign-off run,,,,,,,,,32 min,Third pass
cts-13,wgs_resv,9b8954a,cts,gates cloned to 8 flops (482 gates); 1556 hold buffers; hold +6.9 ps,,,,0.0,0.000,6.9,,,3 min,Third pass
grt-11,wgs_resv,9b8954a,grt,no overflow; +0.8 ps setup and +10.0 ps hold with global-route parasitics,51759,6324,41.4,0.8,0.000,10.0,0,,13 min,Third pass
route-7,wgs_bank,87a3741,route,detailed route restarted from grt-8; cut off with the machine at the end of its session; no result,,,,,,,,,,Third pass
synth-14,wgs_bank,332d496,synth,as synth-11 in an empty build folder (same cell count),39359,,,,,,,,1 min,Fourth pass
synth-15,wgs_resv,332d496,synth,as synth-12 in an empty build folder (same cell count),46620,,,,,,,,1 min,Fourth pass
synth-16,wgs_top,332d496,synth,partitions as stand-ins (same cell count as synth-13),14540,,,,,,,,1 min,Fourth pass
place-16,wgs_bank,332d496,place,as place-14 (same hold buffer count after the tree),,,,0.0,0.000,,,,14 min,Fourth pass
place-17,wgs_resv,332d496,place,as place-15,,,,0.0,0.000,,,,10 min,Fourth pass
cts-14,wgs_bank,332d496,cts,as cts-10: 7232 hold buffers,,,,0.0,0.000,,,,9 min,Fourth pass
cts-15,wgs_resv,332d496,cts,as cts-13: 1556 hold buffers,,,,0.0,0.000,,,,3 min,Fourth pass
grt-12,wgs_resv,332d496,grt,as grt-11: no overflow; +0.8 ps with global-route parasitics,,,,0.8,0.000,,0,,13 min,Fourth pass
route-8,wgs_resv,332d496,route,detailed route 0 violations on 7 threads in 37.6 min; 17.9 GB peak; finish report -44.9 ps against the flow's loop bound,51761,6324,41.4,,,,,0,38 min,Fourth pass
signoff-8,wgs_resv,332d496,signoff,whole run with --record on route-8: 25 passed; failed slack (setup -10.4 ps at cfg_valid_q into u_cfg gate enables; 4 endpoints); open clocks (37 of 5404 pins over 60 ps at TT; worst 99.5 ps) goals (die area),,6276,,-10.4,-0.019,,,,10 min,Fourth pass
vt-1,wgs_resv,332d496,route,threshold-voltage ECO on route-8 (make resv-vt-eco): 27 cells LVT to SLVT (28 swapped; 1 taken back for hold); setup -10.4 to +6.1 ps on the final SPEF; no wire changed,,,,6.1,0.000,,,,10 min,Fourth pass
signoff-9,wgs_resv,332d496,signoff,whole run with --record on vt-1: 26 passed; open clocks (37 of 5404 pins over 60 ps at TT; worst 99.5 ps) goals (die area 16617 um2); power 16.4 mW,,6276,,6.1,,,,,12 min,Fourth pass
loop-3,wgs_resv,332d496,route,make resv-loop LOOP_VARIANT=vt: loop 105.1 ps into u_ledger.free[335]; worst path +6.1 ps,,,,6.1,,,,,1 min,Fourth pass
top-place-7,wgs_top,332d496,place,partition views from their trees (bank cts-14; wgs_resv cts-15),,,,1.1,0.000,,,,10 min,Fourth pass
cts-16,wgs_top,332d496,cts,12535 hold buffers; hold +10 ps margin met; setup WNS 0,,,,0.0,0.000,,,,5 min,Fourth pass
grt-13,wgs_bank,332d496,grt,repair at global route: no overflow; setup -239.8 to +0.2 ps then hold repair (46 min) left -28.7 ps against its 10 ps margin and setup at -117.7 ps; 16 setup and 2 hold endpoints; 60 slew misses,54000,,,-117.7,-0.406,-28.7,0,,1 h 22 min,Fourth pass
grt-14,wgs_top,332d496,grt,partitions typed CORE for the global route: no overflow; M7 at 2.16% (from 0.34%); setup repair -384.1 to +0.02 ps; hold repair stopped after 100 of 1472 endpoints (about 13 s an iteration),,,,0.0,,,0,,40 min,Fourth pass
grt-15,wgs_top,a84bba7,grt,setup-only repair at global route: no overflow; setup -384 to +0.1 ps in repair and -17.9 ps in the stage report (2 endpoints); hold -58.7 ps on 804 endpoints; 269 slew misses,,,,-17.9,-0.031,-58.7,0,,46 min,Fourth pass
route-9,wgs_bank,332d496,route,detailed route on grt-13: 0 violations after 17 reports on 8 threads (30887 / 9236 / 7853 / 1416 / 714 / 460 / 317 / 262 / 226 / 167 / 126 / 114 / 19 / 1 / 1 / 1 / 0); 22.3 GB peak; first bank routed clean,,,,,,,,0,1 h 38 min,Fourth pass
vt-2,wgs_bank,332d496,route,threshold-voltage ECO on route-9 (make bank-vt-eco): 1424 cells LVT to SLVT in 7 rounds; setup -107.7 ps (TNS -12.6 ns) to -23.2 ps (TNS -68 ps) on the final SPEF; hold -26.3 ps unchanged; no wire changed,,,,-23.2,-0.068,-26.3,,,12 min,Fourth pass
signoff-10,wgs_bank,332d496,signoff,whole run with --record on vt-2: 25 passed incl. DRC LVS routing mutants IR goals (die area 28382 um2); failed slack (setup -23.2 ps on 12 endpoints; hold -26.3 ps on one scan input) clocks (430 of 9138 pins over 60 ps at TT behind gates cloned to 16 flops; port skew 113.7 ps at SS) electrical (102 slew pins at SS); power 49.2 mW,,7505,,-23.2,-0.068,-26.3,,0,55 min,Fourth pass
route-10,wgs_top,a84bba7,route,detailed route on grt-15 on 6 threads: 0 violations after 51 reports (14935 / 1459 / 903 / 13 / 8 / 5 ... then 1 from the 12th to the 50th); 37.4 GB peak; first top routed,,,,,,,,0,2 h 33 min,Fourth pass
checks-1,all,a84bba7,signoff,own checks on the handed-off final netlists (bank vt-2; wgs_resv vt-1; top route-10): make scan-shift PASS on every level (bank 2 chains in 91 s; wgs_resv 2 x 2702 flops in 12 s; top in 22 s); make reset-sim PASS on every level (0 control output bits X),,,,,,,,,4 min,Fourth pass
flat-1,all,a84bba7,signoff,make flat-timing on the handed-off finals (bank vt-2; wgs_resv vt-1; top route-10) in 3 sessions of about 7 GB: FAIL; slow func setup -103.4 ps (TNS -1.21 ns; u_steer.wr_data into u_bank3 lane_data); hold -43.5 ps (slow) -36.3 (typical) -45.3 (fast; TNS -13.7 ns); port skew 198.1 ps at u_bank0/rd_data against 30 ps planned; 0 unconstrained and 0 unannotated,,,,-103.4,-1.206,-45.3,,,20 min,Fourth pass
levels-1,all,a84bba7,signoff,make level-figures on the handed-off finals: FAIL; utilization (as the plan defines it) bank 49.86% and wgs_resv 41.36% against 45% and 46% +/- 1.5; channels 12.000 / 11.928 / 12.000 / 12.000 / 12.000 um pass; SLVT share top 3.02% bank 12.12% wgs_resv 7.50% design 10.16% pass,,,,,,,,,3 min,Fourth pass
signoff-11,wgs_top,a84bba7,signoff,whole run with --record on route-10 (8 cores): passed lock size structure design equiv placement grid parasitics corners coverage bench rtl gatesim power exceptions sdc mutants routing; failed crossings (names; passes with --only after the configuration fix) slack (setup -4.5 ps; hold -43.5 ps) clocks (port skew 183.8 ps) electrical (349 slew pins at SS) constrained (rcmd_node[5]) macros (tree-stage bank abstract) ir (5.39%) lvs (4 shorts); drc had judged 322 windows after 40 min and had not ended when the session stopped; so the run has no verdict line and recorded no figures,,5503,,-4.5,-0.007,-43.5,,,1 h 18 min (stopped in drc),Fourth pass
synth-17,wgs_top,c0d6328,synth,fifth pass: the partitions' final abstracts and views (bank vt-2; wgs_resv vt-1),,,,,,,,,1 min,Fifth pass
cts-17,wgs_top,c0d6328,cts,hold repair against the routed clock: 3455 registers given up to 113.7 ps more hold uncertainty; repair from -179.0 ps on 5476 endpoints stopped at the buffer limit (21987 buffers; RSZ-0060) at -32.6 ps; stage stopped,,,,,,,,,,Fifth pass
cts-18,wgs_top,75ae5d2,cts,hold repair on placement's estimate (WGS_HOLD_FROM_ROUTE = 0): 12780 hold buffers; hold +7.3 ps; setup -7.0 ps (after detailed placement -41.7 ps),,,,-7.0,,7.3,,,,Fifth pass
grt-17,wgs_top,75ae5d2,grt,no overflow; M2 31.2% M3 17.0% M4 24.8% M5 8.6% M6 10.7% M7 2.2%; repair buffered 1836 nets (29 min); setup -21.2 ps on 2 endpoints (u_steer.wr_data into u_bank3/wr_data[21]); hold -73.7 ps at FF; 19 slew misses (grt-15: 269),,,,-21.2,-0.065,-73.7,0,,42 min,Fifth pass
route-12,wgs_top,75ae5d2,route,detailed route on grt-17 on 6 threads: 14252 violations after the first iteration (29 min 53 s); cut off with the machine at the end of its session; no result,,,,,,,,,,Fifth pass
cts-19,wgs_resv,75ae5d2,cts,clock gates cloned to 8 flops within 20 um (686 gates in place of 480); from place-17,,,,,,,,,,Fifth pass
grt-16,wgs_resv,75ae5d2,grt,no overflow; 2 clock pins over 60 ps at TT with global-route parasitics (runs/probes/clock_slew_tt.tcl; 39 on grt-12),,,,,,,0,,,Fifth pass
route-11,wgs_resv,75ae5d2,route,detailed route 0 violations in 7 iterations on 7 threads; 18.1 GB peak; before the ECO setup -6.7 ps on 8 endpoints (cfg_wdata_q[9] into a cloned gate's enable) and hold +7.0 ps,,,,-6.7,,7.0,,0,26 min,Fifth pass
vt-3,wgs_resv,75ae5d2,route,threshold-voltage ECO on route-11: 34 cells LVT to SLVT (none taken back); setup +15.5 ps and hold +7.0 ps on the final SPEF; abstract the same as the fourth pass's line for line,,6329,,15.5,0.000,7.0,,,,Fifth pass
signoff-12,wgs_resv,75ae5d2,signoff,whole run with --record on vt-3: SIGNOFF FAIL on a stale pending row only (clocks passed and still had its row); open goals (die area 16617 um2); power 16.8 mW; setup +15.5 ps; hold +7.0 ps,,6329,,15.5,,7.0,,,10 min,Fifth pass
signoff-13,wgs_resv,75ae5d2,signoff,whole run with --record on vt-3 after the clocks row was removed; cut off with the machine at the end of its session; no verdict,,,,,,,,,,Fifth pass
cts-20,wgs_bank,75ae5d2,cts,variant: clock gates cloned to 8 flops within 20 um (1435 gates in place of 719); setup -819.9 ps before repair and -122.0 ps after (cts-14: -628.5 and 0.0); 6782 hold buffers; hold +4.8 ps; its global route stopped,,,,-122.0,,4.8,,,,Fifth pass
cts-21,wgs_bank,75ae5d2,cts,variant: clock gates cloned to 16 flops within 20 um (1092 gates); setup -763.6 ps and hold -72.9 ps before repair; cut off with the machine at the end of its session; no result,,,,,,,,,,Fifth pass
synth-18,wgs_bank,75ae5d2,synth,as synth-14 in an empty build folder after the machine was replaced (same cell count),39359,,,,,,,,1 min,Rebuild
synth-19,wgs_resv,75ae5d2,synth,as synth-15 in an empty build folder (same cell count),46620,,,,,,,,1 min,Rebuild
place-18,wgs_bank,75ae5d2,place,as place-16,,,,0.0,0.000,,,,8 min,Rebuild
place-19,wgs_resv,75ae5d2,place,as place-17,,,,0.0,0.000,,,,6 min,Rebuild
cts-22,wgs_bank,75ae5d2,cts,as cts-14: 25 gates cloned into 598 more; 7232 hold buffers,,,,0.0,0.000,,,,7 min,Rebuild
cts-23,wgs_resv,75ae5d2,cts,as cts-19: 686 gates; 1239 hold buffers,,,,,,,,,2 min,Rebuild
grt-18,wgs_bank,75ae5d2,grt,global route stopped with 4 edges over capacity by one track each after 30 extra iterations (M3 1; M5 2; M6 1; beside the SRAM rows) where grt-13 had none; GRT-0116,,,,,,,4,,23 min,Rebuild
grt-19,wgs_resv,75ae5d2,grt,as grt-16: no overflow,,,,,,,0,,6 min,Rebuild
route-13,wgs_resv,75ae5d2,route,as route-11: 0 violations in 7 iterations on 7 threads (14211 / 2364 / 1710 / 85 / 1 / 1 / 0); 18.2 GB peak,,,,,,,,0,26 min,Rebuild
vt-4,wgs_resv,75ae5d2,route,as vt-3: 34 cells LVT to SLVT; setup -6.7 to +15.5 ps; hold +7.0 ps,,6329,,15.5,0.000,7.0,,,3 min,Rebuild
signoff-14,wgs_resv,75ae5d2,signoff,whole run with --record on vt-4 (6 cores): SIGNOFF OPEN; 27 passed incl. slack clocks electrical DRC LVS routing IR mutants; open goals (die area 16617 um2); figures equal to signoff-12's,,6329,,15.5,,7.0,,0,13 min,Rebuild
top-place-8,wgs_top,c7c648a,place,probe on the partitions' tree-stage views (bank cts-22; wgs_resv cts-23): after detailed placement +4.7 ps and fast hold -10.2 ps; no buffer on a clock net in global placement resize or detailed placement,,,,4.7,0.000,-10.2,,,9 min,Rebuild
cts-25,wgs_top,c7c648a,cts,probe on top-place-8: the tree's long-wire repair put 41 buffers on 25 clock nets; 4755 clk registers spread 222.0 ps at SS (placement parasitics); 13333 hold buffers; hold +8.3 ps,,,,0.0,0.000,8.3,,,2 min,Rebuild
cts-26,wgs_top,c7c648a,cts,probe: buffers every 60 um and no long-wire repair: 9 buffers from the root in place of 12; setup -355.7 ps before repair (cts-25: -110.0); stopped in repair,,,,-355.7,,,,,,Rebuild
cts-27,wgs_top,c7c648a,cts,probe: two levels of sink clustering: the same tree as cts-25 buffer for buffer,,,,0.0,0.000,,,,2 min,Rebuild
cts-28,wgs_top,c7c648a,cts,probe: leaf clusters of at most 12 sinks within 30 um: 23 long wires (35 buffers); spread 221.7 ps; 12798 hold buffers; hold +7.3 ps,,,,0.0,0.000,7.3,,,2 min,Rebuild
cts-24,wgs_bank,c7c648a,cts,variant as cts-21: gates cloned to 16 flops within 20 um (1092 gates); setup -763.6 ps before repair and -88.9 ps after (cts-22: 0.0); 6025 hold buffers; hold -1.7 ps against its 10 ps margin; not taken,,,,-88.9,,-1.7,,,,Rebuild
cts-29,wgs_top,c7c648a,cts,probe: clock regions of 40 um (195 region buffers): 169 ps of spread; region trees within 9 ps but their means over 179 ps; 201 delay buffers from the tree builder; 11305 hold buffers,,,,0.0,0.000,,,,3 min,Rebuild
cts-30,wgs_top,c7c648a,cts,probe: regions and balance chains (1097 BUFx2) with the gates inside the regions: 94.6 ps of spread (u_egress 90.9 ps behind its gates); 11091 hold buffers,,,,-1.3,,,,,3 min,Rebuild
cts-31,wgs_top,c7c648a,cts,probe: regions and balance chains (1731 BUFx2) with each gate a group: 36.3 ps of spread; registers at 998 ps mean; hold -120.5 ps before repair (input ports: 5% derates on about 1 ns of latency); 14201 hold buffers,,,,-1.9,,,,,4 min,Rebuild
cts-32,wgs_top,c7c648a,cts,probe: as cts-31 with -delay_buffer_derate 0: 287 delay buffers from the tree builder all the same; no change,,,,,,,,,4 min,Rebuild
cts-33,wgs_top,c7c648a,cts,probe: as cts-31 with -no_insertion_delay: groups 485 to 744 ps before balancing; 2845 BUFx2; 44.6 ps of spread; registers at 786 ps mean; 11896 hold buffers; setup -6.2 ps after repair; taken for the top,,,,-6.2,,,,,4 min,Rebuild
top-place-9,wgs_top,e6d4fdb,place,probe on the tree-stage views as top-place-8 (make top-cts reran synthesis and placement),,,,,,,,,12 min,Rebuild
cts-34,wgs_top,e6d4fdb,cts,probe: the committed regions and chains on top-place-9: 189 regions; groups 506.8 to 904.7 ps with the banks latest; 4450 BUFx2; spread 75.0 ps; registers at 952.8 ps mean; 11675 hold buffers; hold -6.7 ps after legalization,,,,0.0,0.000,-6.7,,,5 min,Rebuild
cts-35,wgs_top,e6d4fdb,cts,probe: as cts-34 with the partitions moved up the tree by 34 levels in all: 2293 BUFx2; spread 37.2 ps; registers at 849.0 ps mean; 9238 hold buffers; hold +6.0 ps; taken for the top,,,,0.0,0.000,6.0,,,6 min,Rebuild
loop-4,wgs_resv,6494eba,route,make resv-loop on vt-4: loop 110.5 ps into u_ledger.free[83] from u_ledger.free[142],,,,,,,,,1 min,Rebuild
checks-2,wgs_resv,6494eba,signoff,make scan-shift and reset-sim on vt-4: PASS (2 chains of 2702 flops in 9 s; 0 control output bits X in 8 s),,,,,,,,,1 min,Rebuild
grt-20,wgs_top,6494eba,grt,probe on cts-35 (tree-stage views): no overflow (M2 30.0% M3 16.8% M4 25.3% M5 8.1% M6 11.0% M7 2.2%); with global-route parasitics the registers spread over 140.3 ps (37.2 at the tree stage); setup -254.2 to -173.4 ps after repair on 3 endpoints (u_steer.wr_data[995] into u_bank0: 636.6 ps on one net); hold -36.4 ps (grt-17: -73.7),,,,-173.4,-0.323,-36.4,0,,54 min,Rebuild
grt-21,wgs_bank,c7c648a,grt,as grt-18 with -allow_congestion: 4 single-track overflows left to the detailed router; repair took setup to +0.5 ps and hold to -1.3 ps against its 10 ps margin (RSZ-0064; 1 hold buffer; grt-13: -117.7 and -28.7),,,,0.5,,-1.3,4,,1 h 11 min,Rebuild
route-14,wgs_bank,c7c648a,route,detailed route on grt-21: 0 violations after 17 reports on 8 threads (30083 / 9078 / 7762 / 1670 / 835 / 588 / 317 / 257 / 220 / 164 / 111 / 28 / 15 / 15 / 1 / 1 / 0); 22.5 GB peak; setup -143.4 ps (TNS -7.81 ns) and hold -1.2 ps on the final SPEF,,,,-143.4,-7.811,-1.2,,0,1 h 19 min,Rebuild
vt-5,wgs_bank,c7c648a,route,threshold-voltage ECO on route-14: 870 cells LVT to SLVT in 9 rounds; setup -143.4 to -49.4 ps (TNS -0.144 ns; u_read.read_row[3] into u_sram2's address); hold -1.3 ps; no wire changed,,,,-49.4,-0.144,-1.3,,,10 min,Rebuild
checks-3,wgs_bank,6494eba,signoff,make scan-shift and reset-sim on vt-5: PASS (2 chains; 4569 shift cycles in 27 s; 0 control output bits X in 9 s),,,,,,,,,1 min,Rebuild
levels-2,all,6494eba,signoff,make level-figures-bank and level-figures-resv on vt-5 and vt-4 (the top is not rebuilt yet): bank 7581.7 um2 of cells over 15206.1 um2 (49.86%) with 5984 of 53233 cells SLVT (11.2%); wgs_resv 6377.5 over 15290.0 um2 (41.71%) with 3776 of 50063 SLVT (7.5%),,,,,,,,,1 min,Rebuild
signoff-15,wgs_bank,6494eba,signoff,whole run with --record on vt-5 (6 cores): SIGNOFF OPEN; 25 passed incl. DRC LVS routing IR (0.53%) mutants goals; open slack (setup -49.4 ps on 9 endpoints; hold -1.3 ps on one scan input) clocks (463 clock pins over 60 ps at TT; port skew 111.9 ps) electrical (71 slew pins at SS),,7505,,-49.4,-0.144,-1.3,,0,40 min,Rebuild
synth-20,wgs_top,6494eba,synth,the top again from an empty work area on the partitions' final views (bank vt-5; wgs_resv vt-4),,,,,,,,,1 min,Rebuild
top-place-10,wgs_top,6494eba,place,after detailed placement setup -37.4 ps (TNS -60.1 ps) and fast hold -5.3 ps,,,,-37.4,-0.060,-5.3,,,8 min,Rebuild
cts-36,wgs_top,6494eba,cts,clock regions and chains on the final views: 220 regions; groups 502.3 to 906.1 ps (u_bank3 latest); banks moved up 11 levels and the latest group then at 874.0 ps; 4006 BUFx2; groups 858.1 to 904.7 ps after legalization; 11392 hold buffers; setup -29.5 ps and hold -9.8 ps after legalization,,,,-29.5,,-9.8,,,5 min,Rebuild
grt-22,wgs_top,6494eba,grt,global route on cts-36: no overflow (M2 30.4% M3 17.0% M4 25.5% M5 8.3% M6 11.4% M7 2.3%); repair buffered 1447 nets and took setup from -288.6 ps on 175 endpoints (u_bank3/wr_data) to -15.4 ps in its own table; with global-route parasitics setup -39.8 ps (TNS -0.128 ns) and hold -34.4 ps at FF (grt-17: -21.2 and -73.7); registers spread over 145.8 ps; detailed route not started,,,,-39.8,-0.128,-34.4,0,,58 min,Rebuild
cts-37,wgs_top,6494eba,cts,probe on top-place-10: as cts-36 with WGS_BALANCE_ISOLATE = 1 (a buffer beside the upper net's driver for each partition): latest group 853.5 ps after the moves (874.0); 3858 BUFx2; registers spread 59.0 ps at 852.3 ps mean; 11121 hold buffers; setup -30.1 ps and hold -3.0 ps after legalization; left off,,,,-30.1,,-3.0,,,6 min,Rebuild
route-15,wgs_top,8f0bf6a,route,detailed route on grt-22 on 6 threads: 0 violations after 12 reports (16776 / 1731 / 1140 / 24 / 7 / 4 / 3 / 3 / 1 / 1 / 1 / 0); 22.5 GB peak (37.4 GB in route-10); with extracted parasitics setup -16.5 ps (TNS -0.066 ns) and hold -97.1 ps at FF (se3_data[267] into u_ingress3.record[267]),54316,6036.6,,-16.5,-0.066,-97.1,,0,1 h 58 min,Rebuild
vt-6,wgs_top,ddf4912,route,threshold-voltage ECO on route-15 with its hold pass (make top-vt-eco): 28 cells LVT to SLVT took setup from -16.5 to +2.4 ps; hold with scan_en and test_mode free -97.1 ps on 916 endpoints to -77.5 ps on 626 after 9688 cells one flavour slower (LVT to RVT or SLVT to LVT) in 4 rounds with none taken back for setup; no wire changed; the worst hold is a late capture clock (region 168 behind clkbuf_leaf_44_clk at 595.3 ps against 418.9 ps at the launch reference),54316,6036.6,,2.4,0.000,-77.5,,,25 min,Rebuild
checks-4,wgs_top,ffac4bc,signoff,make scan-shift and reset-sim LEVEL=wgs_top on vt-6: PASS (16 chains; 2702 shift cycles in 21 s; 0 control output bits X in 62 s),,,,,,,,,2 min,Rebuild
levels-3,all,ffac4bc,signoff,make level-figures on the handed-off finals (bank vt-5; wgs_resv vt-4; top vt-6): FAIL on the partitions' utilization as before (49.86% and 41.71%); channels 12.000 / 11.928 / 12.000 / 12.000 / 12.000 um pass; SLVT share top 3.28% (1450 of 44205) bank 11.24% wgs_resv 7.54% design 9.49% (29162 of 307200) pass,,,,,,,,,2 min,Rebuild
eco-2,wgs_resv,ddf4912,route,probe (runs/probes/eco_hold_incremental.tcl) on wgs_resv's base route with a hold margin of 8 ps on 2 threads: 21 hold buffers with every other cell locked; 42 nets touched and 358 guides kept for the detailed router; its first pass still walked the whole layout and reached 13.8 GB at 20% (the probe's cap was 16 GB); stopped; the top does not take an incremental ECO on this machine,,,,,,,,,25 min,Rebuild
vt-7,wgs_resv,ddf4912,route,probe of vt_eco.tcl's hold pass on wgs_resv's base route with a hold margin of 12 ps: the setup pass as vt-4 (34 cells to SLVT; +15.5 ps); hold 7.0 to 12.0 ps with scan ports free after 619 cells one flavour slower; setup then +6.2 ps; not handed off,,,,6.2,0.000,12.0,,,5 min,Rebuild
route-16,wgs_top,ffac4bc,route,probe (runs/probes/top_clock_arrival.tcl with PROBE_SPEF) on vt-6 at SS with extracted parasitics: the top's 4755 clk registers at 745.2 to 912.6 ps (spread 167.4 ps; u_pt_stage2 earliest; u_steer.wr_data and u_ingress3 latest); the 220 regions' means spread over 166.2 ps and the widest inside one region is 17.2 ps; partition clock pins 513.6 to 559.7 ps,,,,,,,,,3 min,Rebuild
signoff-16,wgs_top,ffac4bc,signoff,whole run with --record on vt-6 (12 cores; 56 min): SIGNOFF FAIL only on three pending rows whose checks now pass (macros lvs constrained; rows removed); 21 passed incl. DRC (524 of 2618 windows) routing equiv gatesim power mutants sdc goals; open slack (setup +2.4 ps; hold -42.7 ps at FF on 494 endpoints) clocks (port skew 83.2 ps) electrical (39 slew pins at SS; worst 701.2 ps) ir (VDD 3.58% VSS 4.65%) levels (the partitions OPEN),54316,5741.9,,2.4,0.000,-42.7,,0,56 min,Rebuild
flat-2,all,ffac4bc,signoff,make flat-timing LEVELS_JOBS=2 on the handed-off finals (bank vt-5; wgs_resv vt-4; top vt-6): FAIL; slow func setup -122.0 ps (TNS -2.47 ns; u_steer.wr_data[986] into u_bank0 lane_data); hold -23.1 ps (slow) -23.2 (typical) -53.5 (fast; TNS -13.3 ns); port skew 148.9 ps at u_bank2/wr_data[939] (steering register at 857.5 ps and lane register at 708.7 ps); 0 unconstrained and 0 unannotated,,,,-122.0,-2.474,-53.5,,,31 min,Rebuild
signoff-17,wgs_top,ffac4bc,signoff,signoff run --only macros constrained lvs on vt-6 with the three pending rows removed: macros 11 of 11 constrained 19 of 19 and lvs 7 of 7 pass (SIGNOFF PARTIAL as --only gives),,,,,,,,,19 min,Rebuild
route-17,wgs_top,ffac4bc,route,probe (runs/probes/top_clock_vt.tcl) on vt-6 at SS with extracted parasitics: each clock region's private chain to SLVT where its mean is over 10 ps later than the regions' mean (817.6 ps) and to RVT where it is earlier (1134 and 1168 cells): region means 745.2 to 911.4 ps became 762.6 to 915.4 ps (spread 166.2 to 152.8 ps); setup +2.4 to -65.0 ps and func hold -77.5 to -111.4 ps; not taken,,,,-65.0,,-111.4,,,6 min,Rebuild
route-18,wgs_resv,9637a0a,route,make resv-handoff in an empty build folder on a replaced machine (7 threads): detailed route 0 violations as route-13; threshold-voltage ECO as vt-4 (34 cells LVT to SLVT; setup -6.7 to +15.5 ps; hold +7.0 ps),,,,15.5,0.000,7.0,,0,50 min,Rebuild on a replaced machine
route-19,wgs_bank,9637a0a,route,make bank-handoff in an empty build folder on a replaced machine (8 threads): global route 1 h 15 min from synthesis; detailed route 0 violations after 17 reports in 1 h 9 min; setup -143.4 ps (TNS -7.81 ns) and hold -1.2 ps as route-14; threshold-voltage ECO as vt-5 (870 cells LVT to SLVT in 9 rounds; setup -49.4 ps; hold -1.3 ps),,,,-49.4,-0.144,-1.3,,0,2 h 36 min,Rebuild on a replaced machine
signoff-18,wgs_resv,9637a0a,signoff,whole run with --record on route-18: SIGNOFF OPEN; 27 passed incl. slack clocks electrical DRC (36 of 180 windows) LVS routing IR mutants; open goals (die area 16617 um2); figures equal to signoff-14's (runs/signoff.csv unchanged); worst paths in runs/excerpts/signoff-18_wgs_resv.txt,,6329.4,,15.5,,7.0,,0,8 min,Rebuild on a replaced machine
signoff-19,wgs_bank,9637a0a,signoff,whole run with --record -j 14 on route-19: SIGNOFF OPEN; 25 passed incl. DRC LVS routing IR mutants goals; open slack (setup -49.4 ps on 9 endpoints into u_sram2's write data; hold -1.3 ps on one scan input) clocks electrical (71 slew pins at SS); figures equal to signoff-15's (runs/signoff.csv unchanged); worst paths in runs/excerpts/signoff-19_wgs_bank.txt,,,,-49.4,,-1.3,,0,25 min,Rebuild on a replaced machine
synth-21,wgs_resv,9efe55f,synth,A0 (make resv-synth) on 2 threads for comparison with B0; repeats synth-19 (46620 with the SRAMs),46618,5409.5,,,,,,,3.5 min,B0 RTL
synth-22,wgs_resv,9efe55f,synth,B0 (make b0-synth: eco/b0_rtl.patch on a copy of rtl/) on 2 threads; 5396 flops against A0's 5386; the added logic alone maps to 170 cells (runs/probes/b0_delta.tcl),46249,5388.7,,,,,,,3.7 min,B0 RTL
signoff-20,wgs_resv,9efe55f,signoff,--only design;bench on A0 with 2 cores: 12 of 12 bench runs pass,,,,,,,,,3.7 min,B0 RTL
signoff-21,wgs_resv,9efe55f,signoff,--only design;bench with signoff/wgs_resv_b0.toml on the B0 copy with 2 cores: 11 of 12 bench runs pass with A0's output; registers fails (GUARD reads 0000000f after the bench writes ones to it),,,,,,,,,3.7 min,B0 RTL
synth-23,wgs_resv,4dbbc35,synth,descriptor lock-in fix in an empty work area (2 threads): 5502 flops against 5386; the previous RTL gives synth-19's 46620 cells in the same setting,47291,6179.6,,,,,,,3 min,Record output rate
place-20,wgs_resv,86070c2,place,second floorplan 91 x 163.62 um (core 598 rows); PLACE_DENSITY 0.52; spares 6 x 12; reservation loop bound 961 ps on 384 registers,,,,0.0,,,,,,Sixth pass
cts-38,wgs_resv,86070c2,cts,scan chains restitched along the tree's leaves (820 steps between leaves for 5404 flops); 96 gates cloned into 426 more within 20 um; 587 hold buffers (1239 in the fifth pass): 225 on inputs 362 inside,,6265.5,46.0,,,,,,,Sixth pass
route-20,wgs_resv,86070c2,route,"detailed route on 7 threads after grt-24 (incremental repair, setup 0.102 ns at the end of global route); 0 violations",49211,,,,,,,0,49 min,Sixth pass
vt-8,wgs_resv,86070c2,vt,vt_eco with the setup target in ps (5 ps): routed -30.1 ps TNS -1036 ps; 485 cells to SLVT 12 taken back; +25.7 ps; hold 6.8 ps,49211,6279.6,46.1,25.7,0,6.8,,0,,Sixth pass
signoff-22,wgs_resv,86070c2,signoff,whole run -j 4 on route-20/vt-8 from a checkout at 86070c2 (RTL before the lock-in fix): SIGNOFF FAIL only on goals (the pending die-area row now has nothing under it: 14889 um2) and record (die and core area against the recorded first-pass figures; run without --record); 27 passed incl. slack clocks electrical DRC LVS routing IR equiv gatesim mutants,,6219.7,,25.7,,6.8,,0,36 min,Sixth pass
place-21,wgs_bank,d11afc2,place,second floorplan 180 x 163.62 um; 40.4% placed (6567 um2 over 16262 um2),,6567,40.4,,,,,,,Sixth pass
cts-39,wgs_bank,d11afc2,cts,gates cloned to 16 flops within 20 um (52 gates into 1050 more) and scan restitched along the tree (1435 steps between leaves): -791.8 ps after the tree on the clones' enable nets; repair stopped at -118.7 ps; stopped,,,,-791.8,-458.5,,,,,Sixth pass
cts-40,wgs_bank,86070c2,cts,as cts-39 with the enable nets repaired for slew cap and fanout after cloning (389 buffers in 37 nets): -226.2 ps after the tree; setup repaired to 0.0 ps; repair reported 1800 hold buffers for 1999 endpoints and the database holds 3495 hold-named cells (level figures: 1611 on inputs for 1536 ends and 1884 inside 3.9% of 48762 cells); the fifth pass's repair reported 7232; hold +1.34 ps,,,,0.0,0,1.3,,,,Sixth pass
top-place-11,wgs_top,93d9bcd,place,second top floorplan 868 x 251.16 um on stand-in views; slow WNS +41.0 ps,,,,41.0,,,,,,Sixth pass
top-place-12,wgs_top,1ff4ccc,place,"second top floorplan on the partitions' tree-stage views (bank cts-40, wgs_resv cts-38): slow WNS -5.7 ps; fast hold -14.8 ps before the tree",,,,-5.7,,-14.8,,,,Sixth pass
cts-41,wgs_top,1ff4ccc,cts,"first pass's clock (regions, tree builder above, balance chains): groups 751.4 to 1057.2 ps before balancing (latest the banks); 4695 balance buffers, 1245.8 to 1317.5 ps after legalization; 17036 hold buffers; -10.96 ps setup -15.92 ps hold after repair",,,,-11.0,,-15.9,,,,Sixth pass
grt-23,wgs_top,1ff4ccc,grt,"global route on cts-41, 30 extra iterations: 51 overflows from iteration 10 on, all in the tiles at y 215.46 to 216.03 under the partition row's north edge (216.06), at rd_data rel_ desc_data pins; stopped",,,,,,,51,,,Sixth pass
cts-42,wgs_top,d8bc5e5,probe,"runs/probes/top_clock_trunk.tcl on top-place-12: clock trunk with the tree builder on the clock net and the regions only; groups 288.2 to 601.2 ps before balancing; 3540 balance buffers, 670.3 to 736.2 ps after legalization. With the trunk's nets also built by the tree builder a group lost its arrival (-inf) and the banks came at 692 ps; dropped",,,,,,,,,,Sixth pass
cts-43,wgs_top,d8bc5e5,cts,"tree stage with the clock trunk (make top-cts on top-place-12's placement): groups 288.2 to 601.2 ps before balancing; 3540 balance buffers, 670.3 to 736.2 ps after legalization; setup repaired to 0.0 ps; 10740 hold buffers for 2716 endpoints (17036 in cts-41); hold -5.35 ps after repair; level figures: 7795 on inputs for 2347 ends (3.3 an end against 2) 3 between levels and 2942 inside (7.0% of 42043 cells against 5%); no global route (the partitions change height)",,,,0.0,0,-5.4,,,,Sixth pass
grt-25,wgs_bank,86070c2,grt,global route on cts-40 (180 x 163.62 um) with incremental repair: setup repair stood at -103.0 ps on lane_data[51] (input port to the lane register) for most of its 68 min; ended at -88.6 ps; hold repaired to +5.7 ps with 15 more buffers,,,,-88.6,,5.7,,,1 h 40 min,Sixth pass
cts-44,wgs_resv,d8bc5e5,cts,rebuild with the descriptor lock-in fix at 91 x 163.59 um (597 rows): scan restitched along the tree (819 steps between leaves for 5520 flops); 596 hold buffers,,,,,,,,,,Sixth pass
route-21,wgs_resv,d8bc5e5,route,detailed route on 7 threads beside the bank's route; 0 violations,49648,,,,,,,0,,Sixth pass
vt-9,wgs_resv,d8bc5e5,vt,"routed -26.9 ps TNS -362.9 ps; 90 cells to SLVT 2 taken back; +12.5 ps; hold 8.1 ps; level figures: 46.7% (6349 um2 over 13596 um2), SLVT 8.1%, hold cells 378 for 292 input ends and 259 inside (0.5%)",49648,6349.1,46.7,12.5,0,8.1,,0,,Sixth pass
signoff-23,wgs_resv,d8bc5e5,signoff,"whole run with --record -j 7 on route-21/vt-9 (lock-in fix, 91 x 163.59 um): SIGNOFF PASS, 28 passed incl. slack (setup +12.5 ps hold +8.1 ps) clocks electrical DRC LVS routing IR equiv rtl gatesim coverage mutants goals (die area 14887 um2); runs/signoff.csv recorded; worst paths in runs/excerpts/signoff-23_wgs_resv.txt",,6289.3,,12.5,,8.1,,0,34 min,Sixth pass
route-22,wgs_bank,86070c2,route,"detailed route on grt-25 (180 x 163.62 um, 8 threads), 25 iterations: 32168 violations at the first, 9 left; routed setup -99.7 ps (TNS -10.6 ns, 433 ends), hold +3.4 ps; the outline is the old height, so the database serves as a probe only",53654,,,-99.7,-10.6,3.4,,9,3 h 50 min,Seventh pass
vt-10,wgs_bank,86070c2,vt,"vt_eco on route-22: 1331 cells to SLVT; -72.7 ps TNS -0.20 ns on 10 ends, all wr_data to lane_data: wr_data[51] at the south edge reaches lane_data[51] placed 73 um north at its loads through 200 ps of wire; port registers at SS 199.4 / 267.5 / 400.4 ps (earliest / mean / latest) against 309.3 ps for all registers: 1099 input registers 20 to 60 ps early (ungated), rd_data behind the output gate up to 116 ps late behind a 155 ps leaf buffer on an 85 fF tree net",53654,,,-72.7,-0.20,3.4,,9,,Seventh pass
place-30,wgs_bank,e8f4ca2,place,"180 x 163.59 um with port registers beside their pins (port_registers.tcl): 1161 moved with 1252 cells between, 219 kept where their pins face the upper SRAM row; a first try that also moved those failed legalization (DPL-0036 at u_read.rd_data[239]); placed WNS 0.0 ps after repair",,,,0.0,,,,,35 min,Seventh pass
cts-45,wgs_bank,e8f4ca2,cts,"tree on place-30 with balance_ports.tcl: port registers 258.2 to 398.1 ps against a mean of 314.5 ps at SS before, 304.0 to 398.1 against 319.3 after 128 delay buffers (272 of 1381 over 15 ps, the late ones untouched); -387.5 ps after the tree, repaired to 0.0 ps; 5801 hold buffers for 1722 ends (3.4 an end against 2) with the input registers now at the mean; hold +3.9 ps; stopped at global route to free the HB delay cells for hold repair",,,,0.0,0,3.9,,,43 min,Seventh pass
cts-46,wgs_bank,3f8c31d,cts,"as cts-45 with the HB delay cells free for hold repair after the tree: 2314 hold cells in the database (all HB4xp67) for 1724 ends against 5801 buffers (the repair's last message says 10; RSZ-0064 within the 10 ps margin); setup -4.35 ps and hold +4.63 ps after repair; views from this stage: port registers 235.1 / 294.5 / 364.2 ps at SS (earliest / mean / latest, without the clock port's driving cell); level figures: 1729 hold cells for 1729 input ends (1.0 an end), 585 inside (1.2% of 47807 cells), 45.3% utilization (7339 um2 over 16214 um2), SLVT 10.9%",47807,7338.8,45.3,-4.4,,4.6,,,46 min,Seventh pass
top-place-13,wgs_top,351deb8,place,"second floorplan on the partitions' 163.59 um views (bank cts-46 tree stage, wgs_resv vt-9 final): slow WNS +48.5 ps; fast hold -12.3 ps before the tree",,,,48.5,,-12.3,,,,Seventh pass
cts-47,wgs_top,351deb8,cts,"clock trunk, balance target held at the latest group's arrival, HB delay cells for hold: groups 309.8 to 672.7 ps before the chains, 657.6 to 742.0 ps after legalization (3453 balance buffers; the latest group rose with the chains and again in legalization); setup 0.0 ps, hold -9.4 ps after repair; level figures: 3047 hold cells for 2259 input ends (1.3 an end), 4 between levels, 1389 inside (3.9% of 35993 cells)",35993,5161.8,,0.0,0,-9.4,,,,Seventh pass
grt-26,wgs_top,351deb8,grt,"global route on cts-47 (partitions at 163.59 um, row edges on tile edges), 30 extra iterations: 110 overflowed regions at the 5th, 51 at the 15th, 55 at the end (total overflow 1714, 1689 on M6, at most 6 on an edge), all in the tiles 214.89 to 216.03 um under the row's north edge with no capacity, 38 at rd_data pins; GRT-0116, stopped",,,,,,,1714,,28 min,Seventh pass
grt-27,wgs_bank,351deb8,grt,"global route on cts-46: no overflow after the extra iterations (0 / 0 / 0, 904649 um); 421 slew misses repaired with 634 buffers; setup repair started at -193.7 ps on 3302 ends and stood at -142.2 ps for 100 iterations on u_wbuf.g_column[2].g_row[0].record[97], whose path starts at the moved lane_node[6] (71 um from its loads) and runs the write buffer's allocation logic across the lower SRAM row (+46.9 ps on the tree stage's estimate); stopped",,,,-142.2,-44.1,,0,,1 h 05 min,Seventh pass
grt-28,wgs_top,84ea7b8,probe,"as grt-26 with the die 10.26 um taller (868 x 261.42 um, north strip 45.39 um; not committed): groups 631.2 to 704.3 ps after the chains, hold +3.6 ps after repair; the global route still ended with 54 overflowed regions (total 1480, 1454 on M6), 47 in the tile row 215.46 to 216.03 um inside the partitions at rd_data pins, so the strip's track count is not the cause either; GRT-0116",,,,,,3.6,1480,,28 min,Seventh pass
cts-48,wgs_bank,750552c,cts,"place and tree with the move rule (1106 port registers moved, 150 kept over a macro, 124 held for slack, among them lane_node and the write credits): 159 delay buffers; port registers 306.1 to 400.3 ps against 320.5 ps after legalization, 259 of 1381 more than 15 ps off; -331.9 ps after the tree, repaired to 0.0 ps in 83 min; hold +5.5 ps; level figures: 1764 hold cells for 1763 input ends, 797 inside (1.7% of 48004 cells), 45.3% utilization (7346 um2 over 16214 um2), SLVT 10.8%; global route started at the end of the session",48004,7346.2,45.3,0.0,,5.5,,,1 h 27 min,Seventh pass
grt-29,wgs_top,a45ca53,probe,"global route of u_bank1's 1,406 north- and south-edge nets alone on the top's tree-stage database of grt-28 (all other signal nets removed, flow's layer adjustments): bank master typed CORE as the full route types it: total overflow 623 (617 on M6), all in the tile rows 214.32 to 216.03 um under the north edge; typed BLOCK: 0; typed CORE with the bank 0.27 um lower (52.17 to 215.76 um): 0; 0.192 um lower: 0; runs/probes/grt_edge_nets.tcl",,,,,,,623,,3 min,Eighth pass
cts-49,wgs_bank,00b1bb9,probe,"balance_ports.tcl with WGS_PORT_LIFT_BUF = BUFx12 run again on cts-48's tree-stage database (placement parasitics, no repair after): 10 leaf buffers above port registers more than 30 ps late driven from two levels up through a buffer midway, port registers 304.2 to 397.5 ps -> 267.5 to 346.7 ps against 318.2; the early round then added 23 delay buffers: 306.0 to 348.6 ps against 319.6 ps after legalization, 11 of 1381 more than 15 ps off (cts-48: 259); setup -10.7 ps, hold -25.8 ps before repair. Earlier probes on the same database: the 31 output gates one buffer up 397.5 -> 394.1 ps; repair_clock_nets added nothing (173 um limit); a repeater midway in front of the 9 late leaves 397.5 -> 396.8 ps",,,,-10.7,,-25.8,,,4 min,Eighth pass
grt-30,wgs_bank,750552c,grt,"global route on cts-48 (move rule): no overflow after the extra iterations (903138 um); slew repair added 660 buffers in 387 nets and resized 164 cells in 17.5 min; legalization then stopped with DPL-0036 on two of those buffers (load_slew16906, wire17236) beyond its 500-site, 100-row search; stopped by the error after 50 min",,,,,,,0,,50 min,Eighth pass

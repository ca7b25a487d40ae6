run,level,rtl,stage,settings,cells,cell_area_um2,util_pct,wns_ps,tns_ns,wall_time,record
synth-1,wgs_bank,f0fb17aff1,synth,ABC area script,43934,5851,,,,2 min,synthesis.rst
synth-2,wgs_bank,f0fb17aff1,synth,ABC speed script,44061,5974,,,,2.6 min,synthesis.rst
synth-3,wgs_resv,7111c06110,synth,ABC area script,71176,8170,,,,5.7 min,synthesis.rst
place-1,wgs_bank,f0fb17aff1,place,180 x 165.24; no timing repair,50705,7121,43.0,-288.0,-486.5,24 min,placement.rst
place-2,wgs_resv,7111c06110,place,196 x 118.53; no timing repair,81676,9613,44.0,-257.0,-270.9,27 min,floorplan.rst
repair-1,wgs_bank,f0fb17aff1,place,place-1 + setup repair; SDFH not sized,,,,-33.4,-26.1,11 min,placement.rst
repair-2,wgs_bank,f0fb17aff1,place,place-1 + setup repair; SDFH sized,,,,-34.1,-6.2,14 min,placement.rst
synth-4,wgs_bank,63f005182c,synth,ABC area script,41493,5505,,,,2.3 min,synthesis.rst
synth-5,wgs_resv,ec59ab9e98,synth,ABC area script,69210,7946,,,,4.9 min,synthesis.rst
place-3,wgs_bank,63f005182c,place,180 x 160.38; setup repair; SDFH sized; scan_en setup cut,49967,7013,44.7,-80.6,-4.8,56 min,placement.rst
place-4,wgs_resv,ec59ab9e98,place,196 x 115.56; setup repair; SDFH sized; scan_en setup cut,76165,9050,42.6,0.0,0.0,33 min,placement.rst
check-1,wgs_bank,f0fb17aff1,check,place-1 with u_sram0 turned R180,,,,,,10 s,check_floorplan.rst

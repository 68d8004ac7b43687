run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
flow_global_place_first,5fc78fe,3_3_place_gp,,,,,,,global placement diverged (GPL-0305): blockages counted against every region
flow_global_place,5fc78fe,3_3_place_gp,-353.824,-3264050,-0.747,32.5% tiles (routability estimate),,2402180,CI run; before repair_design; utilization 48.00% at floorplan; core 2659.20 x 1772.82 um
flow_global_place,5fc78fe,3_5_place_dp,-11.136,-25506,-0.740,,,2486010,outside CI; after repair_design and detailed placement; ideal clocks; worst path in the parser window read
engine_trial,09977d4,5_1_grt,0.135,0,,0,,153649,single engine alone; slow corner only; loop closes after repair to +0.3 ns margin
synth_engine_count,3a6430f,1_synth,,,,,,869098,NUM_ENGINES 3: 51770 logic cells; 4 engines: 59708 (988727 um2); 3 kept
placed_repair_trial,5fc78fe,3_4_place_resized,-6.066,-11613.83,,,,,repair_timing 3 passes on the CI placement after repair_design; structural paths in mask and align and dispatch
placed_timing_first,5aa7c7c,3_6_place_repaired,-6.093,-7515.52,-0.74,,,2496889,setup repair at placement without rebuffering; all moves gave -6.00 / -10305 with rebuffer chains

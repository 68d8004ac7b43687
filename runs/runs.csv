run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
flow_global_place_first,5b1eb6b+flow,3_3_place_gp,,,,,,,global placement diverged (GPL-0305): blockages counted against every region
flow_global_place,5b1eb6b+flow,3_3_place_gp,-353.824,-3264050,-0.747,32.5% tiles (routability estimate),,2402180,CI run; before repair_design; utilization 48.00% at floorplan; core 2659.20 x 1772.82 um
flow_global_place,5b1eb6b+flow,3_5_place_dp,-11.136,-25506,-0.740,,,2486010,outside CI; after repair_design and detailed placement; ideal clocks; worst path in the parser window read

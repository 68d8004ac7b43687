run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
flow_global_place_first,5fc78fe,3_3_place_gp,,,,,,,global placement diverged (GPL-0305): blockages counted against every region
flow_global_place,5fc78fe,3_3_place_gp,-353.824,-3264050,-0.747,32.5% tiles (routability estimate),,2402180,CI run; before repair_design; utilization 48.00% at floorplan; core 2659.20 x 1772.82 um
flow_global_place,5fc78fe,3_5_place_dp,-11.136,-25506,-0.740,,,2486010,outside CI; after repair_design and detailed placement; ideal clocks; worst path in the parser window read
engine_trial,09977d4,5_1_grt,0.135,0,,0,,153649,single engine alone; slow corner only; loop closes after repair to +0.3 ns margin
synth_engine_count,3a6430f,1_synth,,,,,,869098,NUM_ENGINES 3: 51770 logic cells; 4 engines: 59708 (988727 um2); 3 kept
placed_repair_trial,5fc78fe,3_4_place_resized,-6.066,-11613.83,,,,,repair_timing 3 passes on the CI placement after repair_design; structural paths in mask and align and dispatch
placed_timing_first,5aa7c7c,3_6_place_repaired,-6.093,-7515.52,-0.74,,,2496889,setup repair at placement without rebuffering; all moves gave -6.00 / -10305 with rebuffer chains
flow_place_regions,845234d,3_3_place_gp,,,,27.0% tiles (routability estimate),,,units kept as modules and each held whole by its region; regions sized from unit area at 55 to 65%
flow_place_regions,845234d,3_6_place_repaired,-3.192,-1015.71,-0.74,,,2501337,setup repair without rebuffering; regions removed before detailed placement; 994 violating endpoints inside units and 702 across
flow_place_regions_all_moves,845234d,3_6_place_repaired,-2.359,-507.92,-0.74,,,,same placement; setup repair with every move; 1258 buffers inserted
flow_place_regions_pipelined,26e9d5a,3_3_place_gp,,,,26.6% tiles (routability estimate),,,pipelined release side and front end; mask and align region at 67.4% since it fills band B west of the channel
flow_place_regions_pipelined,26e9d5a,3_6_place_repaired,-1.527,-141.29,-0.75,,,,setup repair without rebuffering; engine state and key loops worst; out_ready into the splice -1.19
flow_place_regions_pipelined_all_moves,26e9d5a,3_6_place_repaired,-0.619,-40.49,-0.75,,,,setup repair with every move (now the script's); 834 buffers; out_ready into the splice worst; engine loops -0.21
final2,1833063,3_6_place_repaired,-0.552,-60.08,-0.74,,,,every repair move; in_valid and out_ready paths through chains of single-fanout rebuffer cells
final3,6111eb2,3_6_place_repaired,-0.126,-0.81,-0.74,,,2581221,166 chained rebuffer cells removed and repaired again by sizing; worst in the engine state loop
cts_100um,7dac110,4_1_cts,-0.44,-83.60,0.05,,,,buffer distance 100 um: register tree 18-19 deep; flops 3.92 ns at slow; SRAM lead 0.83 ns; 1548 hold buffers
cts_300um,7dac110,4_1_cts,-0.41,-49.83,0.05,,,2735472,buffer distance 300 um (kept): tree 8-9 deep; flops 3.22 ns; SRAM lead 0.90 ns; 691 hold buffers; functional SDC and placement parasitics give -0.41 / -28.67
cts_600um,7dac110,4_1_cts,-0.38,-53.25,0.05,,,,buffer distance 600 um: flops 3.04 ns; SRAM lead 0.90 ns with no delay cell; 1058 hold buffers
grt_floorplan_adjustments,7dac110,5_1_grt,,,,35614 tracks after 5 rounds (listing),,,adjustments 0.65 / 0.50 / 0.15; 39210 after 20 rounds; stopped
grt_lower_adjustments,7dac110,5_1_grt,,,,28594 tracks after 5 rounds (listing),,,adjustments 0.35 / 0.30 / 0.15; 22839 of it vertical over macros; 32269 after 15 rounds; stopped
place_alternating,214dcc4,3_6_place_repaired,-0.04,-0.75,-0.74,,,,engines alternating sides of the spine; dispatch in band C west; 190 um channel
place_alternating,214dcc4,5_1_grt,,,,49024 tracks after 5 rounds (listing),,,worse than the first placement; overflow also horizontal along both spine edges; placement reverted
grt_overflow_allowed,9222228,5_1_grt,,,,17874 tracks (Metal2 6680; Metal3 3839; Metal4 4764; Metal5 2591),,,adjustments 0.20 / 0.15 / 0.05 and double-spacing rules dropped; 10 rounds; overflow left in; no antenna repair
route_overflow_allowed,f46cd16,5_2_route,,,,17874 tracks at global route,44331,,four rounds of detailed routing on 14 threads in 89 min; 35223 shorts; 131070 after round 0
signoff_first,f46cd16,6_final,-2.585,-1243,-0.473,17874 tracks at global route,5885 (deck); 44331 (router),1442490,full signoff run in both modes: SIGNOFF FAIL with 17 checks passed; 129.47 mW; IR drop 0.20% VDD and 0.16% VSS
eco_timing_first,68da365,6_1_fill (eco_timing),-1.282,-97.63,-0.001,,90462 (router round 0 only),2758232,routed database of f46cd16; sign-off parasitics before (-2.585 / -1331.2; hold -0.466 fast); sizing and pin swaps for setup; 415 delay cells for hold; 1004 resized; 35.5 min on 4 threads
grt_glue_placement,68da365,5_1_grt,-1.95,-737.7,,331 tracks (Metal2 198; Metal4 132; Metal5 1),,,cells of no region placed again with the regions fixed; old band heights; adjustments 0.20 / 0.15 / 0.05; 10 rounds; wirelength 8.61 m; runs/floorplan_second.rst
grt_glue_and_bands,68da365,5_1_grt,-1.86,-546.8,,33 tracks (Metal2),,,glue placement and bands of 0.7 / 1.9 / 1.2 / 0.2; adjustments 0.20 / 0.15 / 0.05; 10 rounds; wirelength 9.17 m; runs/floorplan_second.rst
grt_adjusted,68da365,5_1_grt,,,,0,,,same placement and tree; adjustments 0.45 / 0.35 / 0.10; 50 rounds without -allow_congestion; wirelength 9.39 m; 7 min on 4 threads
grt_regions_65,aaf1a72,5_1_grt,-3.23,-100.3,,0,,,rebuilt from synthesis; repair -0.552 ns with 1491 buffers; -6.89 ns / TNS -456.6 after the incremental route; full route after repair; 135 detoured nets (engine 0 89); runs/route_second.rst
grt_regions_60,52db1df,5_1_grt,-2.47,-55.25,,0,,,engine regions 60% and closed to the glue placement; repair -0.034 ns with 1296 buffers; -2.08 ns / TNS -31.8 after the incremental route; full route; 138 detoured nets (dispatch 34); wirelength 9.92 m; carried on
route_second,52db1df,6_final,-4.37,-613.2,-0.459,0,0 (router),1484417,placement B; 10 rounds of detailed routing on 14 threads in 34.5 min; 8.19 m of wire; final report's figures; runs/route_second.rst
eco_timing_second_a,8dab358,6_1_fill (eco_timing),-10.048,-1974.5,-0.107,,159 (router; 5 rounds),,routed database of route_second; hold repaired; incremental route detoured the changed nets (138 -> 368 detoured); not released
eco_timing_second_b,8dab358,6_1_fill (eco_timing),-15.872,-1855.2,-0.189,,27 (router; 15 rounds),,script of 8dab358 with the adjustment setting of 3d2dd66 and an uncommitted marking of detoured nets; ECO adjustments 0.20 / 0.15 / 0.05 and the 138 detoured nets' wires taken off; worse; not released
signoff_second,3d2dd66,6_final (base),-5.39,-1101,-0.455,0,0 (deck),1484417,full signoff run in both modes: SIGNOFF OPEN with 24 checks passed and rtl / antenna / slack / clocks / electrical on the pending list; routing / lvs / drc pass; 137.36 mW; IR drop 0.21% VSS and 0.19% VDD; runs/signoff_second.rst
antenna_trial,55cd364,5_2_route (second pass),,,,,0 (router),,flow/scripts/antenna_repair.tcl on the second pass's routed block on 4 threads: 973 antenna nets -> 133 -> 35 -> 10 in three rounds of 38 / 29 / 19 min; 2582 diodes; not released; runs/route_third.rst
place_third_register_region,ca6e91c,3_3_place_gp,,,,,,,six placements with an inclusive register-port region or with the band regions closed to the glue: global placement diverged (GPL-0305) at overflow 0.11 to 0.14; runs/route_third.rst
place_third_keyflops,ca6e91c,3_6_place_repaired,-2.48,-18.45,-0.74,,,,engines and dispatch closed to the glue; key-commit flops fixed at their SRAM pins; dispatch in the spine; register-port counters spread up to 775 um; dropped
place_third_keyflops_east,ca6e91c,3_6_place_repaired,-2.13,-31.66,-0.74,,,,the same with the dispatch in band B east; dropped
place_third_spine,ca6e91c,3_6_place_repaired,-0.21,-1.09,-0.75,,,,engines and dispatch closed; no fixed key-commit flops; dispatch in the spine; trial
place_third,f53343d,3_6_place_repaired,-0.24,-1.47,-0.74,,,,engines and dispatch closed; dispatch in band B east; taken
cts_third,69f7011,4_cts,-0.35,-28.39,0.05,,,,SRAM clock lead 1.171 ns after the tree with no delay cell; 549 cells added by repair
grt_third_hold,55cd364,5_1_grt (stopped),-0.174,-5.221,-1.299,0,,,hold repair on the guides: 1166 endpoints; 38 buffers in 4 min; stopped
grt_third,55cd364,5_1_grt,-0.174,-5.221,-1.299,0,,,incremental route only; no hold repair; 1277 setup buffers; 189 detoured nets (dispatch 113); SRAM lead on the guides 1.236 ns; carried on
route_third,55cd364,6_final,-2.09,-78.26,,0,0 (router),1479696,third pass; detailed routing 7 rounds on 13 threads in 27 min; no antenna repair (737 antenna nets); final report's figures; dispatch region 73.4% and mask and align 75.3% on the routed block; runs/route_third.rst
antenna_trial_third,55cd364,5_2_route (third pass),,,,,0 (router),,make do-antenna ANTENNA_ROUNDS=3 on a copy on 3 threads: 737 antenna nets -> 132 -> 38 -> 5 in 33 / 26 / 27 min; 2037 diodes; timing not judged; not released
signoff_third,55cd364,6_final (base),-2.85,-303.4,-0.83,0,0 (deck),1479696,full signoff run in both modes with --record: SIGNOFF OPEN with 25 checks passed and antenna / slack / clocks / electrical on the pending list; rtl passes; 137.7 mW; IR drop 0.14%; runs/signoff_third.rst
views_base,9c00628,6_final (base),-2.089,-78.253,-0.860,0,,,make views on one thread in 17.7 min on the third pass's routed base and the flow's single extraction: setup +1.309 ns at typical and +1.994 ns at fast; worst hold at fast; vectorless IR drop 8.74% at 0.947 W; global route of the final netlist 32.32% with no overflow; views check passes and fails on its nine broken sets; runs/views_base.rst
grt_fourth,99ac9a3,5_1_grt,-0.601,-13.561,-1.219,0,,,third pass's tree; two repair rounds on full routes after the stage's own repair (stage's incremental estimate -0.234); full route 1 -2.073 / round 1 -0.093 / full route 2 -2.821 / round 2 -0.036 / last full route -0.601; 212 cells; 143 detoured nets (dispatch 94) of them 9 clock nets; 34 min on 8 threads; runs/route_fourth.rst
route_fourth,99ac9a3,6_final (base),-1.41,-39.18,,0,0 (router),1483419,detailed routing 41 min on 8 threads to no violation; final report unscaled; with sign-off's corner scaling -2.104 (TNS -505.7) and hold -0.740 slow / -0.715 fast; runs/route_fourth.rst
eco_timing_third_trial,99ac9a3,eco_size (third pass's 6_final),-1.125,-51.596,-0.008,,0 (router),,timing ECO stage on the third pass's routed block: 305 resized and 1036 delay cells; 2754 nets routed again in 20 min on 6 threads; extracted with sign-off's scaling; fast hold -0.008; not released
eco_timing_fourth,99ac9a3,eco_timing 6_final,-0.971,-45.040,-0.018,,0 (router),1500399,timing ECO stage on the fourth pass: 231 resized and 988 delay cells; 2438 nets routed again in 13 min on 12 threads; slow hold +0.107 and fast hold -0.018; 754 antenna nets; the released layout; runs/route_fourth.rst
eco_timing_fourth_antenna,99ac9a3,eco_timing (stopped),,,,,,,the same stage with three antenna rounds: round 1's detailed route at 2789 violations after 45 min on 12 threads; stopped
grt_fitted_trial,99ac9a3,5_1_grt (LAYER_RC_FITTED=1),-6.222,-97.977,-3.409,0,,,copy from the same tree with the fitted layer capacitance; full route 1 -3.375 / round 1 -0.237 / full route 2 -3.886 / round 2 -0.275 / last full route -6.222; 13 clock nets detoured; not routed further
signoff_fourth,99ac9a3,6_final (eco_timing),-0.971,-33.32,-0.018,0,0 (deck),1500398,full signoff run in both modes with --record on the released layout: SIGNOFF OPEN with 25 checks passed and antenna / slack / clocks / electrical on the pending list; port skew 0.833 ns; 754 antenna nets; 138.3 mW; IR drop 0.16%; runs/signoff_fourth.rst
eco_2_third,814a6c3,6_1_fill (eco_2),,,,,0 (router),,make eco-apply ECO=2 on a copy of the third pass's 6_final.odb with the exact patch builder; 373 cells and 3 diodes added / none moved / 276 removed; 55 register pins rewired; sign-off equiv / frozen / routing pass; antenna nets 737 -> 739; 112 min on 2 threads; runs/eco_equivalence.rst
clock_bands_first,55c02c9,5_1_grt (CTS_BAND_TAPS=1),-0.620,-1.523,-0.220,0,,,trial from the fourth pass's placement with a trunk up the spine and a tap for every band and side; no clock net with pins in two bands of one side (40 in the fourth pass) and no detoured clock net (9); core_clk flop spread 0.575 ns slow and 0.311 ns fast on the estimate; not routed further; runs/clock_bands_trial.rst
clock_bands_gate_taps,c893ae0,5_1_grt (CTS_BAND_TAPS=1),-0.775,-2.760,-0.222,0,,,the same with taps of their own for the clock gates; core_clk flop spread 0.561 ns slow and 0.355 ns fast on the estimate (0.566 and 0.391 after the tree); port registers within 0.154 ns of the mean; 142 detoured nets and no clock net among them; 65 min on 1 thread; not routed further; runs/clock_bands_trial.rst
eco_1_released,8d5722c,eco_1 6_final,-24.759,-2868.346,-0.024,,0 (router),1505360,make eco-apply ECO=1 on a copy of the released layout (eco_timing of 99ac9a3); 778 cells (40 ties) and 33 diodes added / none moved / 524 removed; 289 register pins rewired; slack from make eco-report on the scaled extraction; an unbuffered new net of 289 loads sets it; sign-off equiv and frozen pass; 70 min on 4 threads; runs/eco_revision_trial.rst
eco_both_released,8d5722c,eco_both 6_final,-26.459,-3923.019,-0.030,,0 (router),1506330,make eco-apply ECO=both on eco_1; 366 cells (3 ties) and 3 diodes added / none moved / 264 removed; 1144 added and 788 removed against the base; sign-off equiv and frozen pass / antenna fails on 754 nets (6 new) / bench fails on the exception run; 66 min on 4 threads; runs/eco_revision_trial.rst
eco_timing_fifth_round1,2768971,eco_timing round 1 (fourth pass's 6_final),-2.114,-128.027,-0.225,,0 (router),,timing ECO round 1 with repair_design: 186 buffers / 1027 delay cells / 275 resized; 3084 nets routed again; incremental global route 430 s with congestion; detailed route 23 min on 8 threads; slow hold -0.225 and fast hold -0.152; release_tag[6] 164 -> 596 fF; runs/eco_timing_rounds.rst
eco_timing_fifth_round2,2768971,eco_timing round 2,-0.493,-3.819,+0.089,,0 (router),,timing ECO round 2 on round 1's extraction: 40 buffers / 37 delay cells / 144 resized; 519 nets routed again in 13 min on 8 threads; slow hold +0.140 and fast hold +0.089; runs/eco_timing_rounds.rst
eco_antenna_fifth,2768971,eco_timing 6_1_fill (eco-antenna),,,,,0 (router),,three antenna rounds on round 2's block: 724 -> 108 -> 32 -> 7 nets with 1937 diodes in 40 min on 8 threads; runs/eco_timing_rounds.rst
signoff_fifth,2768971,6_final (eco_timing),-0.572,-3.735,-0.046,0,0 (deck),1514340,full signoff run in both modes with --record on the released layout: SIGNOFF OPEN with 25 checks passed and antenna (7 nets) / slack / clocks (port skew 0.921 ns) / electrical (40 slew and 144 capacitance misses at slow) on the pending list; 138.5 mW; IR drop 0.15%; 89591 placed cells; runs/eco_timing_rounds.rst
route_sixth,412cb30,6_final (base; CTS_BAND_TAPS=1),-3.394,-163.613,-0.153,0,0 (router),,band tree from the fourth pass's placement and the trial's global route (c893ae0); detailed route 45 min on 6 threads to 0 violations; 7.49 m of wire; read at sign-off's scale; core_clk flop spread 0.654 ns at slow and 0.258 at fast (budgets 0.71 and 0.40) in make check-clocks; runs/route_sixth.rst
eco_timing_sixth_round1,412cb30,eco_timing round 1 (ECO_SDC_AFTER_PARASITICS=1),-1.038,-12.126,+0.054,,0 (router),,186 buffers / 418 delay cells / 225 resized; 1867 nets routed again; slow hold +0.128; runs/route_sixth.rst
eco_timing_sixth_round2,412cb30,eco_timing round 2,-1.035,-3.541,+0.100,,0 (router),,27 buffers / 17 delay cells / 112 resized; 365 nets routed again in 11 min on 8 threads; worst path o21ai_1 into 385 fF across the west wall to packet bank 1's A_DIN[11]; runs/route_sixth.rst
signoff_sixth_partial,326795f,6_final (eco_timing; CTS_BAND_TAPS=1),-0.758,-3.918,+0.075,0,,,signoff run on the sixth pass's final block without --record; first 30 minutes: slack (setup only) / clocks (clock slew 3 pins at typical; port skew passes) / electrical (50 slew and 149 capacitance misses at slow) / antenna (6 nets) open and 16 checks passed; hold met at every corner; the run had not ended; runs/route_sixth.rst
eco_trial_b,1490b37,eco_timing round 1 on the sixth pass's final block (placement estimates; repair_design 10% margin; long-net repeaters; weak drivers; clock pins),-2.652,-216.138,+0.090,,0 (router),,stage's estimate +0.004 ns; 433 added / 57 resized; 1015 nets routed again; repair_design buffered 74 nets whose fanout excess is antenna diodes and the buffers went beyond an SRAM wall (fanout24968 buf_1 into 591 fF); stopped; runs/route_seventh.rst
eco_trial_a_round1,7075031,eco_timing round 1 on the sixth pass's routed block (settings of eco_trial_b and ctrl_clk balance),-1.875,-20.875,+0.082,,0 (router),,stage's estimate +0.003 ns; 940 added / 266 resized; 2703 nets routed again; stopped after round 1; runs/route_seventh.rst
eco_last_seventh,7075031,eco_last (one session on the sixth pass's final block: sizing; weak-driver / ctrl_clk balance / clock-pin buffers; hold),-0.146,-0.417,+0.090,,0 (router),,stage's estimate 0.000 ns; 197 added (145 buf_8 / 7 buf_4 / 45 delay cells) / 53 resized; 470 nets routed again in 21 min on 4 threads; antenna 9 -> 2 -> 1 -> 0 nets with 20 diodes; final report +0.107 / +0.090 ns (one extraction for both corners); runs/route_seventh.rst
signoff_seventh,417e72f,6_final (eco_last; CTS_BAND_TAPS=1),-0.147,-0.431,+0.090,0,0 (drc check passes),1499980,recorded signoff run on the released layout: SIGNOFF FAIL with 25 passed; open slack (setup at slow only; 9 endpoints) and electrical (45 slew and 144 capacitance misses at slow); antenna (0 nets) and clocks (worst clock pin 87 ps at typical; port skew passes) failed only on their stale pending rows; 135.2 mW; 93 minutes on 8 threads beside other runs; runs/route_seventh.rst
eco_1_seventh,9122cff,eco_1 6_final (routed.odb filled; antenna round stopped),-1.526,-41.690,-0.041,,10 (router),1501104,make eco-apply ECO=1 on a copy of the sixth pass's final block (eco_timing of 6e76365); 354 cells added (11 ties / 55 buffers) / 492 freed base cells reused in place / none moved / 33 removed; detailed route 107 min on 4 threads left 9 Metal2 shorts and 1 spacing error in the aligner; antenna round stopped after 36 min so no diodes (17 antenna nets); base reads -0.758 in the same report; sign-off frozen 354 added 0 moved and equiv pass; area is the final report's design area less the 14 macros; runs/eco_revision_seventh.rst
signoff_seventh_b,a251529,6_final (eco_last; CTS_BAND_TAPS=1),-0.147,-0.431,+0.090,0,0 (drc check passes),1499980,recorded signoff run on the released layout after the stale pending rows were removed: SIGNOFF OPEN with 27 passed; open slack (setup at slow only; 9 endpoints) and electrical (45 slew and 144 capacitance misses at slow); the same figures as signoff_seventh; 86 minutes on 6 threads beside other runs; runs/route_seventh.rst
eco_sized_trial_d,d85a285,eco_sized (driver sizing and SRAM clock step on eco_last; changed nets through the incremental global route),-0.735,-1.694,+0.090,,0 (router),,stage's estimate +0.005 ns; 153 drivers sized / 8 buffered; 665 nets routed again and 122 of them grew by more than 20 fF round the SRAM walls (GRT-0115); stopped before antenna repair; runs/route_eighth.rst
eco_sized_eighth,6162156,eco_sized (the same with kept routes),-0.107,-0.246,+0.090,,0 (router),,stage's estimate +0.005 ns; 10 added / 157 resized; 617 of 665 nets kept their old guides; detailed route 854 s on 4 threads; antenna 12 -> 0 nets with 14 diodes; 6 slew and 11 capacitance misses at slow; SRAM clocks 0.177 ns; runs/route_eighth.rst
eco_skew_eighth,4e271e7,eco_skew (useful skew and driver sizing again on eco_sized's final block),+0.009,0.000,+0.090,,0 (router),,stage's estimate +0.009 ns; 6 added (3 useful-skew buf_2 / 1 driver buffer / 2 hold) / 17 resized; 73 nets routed again (59 on their old guides); antenna 2 -> 0 nets with 3 diodes; no slew or capacitance miss at any corner in a session read as sign-off reads it; SRAM clocks 0.174 ns; runs/route_eighth.rst
signoff_eighth,c4a0ae8,6_final (eco_skew; CTS_BAND_TAPS=1),+0.009,0.000,+0.090,0,0 (drc check passes),1500650,recorded signoff run on the released layout: SIGNOFF FAIL with 28 passed; failed electrical only (u_dispatch/done_bits[82] Q 300.7 fF against 300 at slow; not on the pending list); setup met at every corner; hold +0.106 / +0.114 / +0.090 ns; clock pins 87 ps; IR 0.14%; 135.2 mW; 53 minutes on 6 threads beside other runs; runs/route_eighth.rst
eco_skew_near_trial,48d0fe0,eco_skew (F's session with near-limit sizing at 95%),-0.267,-0.518,+0.090,,0 (router),,65 drivers sized within 5% of their limit among them u_mask_align/desc_mac (data pin slew 0.526 ns and setup 0.484 ns after its net was routed again); stopped in its antenna round; runs/route_eighth.rst
eco_near_trial,a3b0d09,eco_near (near-limit sizing after hold repair on eco_skew; registers with under 0.3 ns of data slack kept),-0.009,-0.061,+0.090,,0 (router),,64 drivers sized / 0 added; 270 nets routed again on their old guides; worst engine 1 state_q[89] to state_q[64]; stopped in its antenna round; runs/route_eighth.rst
signoff_eighth_b,fc49dec,6_final (eco_skew; CTS_BAND_TAPS=1),+0.009,0.000,+0.090,0,0 (drc check passes),1500650,recorded signoff run on the released layout with the capacitance miss on the pending list: SIGNOFF OPEN with 28 passed; open electrical (u_dispatch/done_bits[82] Q 300.7 fF against 300 at slow); the same figures as signoff_eighth; 57 minutes on 6 threads beside other runs; runs/route_eighth.rst
eco_cap_ninth,d6ee904,eco_cap (limit sizing on eco_skew: drivers at 99.5% of their capacitance limit or over),+0.005,0.000,+0.090,,0 (router),,stage's estimate after extraction; 0 added / 5 resized (sdfrbpq_1 to sdfrbpq_2: done_bits[82] and [105] / key_commit_keys[109] and [236] / write_data_q[8]); 30 nets routed again all on their old guides; no antenna net; runs/route_ninth.rst
signoff_ninth,e047f7c,6_final (eco_cap; CTS_BAND_TAPS=1),+0.009,0.000,+0.090,0,0 (drc check passes),1500661,recorded signoff run on the released layout: SIGNOFF PASS with 29 passed; worst capacitance u_mask_align/desc_mac 299.2 fF against 300 at slow; hold +0.106 / +0.114 / +0.090 ns; clock pins 86.9 ps; port skew 0.219 / 0.155 ns; IR 0.139%; 135.2 mW; about 60 minutes on 6 threads beside other runs; runs/route_ninth.rst
eco2_direct_guides,8e6f319,eco_both (ECO 2 on eco_last's ECO 1; direct trees for 379 detoured nets),-1.483,-37.696,+0.022,,0 (router),,make eco-report; 155 added / 0 moved; detailed route 3253 s on 4 threads; 1 antenna diode / 2 antenna nets left by the stage's count; worst ECO 1's desc_icv_offset_q[5]; -11.174 ns on the global route's guides; runs/eco_revision_ninth.rst
eco2_box_guides,17a6a8f,eco_both (ECO 2 with guides over the pins' whole box),,,,,,,stopped: detailed route's guide-tile round at 10% for over half an hour after 80 violations; runs/eco_revision_ninth.rst
eco_revision_timing_trial2,5588901,eco_both_trial (timing session on the eco_last revision),-2.555,-130.931,+0.089,,,,session estimate 0.000; 50 added / 221 resized (126 taken back); pin-swapped nets on the global route's guides; runs/eco_revision_ninth.rst
eco_revision_timing_trial3,e251e00,eco_both_trial,-5.128,-201.654,+0.089,,,,kept guides were the antenna round's detoured guides (eco_both_net_73 34 to 205 fF); runs/eco_revision_ninth.rst
eco_revision_timing_trial4,fae7c25,eco_both_trial,,,,,1381 (router; stopped in round 10),,309 direct trees; detailed route stuck at 1381 to 1387 violations for six rounds; runs/eco_revision_ninth.rst
eco1_release_ninth,8e6f319,eco_1 (ECO 1 on eco_cap with direct trees),,,,,28 after detailed route,,352 added / 0 moved / 31 removed; 223 nets on direct trees; detailed route 8472 s on 4 threads; antenna round 3453 s with 9 diodes; 4 antenna nets by the stage's count; runs/eco_revision_ninth.rst
eco1_release_ninth_report,366af2c,eco_1 (ECO 1 on eco_cap; make eco-report and signoff --only frozen),-1.569,-48.202,+0.020,,,,241 endpoints; worst desc_icv_offset_q[5]; frozen passes with cells_added 352 / cells_moved 0 / cells_removed 31; runs/eco_revision_ninth.rst
eco1_release_tenth,6806b0f,eco_1 (ECO 1 on eco_cap; weak new drivers buffered),-0.835,-22.3,+0.021,,45 after detailed route,,352 added; 161 endpoints; worst desc_blocks[6] through the spill carry chain; runs/eco_revision_eleventh.rst
signoff_clean_eleventh,9f01004,eco_cap (clean clone; every layout stage kept from the 71807a6 clean run),+0.010,0,+0.090,,0,,SIGNOFF PASS 30 checks; make own-checks and make views check-views pass; revision part not run; runs/signoff_clean_eleventh.rst
eco1_release_eleventh,359b639,eco_1 (ECO 1 on eco_cap; isolation buffers; slew bar 1.75 ns; make eco-resume after STA-0341),-0.387,-7.892,+0.021,,0 after the antenna round,,385 added / 0 moved / 30 removed; 10 diodes; 0 antenna nets; 95 endpoints; worst desc_icv_offset_q[2]; runs/eco_revision_eleventh.rst
eco2_release_eleventh,94eaba0,eco_both (ECO 2 on eco1_release_eleventh),-0.293,-7.726,+0.021,,0 after detailed route,,184 added / 0 moved / 15 removed; 1 diode; detailed route 1851 s; worst u_copy_buffer.copy_wr_ready to drain_last_q (base cells); runs/eco_revision_eleventh.rst
signoff_eco_eleventh,94eaba0,eco_both (revision on eco_cap),-0.293,-3.654,-0.030,,0,,SIGNOFF FAIL 26 passed; rtl (402 parser registers unproved) and electrical (29 slew / 17 cap / 1 fanout) fail; antenna and routing pass; check-eco-counts 385 and 184; views check passes; runs/eco_revision_eleventh.rst
eco1_sized_trial_eleventh,c01b9c8,eco_1_sized_trial (path sizing on ECO 1),-0.382,-3.623,+0.021,,0,,13 sizes; 28 nets routed again; worst path unchanged (fanout14303 has no room); runs/eco_revision_eleventh.rst
eco1_sized_trial2_eleventh,c01b9c8,eco_1_sized_trial2 (path sizing with smaller loads and TNS guard),-0.336,-3.044,+0.021,,0,,15 sizes; 32 nets routed again; runs/eco_revision_eleventh.rst
eco_both_sized_eleventh,c01b9c8,eco_both_sized (path sizing on the revision),-4.184,-633.6,+0.021,,0,,41 sizes; estimate -0.122 ns; 89 nets routed again; nine aligner nets detoured by 0.05 to 0.34 pF; left out of make eco-layout; runs/eco_revision_eleventh.rst
eco_both_hold_eleventh,8ac3bc3,eco_both_hold (path sizing and hold delay cells at input ports on the revision),-4.368,-667.4,+0.021,,0,,42 sizes and 12 delay cells; 116 nets routed again; 21 of 33 port pins had no delay cell that kept setup; same detours as eco_both_sized; runs/eco_revision_eleventh.rst
eco_both_port_hold_twelfth,ce2d322,eco_both_port_hold (delay cells after input ports on the eleventh pass's revision),-0.293,-7.715,+0.021,,0,,33 delay cells; 66 nets routed again; 57 of 88057 wired nets changed; flow's estimate of in_seq_high[30] hold 0.062 to 0.173 ns; runs/eco_revision_twelfth.rst
eco_both_port_hold_fixed_twelfth,ce2d322,eco_both_port_hold_fixed (as above with the untouched wires fixed),,,,,35,,detailed route left 35 violations; FLW-0982 (a fixed net without a wire) after the antenna round; run stopped; runs/eco_revision_twelfth.rst
eco_both_twelfth,b49a809,eco_both (ECO 2 routed again without buffers on recoded state registers then the port hold step),-0.312,-7.695,+0.021,,0,,183 cells then 33 delay cells; detailed route 1801 s and 550 s; make eco-report; runs/eco_revision_twelfth.rst
signoff_eco_twelfth,f670709,sign-off of eco_both_twelfth,-0.312,-3.626,pass,,pass,,SIGNOFF OPEN: 28 passed; open slack and electrical (27 slew 18+2 capacitance 1 fanout); rtl passes; runs/eco_revision_twelfth.rst
eco_both_redo_twelfth,b49a809,eco_both_redo (58 nets laid longer by ECO 1 routed again; a trial),-0.320,-9.108,+0.019,,0,,detailed route 3897 s; capacitances barely moved; 46 of 58 nets still over; left out of the stage; runs/eco_revision_twelfth.rst
signoff_clean_thirteenth_eco1,9130d44,eco_1 (clean-checkout make signoff; ECO 1 from empty),-0.245,-6.436,+0.021,,0,,385 cells; detailed route 8188 s; 10 diodes; make eco-report; revision part unfinished; runs/signoff_clean_thirteenth.rst
eco1_placed_legal_thirteenth,92943d8,eco_1 placed (new-load step again on legal places; a trial),-0.235,-0.539,,,,,6 more start nets isolated (_10705_ among them); placement estimate; routed trial stopped unfinished; runs/eco_revision_twelfth.rst
release_1_0_base,9130d44,sign-off of eco_cap (clean-checkout make signoff; every layout stage kept),+0.0097,0,+0.090,,pass,,SIGNOFF PASS 30 checks; own checks and views pass; runs/release_1_0.rst
release_1_0_eco_both,9130d44,eco_both (clean-checkout make signoff; eco_1 kept; ECO 2 made),-0.294,-7.730,+0.021,,0,,183 cells then 33 delay cells; 4 diodes; 1 antenna net left; make eco-report; runs/release_1_0.rst
release_1_0_eco,9130d44,sign-off of eco_both (clean-checkout make signoff),-0.294,-3.602,pass,,pass,,SIGNOFF FAIL: 27 passed; failed antenna (1 net 206.8 against 200) and record (601 against 569); open slack and electrical (29 slew 17 capacitance 1 fanout); counts 385 and 216; views pass; runs/release_1_0.rst
eco_legal_trial_eco1,92943d8,eco_1 (ECO_ISOLATE_LEGAL=1; a trial),-0.300,-6.291,+0.021,,0,,391 cells; make eco-report; runs/release_1_0.rst
eco_legal_trial_both,92943d8,eco_both on the trial's eco_1 (ECO_ISOLATE_LEGAL=1; a trial),-0.275,-7.466,+0.021,,,,185 cells for ECO 2; 2 antenna nets left by the stage's count; no sign-off run; runs/release_1_0.rst
rate_first,607bfc4,bench run rate (RTL and both ECOs; Verilator),,,,,,,12 of 15 streams under the specified rate on the RTL; 10 of 15 with ESN on both ECOs; worst 40 bytes of NOP options at 84 bytes 0.875 against 3.761 bytes per cycle; runs/rate_first.rst
rtl_09d3aab,10a6d2c,signoff run --only lock design bench mutants coverage (RTL),,,,,,,passed 5 of 5; workload 4199 / long_short 4396 / short 3803 bytes per 1000 cycles; mutant survivors within the bars (113 in mask and align new: drain_ready_next stuck at 1); runs/rate_first.rst
rate_09d3aab,09d3aab,bench run rate (RTL; Verilator),,,,,,,15 of 15 streams at or over the specified rate; 44-byte IPv4 4.023 against 3.882; 40 bytes of NOP options at 84 bytes 3.822 against 3.761; runs/rate_first.rst
rate_esn_10a6d2c,10a6d2c,bench run rate with in_esn on both ECO patches (Verilator),,,,,,,15 of 15; 44-byte 4.000 against 3.882; make eco-bench ECO=both 12 of 12 runs pass (workload 4246 / long_short 4391 / short 3797); runs/rate_first.rst
ci_22f93bf,22f93bf,.ci/run on a clean clone (sign-off RTL checks; flow to global placement; project checks),,,,,,,19 of 19 steps pass; sign-off lock design bench mutants coverage pass (lock not applicable outside the project); workload 4199 / long_short 4396 / short 3803 bytes per 1000 cycles; the four-state reset check passes on the RTL again; survivors 6 13 16 91 96 110 113 within the bars
layout_front,aba9e1f,eco_cap (make layout NUM_CORES=8),-0.205,-0.241,0.087,,,,two-context front end; closing sessions' own extraction; not signed off; runs/route_tenth_front.rst
so_eco_skew_front,aba9e1f,eco_skew (signoff run),-0.16635,,0.086858,,,1548800,SIGNOFF FAIL 27 passed; slack (3 endpoints round_key_q) electrical (1 capacitance 300.2 fF; 1 SRAM address slew at typical and fast) record (release 1.0 figures); runs/route_tenth_front.rst
rate_22f93bf_dense,22f93bf,bench run rate (32 streams) and make -C tests/front sim (RTL; Verilator),,,,,,,16 of 32 streams under the specified rate (62 Pad1 at 128 bytes 1.753 against 4.315); 14 of 32 with ESN on both ECO patches; unit bench 18 of 33 named and 94 of 200 generated layouts over (11B+1)/3; runs/rate_second.rst
rtl_49d4836,49d4836,signoff --only lock design bench mutants coverage (RTL),,,,,,,SIGNOFF PARTIAL with 5 of 5 passed; rate 32 of 32 in the short run (twelve 2-byte options at 68 bytes 3.713 against 3.643); mutants 26 of 30 and 16 of 20; unit bench 128994 checks pass (worst generated 0.900); runs/rate_second.rst
rate_esn_49d4836,49d4836,make eco-bench ECO=both (rate +esn=1; exception; esn; rate; ingress),,,,,,,5 of 5 runs pass; rate with ESN 32 of 32 (3.709 against 3.643); esn short 3298; runs/rate_second.rst
rate_four_49d4836,49d4836,bench run rate with NUM_ENGINES 4 (scratch copy of the bench; Verilator),,,,,,,32 of 32 (62 Pad1 at 128 bytes 5.818 against 4.315); runs/rate_second.rst
layout_49d4836,49d4836,3_3_place_gp (make layout NUM_CORES=8; repair at global placement),-1.515,-63.76,-0.75,,,,48.36% starting utilization in the frozen outline; 110 of 115 violating endpoints in the parser (read_offset to range_end_q state_q offset); not finished when recorded; runs/rate_second.rst
ci_a6f2a50,a6f2a50,.ci/run on a clean clone (sign-off RTL checks; flow to global placement; project checks),,,,,,,19 of 19 steps pass in 35 min on 8 threads; starting utilization 48.36%; sign-off lock design bench mutants coverage pass
place_onehot_read,a6f2a50 + one-hot read selects (trial not kept),3_3_place_gp (make place-timing NUM_CORES=6; repair at global placement),-1.750,-83.65,-0.75,,,,128 parser endpoints over; worst read_block to read_block; 5.5 ns from the read data to the step registers; runs/rate_second.rst
rtl_bb21f07,bb21f07,signoff --only lock design bench mutants coverage (RTL),,,,,,,SIGNOFF PARTIAL with 5 of 5 passed; mutants 27 of 30 (mutant 1 proved equivalent in this run) and 16 of 20; figures 4219 4396 3797; a scratch copy with the parser's version-6 test inverted fails the ingress run at packet 140; runs/bench_mutants.rst
place_walk1,875e20c + step check a cycle behind the walk (trial not kept),3_3_place_gp (make place-timing NUM_CORES=8; repair at global placement),-1.758,-53.93,-0.75,,,,48.77% starting utilization; worst slot select to slot select; the walk alone 4.6 ns after the one-hot read; runs/rate_third.rst
place_w12,875e20c + read buffer of three words (trial not kept),3_3_place_gp (make place-timing NUM_CORES=8; repair at global placement),-0.669,-16.63,-0.74,,,,48.32%; worst offset to the window read's word select; unit bench 2 of 200 generated layouts over the rate limit (1.050); runs/rate_third.rst
place_w16,875e20c + four-word buffer and registered select (trial not kept),3_3_place_gp (make place-timing NUM_CORES=8; repair at global placement),-0.278,-2.78,-0.75,,,,48.50%; worst offset to range_start_q; runs/rate_third.rst
place_w13,875e20c + 13-byte buffer (trial not kept),3_3_place_gp (make place-timing NUM_CORES=6; repair at global placement),-0.260,-3.00,-0.75,,,,48.39%; worst input stage to the parser's fragment_q; parser -0.236 (byte select fanout to state_q); runs/rate_third.rst
place_w13d,875e20c + 13-byte buffer with select copies and range registers loaded every step (trial not kept),3_3_place_gp (make place-timing NUM_CORES=6; repair at global placement),-0.474,-6.14,-0.74,,,,48.57% (over the floorplan check's 48.5; the engines synthesized larger); parser -0.023; runs/rate_third.rst
place_846985a,846985a,3_3_place_gp (make place-timing NUM_CORES=8; repair at global placement),-0.156,-1.89,-0.74,,,,48.40% starting utilization; 50 endpoints; worst an engine's state_q loop; parser -0.010; same 1_2_yosys.v as make layout's (sha256 f27f3c58...); runs/rate_third.rst
rtl_846985a,846985a,signoff --only lock design bench mutants coverage (RTL),,,,,,,SIGNOFF PARTIAL with 5 of 5 passed; figures 4199 4396 3803; rate 32 of 32 in the short run (twelve 2-byte options at 68 bytes 3.709 against 3.643); survivors 6 13 16 91 95 111; unit bench 128833 checks pass (worst generated 0.930); runs/rate_third.rst
rate_four_846985a,846985a,bench run rate with NUM_ENGINES 4 (scratch copy of the bench; Verilator),,,,,,,32 of 32 (IPv4 options and five headers at 124 bytes 4.769 against 4.180); runs/rate_third.rst
rate_esn_846985a,846985a,make eco-bench ECO=both (rate +esn=1; exception; esn; rate; ingress),,,,,,,5 of 5 runs pass; rate with ESN 32 of 32 (40 bytes of NOP options at 256 bytes 4.110 against 4.085); esn short 3282; runs/rate_third.rst
eco1_count_846985a,846985a,make eco-synth ECO=1 and make eco-count ECO=1 against the layout run's netlist,,,,,,,510 cells added or changed (360 added 150 changed 28 removed) against 400 allowed; the patch's netlist count; runs/rate_third.rst
ci_0f4e409,0f4e409,.ci/run on a clean clone (sign-off RTL checks; flow to global placement; project checks),,,,,,,8 of 9 steps passed; four-state reset check failed: Icarus could not build the parser's packed byte select indexed by the byte in a replication (rtl/ah_parser.sv:386); fixed at fe91254; runs/rate_third.rst
rtl_fe91254,fe91254,signoff --only lock design bench mutants coverage (RTL),,,,,,,SIGNOFF PARTIAL with 5 of 5 passed; figures 4199 4396 3803; survivors 6 13 16 91 95 111; xcheck passes; unit bench 128833 checks pass (worst generated 0.930); runs/rate_third.rst
layout_fe91254,fe91254,3_3_place_gp (make layout NUM_CORES=8; repair at global placement),-0.237,-2.63,-0.75,,,,48.40% starting utilization; 65 endpoints; worst an engine's state_q loop; parser -0.030; aligner copy_wr_valid to slot_free_q -0.102; not finished when recorded; runs/rate_third.rst
layout_fe91254_base,fe91254,6_final base (make layout NUM_CORES=8; the flow's GDS before the closing sessions),-1.60,-46.78,-0.10,0,0,2823523,worst setup packet buffer raw_pending_q to SRAM u_ram_b0_hi; worst hold key_commit_keys to SRAM u_ram_k3_hi at slow; 780 antenna nets before repair; closing sessions not finished when recorded; runs/rate_third.rst
layout_fe91254_eco_cap,fe91254,eco_cap (make layout NUM_CORES=8; closing sessions eco_timing to eco_cap),-0.057,-0.099,+0.101,,,,closing sessions' own extraction; hold +0.135 slow; antennas 0 nets left; not signed off; no ECO or views; runs/rate_third.rst

run,level,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
1,me_core (SRAMs only),floorplan,,,,,,,01_me_core_grid.rst
2,me_core (SRAMs only),floorplan,,,,,,,01_me_core_grid.rst
3,me_core,synthesis,,,,,,433561,02_first_synthesis_and_outline.rst
4,gumweed_me,synthesis,,,,,,59131,02_first_synthesis_and_outline.rst
5,me_core,detailed placement,-5.349,-805.520,-0.466,,,602951,03_me_core_placement.rst
6,me_core,detailed placement,-1.472,-48.230,-0.448,,,641316,03_me_core_placement.rst
7,me_core,detailed placement,-1.368,-26.114,-0.502,,,644765,03_me_core_placement.rst
8,gumweed_me,detailed placement,,,,,,,04_top_placement.rst
9,gumweed_me,detailed placement,-12.160,-1244.050,-13.598,,,74779,04_top_placement.rst
10,gumweed_me,detailed placement,0.520,0.000,0.048,,,72894,04_top_placement.rst
11,me_core,global placement (CI check),,,,,,,05_ci_flow_check.rst
12,me_core,global route (trial),-1.576,-58.513,,0,,644765,06_me_core_global_route_trial.rst
13,me_core,detailed placement,-1.370,-26.120,-0.502,,,651491,06_me_core_global_route_trial.rst
14,me_core,global route (trial),-1.475,-63.989,,0,,651491,06_me_core_global_route_trial.rst
15,gumweed_me,detailed placement,1.579,0.000,0.048,,,74501,06_me_core_global_route_trial.rst
16,me_core,detailed placement (IR estimate),,,,,,651491,07_me_core_ir_estimate.rst
17,me_core,detailed placement,-0.639,-3.585,-0.559,,,682022,08_me_core_rtl_timing_fixes.rst
18,me_core,detailed placement,-0.046,-0.096,-0.531,,,685355,08_me_core_rtl_timing_fixes.rst
19,me_core,detailed placement,-0.307,-0.335,-0.517,,,674982,08_me_core_rtl_timing_fixes.rst
20,me_core,detailed placement,-0.368,-0.752,-0.534,,,675089,09_me_core_clock_tree.rst
21,me_core,clock tree (stock tree),-0.280,-0.702,-0.394,,,751853,09_me_core_clock_tree.rst
22,me_core,clock tree (stock tree at 400 um buffer distance),,,,,,,09_me_core_clock_tree.rst
23,me_core,clock tree (stock tree at 250 um buffer distance),,,,,,,09_me_core_clock_tree.rst
24,me_core,clock tree (two taps),0.051,0.000,-0.154,,,728968,09_me_core_clock_tree.rst
25,me_core,clock tree (four taps),0.028,0.000,0.037,,,730327,09_me_core_clock_tree.rst
26,me_core,clock tree (eight taps with a moving target),0.087,0.000,0.006,,,,09_me_core_clock_tree.rst
27,me_core,clock tree (eight taps),0.048,0.000,0.048,,,,09_me_core_clock_tree.rst
28,me_core,final (signoff run),-0.344,-1.031,-0.022,0,0,746197,10_first_routed_pass.rst
29,gumweed_me,clock tree (views of run 27),1.071,0.000,0.040,,,,10_first_routed_pass.rst
30,gumweed_me,detailed route (failed at pin access),,,,0,,,10_first_routed_pass.rst
31a,me_core,final (signoff run: Metal5 grid short),-0.293,-0.834,,0,0,750915,11_grid_shorts_and_final_pass.rst
32a,gumweed_me,final (signoff run: Metal5 grid short),,,,0,,85667,11_grid_shorts_and_final_pass.rst
31,me_core,final (signoff run),-0.057,-0.057,0.015,0,0,752134,11_grid_shorts_and_final_pass.rst
32,gumweed_me,final (signoff run),0.673,0.000,0.076,0,0,85028,11_grid_shorts_and_final_pass.rst
33,me_core,final (signoff --only timing; ECO on run 31's route),0.156,0.000,0.052,0,0,752582,12_signoff_rc_and_clock_balance.rst
34,gumweed_me,final (signoff --only timing),0.670,0.000,0.027,0,0,85251,12_signoff_rc_and_clock_balance.rst
35,me_core,final (clean-checkout signoff run: drc TV1.a and TV1.b),0.199,0.000,0.061,0,6937,752615,13_clean_checkout_signoff.rst
36,gumweed_me,final (clean-checkout signoff run stopped in drc),,,,0,,,13_clean_checkout_signoff.rst
37,me_core,final (new RTL; figures from the flow report; signoff stopped),0.091,0.000,0.037,0,,751695,13_clean_checkout_signoff.rst
38,gumweed_me,final (new power sequence; signoff --only timing and gatesim),0.409,0.000,0.080,0,,86340,13_clean_checkout_signoff.rst
39,me_core,final (clean-checkout signoff run: SIGNOFF PASS),0.204,0.000,0.060,0,0,751673,13_clean_checkout_signoff.rst
40,gumweed_me,final (clean-checkout signoff run: SIGNOFF PASS),0.490,0.000,0.080,0,0,86340,13_clean_checkout_signoff.rst
41,me_core,final (clean-checkout signoff run on the new outline: SIGNOFF FAIL on slack and clock fanout),-0.096,-0.096,-0.039,0,0,752891,14_outline_move.rst
42,gumweed_me,final (clean-checkout signoff run on the new outline: every check but levels passes),0.375,0.000,0.056,0,0,85500,14_outline_move.rst
43,me_core,cts (run 41's placement with the clock fanout split),0.012,0.000,0.043,,,739112,14_outline_move.rst
44,me_core,eco trial on run 41's route (weak-driver buffers and a second round; flow report),0.339,0.000,-0.071,0,,753727,14_outline_move.rst
45,me_core,eco trial: a third round on run 44 with the SRAM hold margin (flow report),0.351,0.000,0.085,0,,756679,14_outline_move.rst
46,me_core,signoff --only slack and electrical on run 45's database (slack passes; run 41's clock tree keeps the fanout miss),0.351,0.000,0.089,,,756679,14_outline_move.rst
47,me_core,final (clean-checkout make signoff of the committed flow at 7286c8d: SIGNOFF FAIL on routing and drc from patches that the ECO's last extraction dropped and on three stale pending rows),0.336,0.000,0.098,0,6,756619,15_committed_flow_signoff.rst
48,me_core,final (the same clone rebuilt from the ECO at 6286449: SIGNOFF PASS),0.336,0.000,0.098,0,0,756619,15_committed_flow_signoff.rst
49,gumweed_me,final (rebuilt from the ECO at 6286449; signoff at 5a8285d: SIGNOFF PASS),0.545,0.000,0.060,0,0,85536,15_committed_flow_signoff.rst
50,me_core,eco and final on run 48's routed database with the extraction fixed (full reroute; two rounds; the final stage read the ECO's own +0.197 ns),0.197,0.000,0.086,,,756050,16_closure_and_release.rst
51,me_core,eco on run 48's routed database rerouting only touched nets (four threads; 658 and 68 nets; router to 0 violations),0.254,0.000,0.072,,0,756187,16_closure_and_release.rst
52,gumweed_me,eco on run 49's routed database rerouting only touched nets (21 nets; one round),0.574,0.000,0.082,,0,85504,16_closure_and_release.rst
53,me_core,place trial on run 48's floorplan with the window path held to channel A (global route failed with 2291 overflow),-0.211,-1.038,-0.528,2291,,690733,16_closure_and_release.rst
54,me_core,place trial on run 48's global placement without buf_1 and with a second repair after legalization,0.416,0.000,-0.506,,,725352,16_closure_and_release.rst
55,me_core,global route (clean-checkout make signoff at a793d85 stopped after global route; its clock stage differs from run 48's in optimize_mirroring),0.040,0.000,0.051,0,,750205,16_closure_and_release.rst
56,me_core,final (clean-checkout make signoff RECORD=1: stages built at 2a540a0; signoff at c302d5c after the release flag failed at once: SIGNOFF PASS with 28 checks),0.254,0.000,0.095,0,0,756041,16_closure_and_release.rst
57,gumweed_me,final (the same run: SIGNOFF PASS with 30 checks; the die-area goal met; hand-off views read back),0.529,0.000,0.061,0,0,85514,16_closure_and_release.rst
58,me_core,final (release run of 572a051: make signoff RELEASE=1 in the folder of run 56 with its build reused; SIGNOFF PASS with 29 checks; record within 2%),0.254,0.000,0.095,0,0,756041,17_release_1_0.rst
59,gumweed_me,final (the same release run: SIGNOFF PASS with 31 checks; record within 2%; hand-off views read back),0.529,0.000,0.061,0,0,85514,17_release_1_0.rst
60,me_core,final (clean-checkout make signoff RECORD=1 of the flow of 3a33b1e with cells mirrored in a fixed order: SIGNOFF PASS with 28 checks; one ECO round),0.191,0.000,0.082,0,0,755591,18_repeatable_build.rst
61,gumweed_me,final (the same run: SIGNOFF PASS with 30 checks; the die-area goal met; hand-off views with related supplies read back),0.557,0.000,0.055,0,0,85500,18_repeatable_build.rst
62,me_core,final (second clean build of the same flow in another folder at the same time; stages only; every database byte-identical to run 60),,,,,,755591,18_repeatable_build.rst
63,gumweed_me,final (the same build; every database byte-identical to run 61),,,,,,85500,18_repeatable_build.rst
64,me_core,final (release run of 3c342f6: make signoff RELEASE=1 in the folder of run 60 with its build reused; SIGNOFF PASS with 29 checks; record within 2%),0.191,0.000,0.082,0,0,755591,19_release_1_1.rst
65,gumweed_me,final (the same release run: SIGNOFF PASS with 31 checks; record within 2%; hand-off views read back),0.557,0.000,0.055,0,0,85500,19_release_1_1.rst
66,me_core,final (record run of cf9b82f for release 1.2: make signoff RECORD=1 in a clean clone whose build of release 1.1's commit was reused; SIGNOFF PASS with 28 checks),0.191,0.000,0.082,0,0,755591,20_release_1_2_record.rst
67,gumweed_me_eco,final (the same run on the ECO's top: SIGNOFF FAIL on gatesim from one random start and 2 NW.b markers in holes of swept gates; every own check passes),0.552,0.000,0.052,0,2,86786,20_release_1_2_record.rst
68,me_core,final (record run of b781e5c for release 1.2: make signoff RECORD=1 in the clean clone of runs 66 and 67; release 1.1's layout judged against the patched copy; SIGNOFF PASS with 28 checks),0.191,0.000,0.082,0,0,755591,21_release_1_2.rst
69,gumweed_me_eco,final (the same run on the ECO's top with the gated assertion and the gap fill: SIGNOFF PASS with 31 checks; every own check passes),0.552,0.000,0.052,0,0,86786,21_release_1_2.rst
70,me_core,final (release run of 5c7e620 for release 1.2: make signoff RELEASE=1 on the build of runs 68 and 69; SIGNOFF PASS with 29 checks; record within 2%),0.191,0.000,0.082,0,0,755591,21_release_1_2.rst
71,gumweed_me_eco,final (the same release run on the ECO's top: SIGNOFF PASS with 32 checks; record within 2%; every own check passes; hand-off views read back),0.552,0.000,0.052,0,0,86786,21_release_1_2.rst
72,me_core,final (power baseline: make signoff RECORD=1 of af85fd6 in a clean clone; SIGNOFF PASS with 27 checks; 124.30 mW over pass 3 row 0 in its ranking run),0.053,0.000,0.082,0,0,758907,22_power_baseline.rst
73,gumweed_me,final (the same run on the top: SIGNOFF FAIL on one clock slew of 150.39 ps at typical; make check-iso fails on scan_out[9]; 130.95 mW over pass 3 row 0),0.278,0.000,0.052,0,0,86024,22_power_baseline.rst
74,me_core,grt (release 2.0's first build of d149c0a: global route stops with 4 gcells over capacity up the throat),,,,4,,,23_release_2_0_trial.rst
75,me_core,final (release 2.0 trial of 3fcd7fc in a clean clone; signoff power slack and clocks only: 104.61 mW over pass 3 row 0),0.162,0.000,0.060,0,,736875,23_release_2_0_trial.rst
76,gumweed_me,eco (the same trial's top: ECO stage ends at setup -0.266 ns on scan_out[0] and stops on RSZ-0074),-0.266,-0.266,0.080,0,,82488,23_release_2_0_trial.rst
77,me_core,eco (the trial again from de9d34e with the scan pins' budgets: scan_out[0] -0.124 ns before the ECO and fixed in round 1; one endpoint at -0.134 ns after round 1; stopped in round 2),-0.134,,0.085,0,,,23_release_2_0_trial.rst
78,me_core,final (release 2.0 record run of ab7ff02 in a clean clone: ECO rounds -0.134 and -0.151 ns then met in round 3; SIGNOFF PASS with 28 checks; 104.65 mW over pass 3 row 0),0.269,0.000,0.059,0,0,737639,24_release_2_0_record.rst
79,gumweed_me,final (the same run's top: SIGNOFF PASS with 29 checks; 110.16 mW over pass 3 row 0; make check-iso fails on unknown vectors and make check-upf on two delay cells in front of clamps; make check-handoff fails as listed),0.314,0.000,0.071,0,0,83515,24_release_2_0_record.rst
80,me_core,grt (the record run of 68af457 with the aligner's reset: global route gives up with 1303 gcells over capacity on Metal5 beside the column gap at x 2312 to 2362 um),,,,1303,,,24_release_2_0_record.rst
81,me_core,final (release 2.0 record run of 5581d4e in a clean clone: global route with no overflow; ECO met in round 1; SIGNOFF PASS with 28 checks; 104.42 mW over pass 3 row 0),0.239,0.000,0.074,0,0,738323,24_release_2_0_record.rst
82,gumweed_me,final (the same run's top: ECO met in round 1; own checks on the databases pass with make check-iso 384 of 384; a partial signoff run passes slack clocks power electrical ir corners and parasitics; the full signoff run was stopped),0.256,0.000,0.080,0,,83274,24_release_2_0_record.rst
83,me_core,final (release 2.0 record: make signoff RECORD=1 of ed9271b in the clone of runs 81 and 82 rebuilt no stage; SIGNOFF PASS with 28 checks; 104.42 mW over pass 3 row 0),0.239,0.000,0.074,0,0,738323,24_release_2_0_record.rst
84,gumweed_me,final (the same run's top: SIGNOFF PASS with 29 checks; 110.00 mW over pass 3 row 0; every own check passes with check-handoff within 6.3 ps and the footprint check),0.256,0.000,0.080,0,0,83274,24_release_2_0_record.rst
85,me_core,final (release 2.0 release run: make signoff RELEASE=1 of 6173780 on the build of runs 81 to 84; SIGNOFF PASS with 29 checks under the release bars; record 22 of 22),0.239,0.000,0.074,0,0,738323,25_release_2_0.rst
86,gumweed_me,final (the same run's top: SIGNOFF PASS with 30 checks under the release bars; record 23 of 23; every own check passes),0.256,0.000,0.080,0,0,83274,25_release_2_0.rst
87,me_core,grt (release 2.1 trial t1 of 8b43013's region without its ties and bank logic: wire length 6.97 m after global placement; global route stopped in its extra iterations),-0.287,-0.287,0.033,,,730800,26_release_2_1_trials.rst
88,me_core,grt (trial t2: ties and bank logic in the region; no overflow after 8 extra iterations; 10366 repair buffers; a sequencer path through shared gates 0.393 ns short after placement),-0.021,-0.021,0.051,0,,743645,26_release_2_1_trials.rst
89,me_core,eco (trial t3 of 8b43013: shared gates free; routed with no violation; setup +0.004 ns before the ECO; 10370 repair buffers),0.004,0.000,-0.054,0,0,744960,26_release_2_1_trials.rst
90,me_core,gpl (trial t4: one region a unit stops with GPL-0305; start positions seeded by unit give t3's order),,,,,,,26_release_2_1_trials.rst
91,me_core,route (trial t5 of 7b94ea9: the block copy exempt from channel A; no overflow after 6 extra iterations and 9550 repair buffers after global route; routed with no violation; setup -0.572 ns before the ECO inside the aligner),-0.572,,-0.062,0,0,,26_release_2_1_trials.rst
92,me_core,"final (release 2.1 trial build of 87edfa0 in a clean clone: spares, region and block copy; no overflow; setup -0.635 ns before the ECO and +0.217 ns after two rounds; 9662 repair buffers; 104.54 mW over pass 3 row 0)",0.217,0.000,0.085,0,0,754339,26_release_2_1_trials.rst
93,gumweed_me,final (the same build's top: partition clock pin 24.4 ps at typical; ECO met in one round; 110.10 mW over pass 3 row 0; check-iso 384 of 384 and check-xcheck on its placed netlist),0.349,0.000,0.080,0,,86792,26_release_2_1_trials.rst
94,me_core,place (trial t6: a 0.4 ns slew limit for repair; stopped when placement repair had not ended its first pass after 15 minutes),,,,,,,26_release_2_1_trials.rst
95,me_core,eco (trial t7: buf_1 barred from placement on; setup +0.408 ns before the ECO but 40653 um2 more cells after global route; stopped in the ECO),0.408,,-0.028,0,0,789215,26_release_2_1_trials.rst
96,me_core,eco (trial t8 of 3d7059f: repair buf_1s sized up on heavy nets; 9547 repair buffers and 6665 um2 more cells after global route; no overflow after 7 extra iterations; routed with no violation; setup -0.024 ns before the ECO and +0.039 ns after its first round; stopped before the second round),-0.024,-0.024,-0.006,0,0,755226,26_release_2_1_trials.rst
97,me_core,final (release 2.1 record run: make signoff RECORD=1 of 3d7059f in a clean clone with an empty HOME and build folder; setup -0.024 ns before the ECO and two ECO rounds; SIGNOFF PASS with 28 checks; 104.83 mW over pass 3 row 0; 9660 repair buffers against at most 9630),0.213,0.000,0.081,0,0,760780,27_release_2_1_record.rst
98,gumweed_me,final (the same run's top: SIGNOFF PASS with 29 checks; 110.40 mW over pass 3 row 0; partition clock pin 24.4 ps at typical; every own check passes but layout-targets),0.284,0.000,0.054,0,0,87383,27_release_2_1_record.rst
99,me_core,final (release 2.1 release run: make signoff RELEASE=1 of 2a86bc0 on the build of runs 97 and 98; SIGNOFF PASS with 30 checks under the release bars; record 22 of 22; lock passed),0.213,0.000,0.081,0,0,760780,28_release_2_1.rst
100,gumweed_me,final (the same run's top: SIGNOFF PASS with 31 checks under the release bars; record 23 of 23; every own check passes but layout-targets),0.284,0.000,0.054,0,0,87383,28_release_2_1.rst
101,me_core,final (make signoff of 810433d with antenna diodes at the SRAMs: 2157 diodes; setup +0.010 ns before the ECO and two ECO rounds; SIGNOFF PASS with 30 checks; 104.92 mW over pass 3 row 0; 9746 repair buffers against at most 9630; the strict antenna deck marks one gate at 202.12 and no SRAM pin),0.208,0.000,0.085,0,0,773730,29_sram_antenna_diodes.rst
102,gumweed_me,final (the same run's top: SIGNOFF PASS with 31 checks; 110.49 mW over pass 3 row 0; removal +0.041 ns; the strict antenna deck on the top's GDS marks the same gate inside me_core),0.409,0.000,0.041,0,0,87382,29_sram_antenna_diodes.rst

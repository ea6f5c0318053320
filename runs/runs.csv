run,date,commit or state,stage reached,WNS_ns,TNS_ns,hold_WNS_ns,overflow,DRC count,cell area um2
01_clock_tree (trunk repeaters every 160 um),2026-12-23,14e1097 and working tree,cts,-3.914,-401.5,0.027,,,908209
01_clock_tree (builder's own spacing),2026-12-23,14e1097 and working tree,cts,-0.978,-36.8,0.022,,,852891
02_first_route (no port buffers),2026-12-23,14e1097 and working tree,final and GDS,0.522,0,0.003,0,0,847978
02_first_route (port buffers),2026-12-23,14e1097 and working tree,final and GDS,0.655,0,0.032,0,0,848252
03_first_signoff,2026-12-23,14e1097 and working tree,sign-off (whole run),0.655,0,0.032,0,0,848252
04_rebuild_hold_margin (margin 0.05 ns),2026-12-23,14e1097 and working tree (new RTL and stitching),final and GDS,0.341,0,-0.008,0,0,853920
04_rebuild_hold_margin (margin 0.10 ns),2026-12-23,14e1097 and working tree (new RTL and stitching),final and GDS,0.225,0,0.021,0,0,855061
05_size_and_depth,2026-12-23,see record (UPDATE_DEPTH 24; 406 rows),final and GDS,0.568,0,0.056,0,0,806357
06_whole_signoff_406_rows,2026-12-24,c8a0518 and later (see record),sign-off (whole run),0.660,0,0.055,0,0,806357
07_whole_signoff_410_rows,2026-12-24,59a919a,sign-off (whole run) PASS,0.502,0,0.007,0,0,812907
08_make_signoff_clean_checkout,2026-12-24,491b57b,sign-off (whole run from a clean checkout) PASS,0.502,0,0.007,0,0,812907
10_timing_correlation (old netlist; flow as sign-off),2026-12-24,98f2571 netlist and working tree,final and GDS; sign-off slack check,0.914,0,0.046,0,0,816925
09_trace_change,2026-12-24,db5d056,final and GDS; sign-off checks by group (all but whole run),0.677,0,0.060,0,0,819445
11_views_and_density,2026-12-24,1f258c2 (clean checkout),views read back; density rules for the chip,,,,,,
13_release_1_0,2026-12-24,1f258c2 (clean checkout),make signoff and signoff --release: SIGNOFF PASS,0.677,0,0.060,0,0,819445
14_release_1_0_1,2026-12-24,c585464 (clean checkout beside the locked limits),make signoff and signoff --release: SIGNOFF PASS with lock,0.677,0,0.060,0,0,819445
15_memory_collision,2026-12-24,working tree after 66c5021 (RTL of release 1.0),SRAM test models; mutant 92 caught,,,,,,
16_derivative_b (tcm_sova_b),2026-12-24,cd42f79 (clean checkout beside the locked limits),make signoff-b: SIGNOFF PASS with lock and record,0.822,0,0.058,0,0,846753
17_release_1_1 (tcm_sova),2026-12-24,88dea5a (clean checkout beside the locked limits),make signoff and signoff --release: SIGNOFF PASS with lock,0.677,0,0.060,0,0,819445
17_release_1_1 (tcm_sova_b),2026-12-24,88dea5a (clean checkout beside the locked limits),make signoff-b and signoff --release: SIGNOFF PASS with lock,0.822,0,0.058,0,0,846753
18_trial memory enables with the old tree,2026-12-24,working tree after 2eeeff0 (trace read enables),final (flow figures),0.730,0,0.073,0,,842729
18_trial slew aim 200 ps,2026-12-24,working tree (read enables),final (flow figures),0.678,0,0.051,0,,826862
18_trial slew aim 200 ps and power recovery,2026-12-24,working tree (read enables),final (flow figures),0.365,0,0.053,0,,808894
18_trial slew aim 200 ps and skew 0.10 ns,2026-12-24,working tree (read enables),final (flow figures),0.766,0,0.038,0,,821696
18_release_1_2 (tcm_sova),2026-12-24,bfcb26d (clean checkout beside the locked limits),make signoff and signoff --release: SIGNOFF PASS with lock,0.536,0,0.065,0,0,809620
18_release_1_2 (tcm_sova_b),2026-12-24,bfcb26d (clean checkout beside the locked limits),make signoff-b and signoff --release: SIGNOFF PASS with lock,0.650,0,0.038,0,0,828725
19_trial spares with a flop in every group (tcm_sova),2026-12-25,working tree (spares),final (flow figures),0.529,0,0.065,0,0,817113
19_trial spares with a flop in every group (tcm_sova_b),2026-12-25,working tree (spares),final (flow figures),0.534,0,0.057,0,0,851656
19_trial spare flops on the domain's reset leaf (tcm_sova),2026-12-25,working tree (spares),final (flow figures),0.471,0,0.067,0,0,828052
19_trial spare flops on the domain's reset leaf (tcm_sova_b),2026-12-25,working tree (spares),final (flow figures),-0.314,-6.285,0.040,0,0,843525
19_trial groups as blocks of rows (tcm_sova),2026-12-25,working tree (spares),final (flow figures),0.536,0,0.053,0,0,830028
19_trial groups as blocks of rows (tcm_sova_b),2026-12-25,working tree (spares),final (flow figures),0.535,0,0.047,0,0,848687
19_trial incremental global placement around the spares (tcm_sova),2026-12-25,working tree (spares),final (flow figures),0.469,0,0.065,0,0,835076
19_trial incremental global placement around the spares (tcm_sova_b),2026-12-25,working tree (spares),final (flow figures),0.404,0,0.064,0,0,854568
19_trial nearest reset leaf and 140 um reach (tcm_sova),2026-12-25,working tree (spares),final (flow figures),0.549,0,0.068,0,0,828809
19_trial nearest reset leaf and 140 um reach (tcm_sova_b),2026-12-25,working tree (spares),final (flow figures),0.504,0,0.069,0,0,859621
19_trial flops only in the control clusters (tcm_sova),2026-12-25,working tree (spares),final (flow figures),0.416,0,0.068,0,0,814883
19_trial flops only in the control clusters (tcm_sova_b),2026-12-25,working tree (spares),final (flow figures),0.574,0,0.061,0,0,851743
19_trial every cell counted at 140 um (tcm_sova),2026-12-25,working tree (spares),final (flow figures),0.515,0,0.055,0,0,814720
19_trial every cell counted at 140 um (tcm_sova_b),2026-12-25,working tree (spares),final (flow figures),0.431,0,0.062,0,0,838024
19_trial revision A1 with two delay cells into clk (tcm_sova_a1),2026-12-25,working tree (A1 change list),final (flow figures),0.530,0,-0.070,0,0,817113
19_release_1_3 (tcm_sova),2026-12-25,8556338 (clean checkout beside the locked limits),make signoff and signoff --release: SIGNOFF PASS with lock,0.646,0,0.051,0,0,814386
19_release_1_3 (tcm_sova_a1),2026-12-25,8556338 (clean checkout beside the locked limits),make DESIGN=tcm_sova_a1 signoff and signoff --release: SIGNOFF PASS with lock and frozen,0.646,0,0.052,0,0,814386
19_release_1_3 (tcm_sova_b),2026-12-25,8556338 (clean checkout beside the locked limits),make signoff-b and signoff --release: SIGNOFF PASS with lock,0.584,0,0.057,0,0,848359
20_first layout at 9.09 ns with tcm_sova's settings (tcm_sova_110),2026-12-25,working tree (grade),final (flow figures),0.157,0,0.058,0,0,839935
20_trial netlist synthesized at 10 ns (tcm_sova_110),2026-12-25,working tree (grade),final (flow figures),0.163,0,0.062,,,874869
20_trial 10 ns netlist with global-route repair at -0.5 ns and recovery margin 0.2 ns (tcm_sova_110),2026-12-25,working tree (grade),final (flow figures),-0.017,-0.017,0.054,,,842370
20_trial global-route repair at -0.5 ns (tcm_sova_110),2026-12-25,working tree (grade),final (flow figures),-0.070,-0.070,0.043,,,834502
20_trial synthesis for area (tcm_sova_110),2026-12-25,working tree (grade),final (flow figures),0.147,0,0.053,,,855089
20_trial lower price of area per period behind the tree (tcm_sova_110),2026-12-25,working tree (grade),final (flow figures),0.135,0,0.048,,,839886
20_trial synthesis at high effort (tcm_sova_110),2026-12-25,working tree (grade),final (flow figures),0.240,0,0.046,,,823964
20_trial high effort and global-route repair at -0.3 ns (tcm_sova_110),2026-12-25,af38113 and working tree,final (flow figures),0.148,0,0.050,0,0,820971
20_trial highest effort (tcm_sova_110),2026-12-25,working tree (grade),final (flow figures),0.169,0,0.068,,,837092
20_trial highest effort and global-route repair at -0.3 ns with routed ECO (tcm_sova_110),2026-12-25,working tree (grade),final (flow figures),-0.003,-0.006,0.082,0,0,818044
20_trial four synthesis draws at high effort (tcm_sova_110),2026-12-25,working tree (grade),final (flow figures),0.156,0,0.068,,,830654
20_trial four draws and global-route repair at -0.3 ns with routed ECO (tcm_sova_110),2026-12-25,working tree (grade),final (flow figures),0.018,0,0.068,0,0,825046
20_whole sign-off of the grade (tcm_sova_110),2026-12-25,layout of af38113 (working checkout; record of f0d60b4),signoff run: SIGNOFF PASS 30 checks,0.152,0,0.050,0,0,820971
20_release_1_4 (tcm_sova),2026-12-25,ad4b02d (clean checkout beside the locked limits),make signoff and signoff --release: SIGNOFF PASS with lock,0.646,0,0.051,0,0,814386
20_release_1_4 (tcm_sova_a1),2026-12-25,ad4b02d (clean checkout beside the locked limits),make DESIGN=tcm_sova_a1 signoff and signoff --release: SIGNOFF PASS with lock and frozen,0.646,0,0.052,0,0,814386
20_release_1_4 (tcm_sova_b),2026-12-25,ad4b02d (clean checkout beside the locked limits),make signoff-b and signoff --release: SIGNOFF PASS with lock,0.584,0,0.057,0,0,848359
20_release_1_4 (tcm_sova_110),2026-12-25,ad4b02d (clean checkout beside the locked limits),make signoff-110 and signoff --release: SIGNOFF PASS with lock,0.152,0,0.050,0,0,820971
21_candidate A rows (tcm_sova_c),2026-12-25,f3c5e3e,global_route (after its repair),-0.171,-0.936,0.078,4901,,831746
21_candidate A rows with an empty channel (tcm_sova_c),2026-12-25,4a6ced1,global_route (after its repair),0.160,0,0.061,3250,,831131
21_trial candidate B with R0 and R1 under S (tcm_sova_c),2026-12-25,working tree (floorplan trial),global_route (after its repair),0.155,0,0.033,732,,816533
21_trial candidate B with R0 and R1 under S and a 60.48 um reorder channel (tcm_sova_c),2026-12-25,working tree (floorplan trial),global_route (after its repair),0.137,0,0.076,806,,830086
21_trial candidate B with R0 and R1 across band 1 (tcm_sova_c),2026-12-25,working tree (floorplan trial),global_route stopped (486 nets across a 71 um gap),,,,,,
21_candidate B columns (tcm_sova_c),2026-12-25,2a28485,global_route (after its repair),0.186,0,0.079,49,,814471
21_candidate B columns routed (tcm_sova_c),2026-12-25,2a28485,final (flow figures),0.474,0,0.049,0,0,814499
21_release_1_5 (tcm_sova),2026-12-25,bb06e4c (clean checkout beside the locked limits),make signoff: SIGNOFF PASS with lock and record,0.646,0,0.051,0,0,814386
21_release_1_5 (tcm_sova_a1),2026-12-25,bb06e4c (clean checkout beside the locked limits),make signoff (A1): SIGNOFF PASS with lock and frozen,0.646,0,0.052,0,0,814386
21_release_1_5 (tcm_sova_c),2026-12-25,bb06e4c (clean checkout beside the locked limits),make signoff-c and signoff --release: SIGNOFF PASS with lock and record,0.556,0,0.048,0,0,814499
21_release_1_5 --release (tcm_sova),2026-12-25,bb06e4c (clean checkout beside the locked limits),signoff --release: SIGNOFF PASS with lock and record,0.646,0,0.051,0,0,814386
21_release_1_5 --release (tcm_sova_a1),2026-12-25,bb06e4c (clean checkout beside the locked limits),signoff --release: SIGNOFF PASS with lock and frozen,0.646,0,0.052,0,0,814386
21_release_1_5 (tcm_sova_b),2026-12-25,bb06e4c (clean checkout beside the locked limits),make signoff-b and signoff --release: SIGNOFF PASS with lock and record,0.584,0,0.057,0,0,848359
21_release_1_5 (tcm_sova_110),2026-12-25,bb06e4c (clean checkout beside the locked limits),make signoff-110 and signoff --release: SIGNOFF PASS with lock and record,0.152,0,0.050,0,0,820971
22_candidate A at the shared density of 0.62 (tcm_sova_d),2026-12-25,working tree (density trial),place (the placer raised the density to 0.65 with GPL-0302),,,,,,
22_candidate A (tcm_sova_d),2026-12-25,edcac64,global_route (after its repair),0.173,0,0.066,8,,812044
22_trial candidate B with 20 um pin-side halos (tcm_sova_d),2026-12-25,working tree (floorplan trial),global_route (after its repair),0.137,0,0.078,78,,812445
22_candidate A routed (tcm_sova_d),2026-12-25,edcac64,final (flow figures),0.580,0,0.063,0,0,812060
22_release_1_6 (tcm_sova_d),2026-12-26,a2505e4 (clean checkout beside the locked limits),make signoff-d and signoff --release: SIGNOFF PASS with lock and record,0.646,0,0.056,0,0,812060
22_release_1_6 (tcm_sova and A1; part-way),2026-12-26,a2505e4 (clean checkout beside the locked limits),make signoff and signoff --release of tcm_sova and A1: SIGNOFF PASS,0.646,0,0.051,0,0,814386
23_resets first layout (tcm_sova),2026-12-26,fc6c1e0 (mended RTL),final (flow figures),0.392,0,0.058,2,0,814473
23_resets first layout (tcm_sova_b),2026-12-26,fc6c1e0 (mended RTL),final (flow figures),0.503,0,0.064,519,0,850299
23_resets first layout (tcm_sova_c),2026-12-26,fc6c1e0 (mended RTL),final (flow figures),0.469,0,0.064,129,0,817496
23_resets first layout (tcm_sova_d),2026-12-26,fc6c1e0 (mended RTL),final (flow figures),0.533,0,0.075,159,0,805866
23_resets first layout (tcm_sova_110; high effort; over its ceiling),2026-12-26,fc6c1e0 (mended RTL),final (flow figures),0.044,0,0.067,1,0,830636
23_resets trial (tcm_sova_110; highest effort),2026-12-26,working tree (synthesis effort),final (flow figures),0.113,0,0.042,1,0,820669
23_resets routed ECO port buffer (tcm_sova_d),2026-12-26,7bb6a78,final (flow figures),0.533,0,0.075,159,0,806163
23_resets routed ECO resize (tcm_sova_c),2026-12-26,eec29b5,final (flow figures),0.468,0,0.068,129,0,818215
23_resets routed ECO reroute (tcm_sova_b),2026-12-26,a01b998,final (flow figures),0.503,0,0.078,519,0,850828
23_resets sign-off (tcm_sova),2026-12-26,e2d4f5c (working checkout),signoff run --record: SIGNOFF PASS,0.483,0,0.056,2,0,814473
23_resets sign-off (tcm_sova_a1),2026-12-26,e2d4f5c (working checkout),signoff run --record: SIGNOFF PASS with frozen,0.483,0,0.056,2,0,814473
23_resets sign-off (tcm_sova_c),2026-12-26,eec29b5 (working checkout),signoff run --record: SIGNOFF PASS,0.511,0,0.068,129,0,818215
23_resets sign-off (tcm_sova_d),2026-12-26,a01b998 (working checkout),signoff run --record: SIGNOFF PASS,0.582,0,0.073,159,0,806163
23_resets sign-off (tcm_sova_b),2026-12-26,a01b998 (working checkout),signoff run --record: SIGNOFF PASS,0.586,0,0.075,519,0,850828
23_resets sign-off (tcm_sova_110),2026-12-26,a01b998 (working checkout),signoff run --record: SIGNOFF PASS,0.125,0,0.041,1,0,820669
24_reset_wrapper layout (tcm_sova),2026-12-26,9eb8f37,final (flow figures),0.500,0,0.085,1,0,817487
24_reset_wrapper layout (tcm_sova_b),2026-12-26,9eb8f37,final (flow figures),0.020,0,0.069,33,0,842977
24_reset_wrapper layout (tcm_sova_110 repair on global routes 0.3 ns short),2026-12-26,9eb8f37,final (flow figures): over the 47.0% ceiling,0.155,0,0.045,4,0,825545
24_reset_wrapper layout (tcm_sova_110 repair on global routes 0.4 ns short),2026-12-26,4477abf,final (flow figures),0.104,0,0.054,4,0,820040
24_reset_wrapper layout (tcm_sova_c),2026-12-26,9eb8f37,final (flow figures),0.533,0,0.041,105,0,823304
24_reset_wrapper layout (tcm_sova_d),2026-12-26,9eb8f37,final (flow figures),0.583,0,0.065,51,0,812623
24_reset_wrapper sign-off (tcm_sova),2026-12-26,4477abf (working checkout),signoff run --record: SIGNOFF PASS,0.590,0,0.081,1,0,817487
24_reset_wrapper sign-off (tcm_sova_a1),2026-12-26,4477abf (working checkout),signoff run --record: SIGNOFF PASS with frozen,0.590,0,0.081,1,0,817487
24_reset_wrapper sign-off (tcm_sova_b),2026-12-26,4477abf (working checkout),signoff run --record: SIGNOFF PASS,0.134,0,0.076,33,0,842977
24_reset_wrapper sign-off (tcm_sova_110),2026-12-26,4477abf (working checkout),signoff run --record: SIGNOFF PASS,0.177,0,0.052,4,0,820040
24_reset_wrapper sign-off (tcm_sova_c),2026-12-27,4477abf (working checkout),signoff run --record: SIGNOFF PASS,0.543,0,0.036,105,0,823304
24_reset_wrapper sign-off (tcm_sova_d),2026-12-27,4477abf (working checkout),signoff run --record: SIGNOFF PASS,0.672,0,0.043,51,0,812623

run,netlist,stage,placed_cells,cell_area_um2,utilization_pct,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,record
trial_place,first synthesis (68295 cells),detailed placement,82546,1872359,60.23,-0.371,-0.371,-0.593,0.0985,not routed,trial_place.rst
scan_enable_repair,first synthesis (68295 cells),detailed placement,83138,1853406,59.96,0.004,0.000,-0.596,0.0984,not routed,scan_enable_tree.rst
grid_pitch_100,first synthesis (68295 cells),detailed placement,82544,1872341,60.23,-0.371,-0.371,-0.593,0.0985,not routed,grid_pitch.rst
grid_pitch_50,first synthesis (68295 cells),detailed placement,82544,1872341,60.23,-0.371,-0.371,-0.593,0.0985,not routed,grid_pitch.rst
macro_clock_direct,RM_CONTEXTS = 128 (78785 cells),clock tree,102982,2326658,66.79,0.531,0.000,0.100,not routed,not routed,clock_tree.rst
macro_clock_one_level,RM_CONTEXTS = 128 (78785 cells),clock tree,103167,2329650,66.83,0.426,0.000,0.100,not routed,not routed,clock_tree.rst
macro_clock_two_levels,RM_CONTEXTS = 128 (78785 cells),clock tree,102780,2326148,66.78,0.573,0.000,0.100,not routed,not routed,clock_tree.rst
clock_skew_unbounded,RM_CONTEXTS = 128 (78785 cells),clock tree,107643,2356434,67.22,0.623,0.000,0.100,not routed,not routed,clock_tree.rst
first_route,RM_CONTEXTS = 128 (78785 cells),GDS,104808,2337517,66.95,0.302,0.000,0.041,0,0,first_route.rst
ports_and_ties,RM_CONTEXTS = 128 (78785 cells),GDS,103731,2334616,66.91,0.582,0.000,0.030,0,0,first_route.rst
signoff_run_a,RM_CONTEXTS = 128 (78785 cells),GDS and sign-off,103731,2334616,66.91,0.582,0.000,0.030,0,0 in the rule reports (run stopped before its DRC verdict),first_signoff.rst
stitch_fix,frozen RTL (79047 cells),GDS,108029,2382666,67.60,0.075,0.000,-0.002,0,0 router violations; not checked by the kit deck,first_signoff.rst
eco_hold_run_b,frozen RTL (79047 cells),ECO (hold) and GDS,109206,2391361,67.73,0.071,0.000,0.088,0,not judged (run stopped after sign-off setup -0.401 ns),first_signoff.rst
eco_setup_run_c,frozen RTL (79047 cells),ECO (setup and hold) and GDS,109206,2391366,67.73,0.515,0.000,0.088,0,not judged (kit deck still running),first_signoff.rst
clock_hookup,frozen RTL (79047 cells),ECO (setup and hold) and GDS,109618,2396392,67.80,0.413,0.000,0.087,0,not judged by the kit deck,second_signoff.rst
one_idle_gate,idle gate (79148 cells),ECO (setup and hold) and GDS,111918,2432227,68.32,0.520,0.000,0.082,0,not judged by the kit deck (sign-off slew failed on a scan_mode net),second_signoff.rst
case_repair,idle gate (79148 cells),ECO (setup and hold) and GDS,112205,2438519,68.41,0.513,0.000,0.079,0,not judged by the kit deck,second_signoff.rst
three_idle_gates,idle gates (78877 cells),ECO (setup and hold) and GDS,108865,2388864,67.69,0.430,0.000,0.085,0,0 in the kit deck (run E),second_signoff.rst
signoff_run_d,frozen RTL (79047 cells),sign-off of the run C layout,109206,2391366,67.73,0.515,0.000,0.088,0,0 in the kit deck (862 rules),second_signoff.rst
signoff_run_e,idle gates (78877 cells),sign-off (SIGNOFF PASS),108865,2388864,67.69,0.430,0.000,0.085,0,0 in the kit deck (862 rules),second_signoff.rst
scan_order_run_e,idle gates (78877 cells),clock tree,105304,2355614,67.21,0.456,0.000,0.099,not routed,not routed,hold_buffers.rst
scan_by_branch,idle gates (78877 cells),clock tree,101352,2324718,66.76,0.473,0.000,0.100,not routed,not routed,hold_buffers.rst
scan_by_branch_tile_100,idle gates (78877 cells),clock tree,102397,2331069,66.86,0.377,0.000,0.100,not routed,not routed,hold_buffers.rst
scan_by_branch_tile_50,idle gates (78877 cells),clock tree,104349,2365978,67.36,0.361,0.000,0.092,not routed,not routed,hold_buffers.rst
stored_state_staging,staging depth 11 (75836 cells),synthesis only,not placed,1686117,not placed,not timed,not timed,not timed,not routed,not routed,area_stored_state.rst
stored_state_ticks,opening time in ticks (74679 cells),synthesis only,not placed,1642177,not placed,not timed,not timed,not timed,not routed,not routed,area_stored_state.rst
area_implementation,idle gates at high synthesis effort (77778 cells),detailed placement,93904,2197852,64.93,0.518,0.000,-0.651,0.0987,not routed,area_attempts.rst
area_structure,two key copies (76696 cells),detailed placement,92724,2170812,64.54,0.415,0.000,-0.526,0.0994,not routed,area_attempts.rst
area_stored_state,staging 11 words; ticks; VL bits 9:0 (70066 cells),detailed placement,85192,1979260,61.78,0.096,0.000,-0.510,0.0993,not routed,area_attempts.rst
signoff_run_f,area changes (70066 cells),sign-off (SIGNOFF PASS),91376,2084096,63.29,0.131,0.000,0.084,0,0 in the kit deck (862 rules),third_signoff.rst
release_run_g,port buffers at pins (70066 cells),sign-off with release bars (SIGNOFF PASS),91385,2085199,63.30,0.065,0.000,0.087,0,0 in the kit deck; 0 in 862 rules with the extra ones (drc alone),release_1_0.rst
eco_layout_1,release 1.0 layout with the age-out patch (70238 cells synthesized),ECO to GDS,91408,2085357,63.31,-4.675,-568.618,0.087,0,0,eco_age_out.rst
eco_layout_2,release 1.0 layout with the age-out patch (70238 cells synthesized),ECO to GDS,91432,2085742,63.31,-0.164,-4.180,0.087,0,0,eco_age_out.rst
eco_layout_3,release 1.0 layout with the age-out patch (70238 cells synthesized),ECO to GDS,91461,2086172,63.32,0.064,0.000,0.087,0,0,eco_age_out.rst
release_run_h,age-out ECO on release 1.0 (70238 cells synthesized),ECO sign-off with release bars (SIGNOFF PASS),91461,2086172,63.32,0.064,0.000,0.087,0,0 in the kit deck; 0 in 862 rules with the extra ones (drc alone),release_1_1.rst
power_trial_a,first clock-gated RTL (70430 cells),layout to GDS and sign-off power (40.75 mW),91831,2094444,63.44,0.097,0.000,0.096,not read,not run,release_1_2.rst
power_trial_b,first clock-gated RTL (70430 cells),as trial A with every clock tree leaf on sg13g2_buf_2 (40.44 mW),97485,2119597,63.80,0.171,0.000,0.082,not read,not run,release_1_2.rst
record_run_i,release 1.2 RTL (70505 cells),sign-off with --record on every check but drc (41.05 mW),92340,2096028,63.46,0.106,0.000,0.077,87,0 in 862 rules with the extra ones (drc alone),release_1_2.rst
release_run_j,release 1.2 RTL (70505 cells),sign-off with release bars (SIGNOFF PASS),92340,2096028,63.46,0.106,0.000,0.077,87,0 in the kit deck,release_1_2.rst
record_run_k,release 1.3 ECO (3 cells on release 1.2 and the scan_en buffer),ECO to GDS and sign-off with --record on every check but drc (41.05 mW),92345,2096080,63.46,0.106,0.000,0.077,not read,0 in 862 rules with the extra ones (drc alone),release_1_3.rst
release_run_l,release 1.3 ECO (3 cells on release 1.2 and the scan_en buffer),sign-off of the ECO configuration with release bars (SIGNOFF PASS),92345,2096080,63.46,0.106,0.000,0.077,not read,0 in the kit deck,release_1_3.rst
record_run_m,release 1.4 RTL (70297 cells),sign-off with --record on every check but drc (41.27 mW),92906,2106934,63.62,0.158,0.000,0.093,50,0 in 862 rules with the extra ones (drc alone),release_1_4.rst
release_run_n,release 1.4 RTL (70297 cells),sign-off with release bars (SIGNOFF PASS),92906,2106934,63.62,0.158,0.000,0.093,50,0 in the kit deck,release_1_4.rst

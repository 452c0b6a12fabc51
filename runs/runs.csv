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

run,netlist,stage,placed_cells,cell_area_um2,utilization_pct,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,record
trial_place,first synthesis (68295 cells),detailed placement,82546,1872359,60.23,-0.371,-0.371,-0.593,0.0985,not routed,trial_place.rst
scan_enable_repair,first synthesis (68295 cells),detailed placement,83138,1853406,59.96,0.004,0.000,-0.596,0.0984,not routed,scan_enable_tree.rst
grid_pitch_100,first synthesis (68295 cells),detailed placement,82544,1872341,60.23,-0.371,-0.371,-0.593,0.0985,not routed,grid_pitch.rst
grid_pitch_50,first synthesis (68295 cells),detailed placement,82544,1872341,60.23,-0.371,-0.371,-0.593,0.0985,not routed,grid_pitch.rst

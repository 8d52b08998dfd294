run,stage,rot_macs,logic_cells,cell_area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,record
synth_rot1,synthesis,1,35499,631785,,,,,,01_first_synthesis.rst
synth_rot2,synthesis,2,38848,669957,,,,,,01_first_synthesis.rst
place_no_repair,placement,2,,812617,-1.132,-17.598,-0.747,,,02_placement_setup.rst
place_repair,placement,2,,807629,0.269,0.000,-0.745,0,,02_placement_setup.rst
place_chain_per_clock,placement,2,,807803,-5.072,-10.125,-0.739,0,,03_scan_chain_clocks.rst
place_chain_per_clock_sdc,placement,2,,803556,0.528,0.000,-0.735,,,03_scan_chain_clocks.rst
place_topmetal1_37p8,placement,2,,808010,-5.094,-10.165,-0.736,0,,05_power_grid.rst

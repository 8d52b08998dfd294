run,stage,rot_macs,logic_cells,cell_area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,record
synth_rot1,synthesis,1,35499,631785,,,,,,01_first_synthesis.rst
synth_rot2,synthesis,2,38848,669957,,,,,,01_first_synthesis.rst
place_no_repair,placement,2,,812617,-1.132,-17.598,-0.747,,,02_placement_setup.rst
place_repair,placement,2,,807629,0.269,0.000,-0.745,0,,02_placement_setup.rst
place_chain_per_clock,placement,2,,807803,-5.072,-10.125,-0.739,0,,03_scan_chain_clocks.rst
place_chain_per_clock_sdc,placement,2,,803556,0.528,0.000,-0.735,,,03_scan_chain_clocks.rst
place_topmetal1_37p8,placement,2,,808010,-5.094,-10.165,-0.736,0,,05_power_grid.rst
tree_stock,clock tree,2,,,-6.420,,0.020,,,06_clock_tree.rst
tree_sram_branch,clock tree,2,,,-6.770,-11.360,0.040,,,06_clock_tree.rst
global_route,global route,2,,841355,-6.126,-10.874,0.028,1,,06_clock_tree.rst
detailed_route,detailed route,2,,841551,-5.887,-10.593,-0.030,1,0,06_clock_tree.rst
eco,eco,2,,841540,-5.881,-10.591,0.032,,0,07_first_signoff.rst
signoff1,sign-off,2,38682,842373,0.892,0.000,0.047,,0,07_first_signoff.rst
signoff2,sign-off,2,38682,841540,-5.960,-10.352,0.026,,0,07_first_signoff.rst
signoff3,sign-off,2,38682,838010,0.691,0.000,0.075,,0,09_signoff_pass.rst
signoff4,sign-off,2,38682,837970,0.691,0.000,0.075,,0,09_signoff_pass.rst
signoff_clean,sign-off,2,38682,840100,0.719,0.000,0.080,,0,10_clean_signoff.rst
signoff_approved_liberty,sign-off,2,38682,840100,0.533,0.000,0.065,,0,12_approved_liberty.rst
place_reset_chain_ends,placement,2,,803772,0.511,0.000,-0.738,,,13_scan_chain_ends.rst
slew_limit,eco,2,,,0.523,0.000,0.057,,,14_clock_slew_limit.rst
release_1_0,sign-off,2,38682,840933,0.508,0.000,0.054,,0,15_release_signoff.rst
release_1_0_final,sign-off,2,38682,840933,0.508,0.000,0.054,,0,16_release_final_signoff.rst
gated_first,sign-off,2,,,0.652,,-0.002,,,17_clock_gating.rst
gated_reset_hold,sign-off,2,,,0.765,,0.040,,,17_clock_gating.rst
gated_tree_record,sign-off,2,37097,821666,0.658,0.000,0.029,,0,17_clock_gating.rst
release_1_1,sign-off,2,37097,821666,0.658,0.000,0.029,,0,18_release_1_1_signoff.rst
spares_first,eco,2,,,0.120,,0.012,,,19_spare_cells.rst
spares_margin_all,sign-off,2,37807,849950,0.979,0.000,0.014,,0,19_spare_cells.rst
spares_record_3dd4a71,sign-off,2,37807,842852,0.937,0.000,0.024,1,0,19_spare_cells.rst
spares_fifo_core_record,sign-off,2,37807,850250,0.825,0.000,0.022,1,0,19_spare_cells.rst
release_1_2,sign-off,2,37807,850250,0.825,0.000,0.022,1,0,20_release_1_2_signoff.rst
rev2_probe,sign-off,2,37758,850250,0.825,0.000,0.023,,3,21_rev2_change.rst
rev2_record,sign-off,2,37758,850250,0.825,0.000,0.023,,0,21_rev2_change.rst
release_1_3_base,sign-off,2,37807,850250,0.825,0.000,0.022,,0,22_release_1_3_signoff.rst
release_1_3_rev2,sign-off,2,37758,850250,0.825,0.000,0.023,,0,22_release_1_3_signoff.rst
release_1_2_at_160,timing,2,37807,850250,-0.067,-0.121,0.022,,,23_grade_160_layout.rst
grade_160_first_140,sign-off,2,,,1.160,0.000,0.074,,,23_grade_160_layout.rst
grade_160_first_160,sign-off,2,,,0.268,0.000,0.074,,,23_grade_160_layout.rst
density_065_140,sign-off,2,,,1.181,0.000,0.032,,,23_grade_160_layout.rst
density_070_140,sign-off,2,,,1.179,0.000,0.024,,,23_grade_160_layout.rst
grade_160_record_140,sign-off,2,39118,862573,1.176,0.000,0.031,,0,24_release_2_0_signoff.rst
grade_160_record_160,sign-off,2,39118,862573,0.284,0.000,0.031,,0,24_release_2_0_signoff.rst
release_2_0_140,sign-off,2,39118,862573,1.176,0.000,0.031,,0,24_release_2_0_signoff.rst
release_2_0_160,sign-off,2,39118,862573,0.284,0.000,0.031,,0,24_release_2_0_signoff.rst
sq_grt_north,global route,2,,,0.757,,,52,,25_release_2_1_floorplan.rst
sq_grt_west,global route,2,,,0.981,,,2,,25_release_2_1_floorplan.rst
sq_first_routed,detailed route,2,,,0.626,,0.015,,0,25_release_2_1_floorplan.rst
sq_first_signoff,sign-off,2,37838,843810,0.627,0.000,0.067,,0,25_release_2_1_floorplan.rst
sq_tree_aim,sign-off,2,37838,838567,0.857,0.000,0.055,,0,25_release_2_1_floorplan.rst
sq_record,sign-off,2,37838,838567,0.857,0.000,0.055,,0,26_release_2_1_signoff.rst
release_2_1_sq,sign-off,2,37838,838567,0.857,0.000,0.055,,0,26_release_2_1_signoff.rst
sq_grt_north_rerun,global route,2,,,0.929,,,84,,25_release_2_1_floorplan.rst
sq_grt_west_rerun,global route,2,,,0.843,,,2,,25_release_2_1_floorplan.rst
capture_koloa_thp,timing,2,,,5.364,0.000,0.031,,,27_release_2_2_capture_timing.rst
capture_koloa_thp_160,timing,2,,,4.471,0.000,0.031,,,27_release_2_2_capture_timing.rst
capture_koloa_thp_sq,timing,2,,,5.260,0.000,0.055,,,27_release_2_2_capture_timing.rst
record_2_2_koloa_thp,sign-off,2,39118,862573,1.176,0.000,0.031,,0,27_release_2_2_capture_timing.rst
record_2_2_koloa_thp_160,sign-off,2,39118,862573,0.284,0.000,0.031,,0,27_release_2_2_capture_timing.rst
record_2_2_koloa_thp_sq,sign-off,2,37838,838567,0.857,0.000,0.055,,0,27_release_2_2_capture_timing.rst
release_2_2_140,sign-off,2,39118,862573,1.176,0.000,0.031,,0,29_release_2_2_signoff.rst
release_2_2_160,sign-off,2,39118,862573,0.284,0.000,0.031,,0,29_release_2_2_signoff.rst
release_2_2_sq,sign-off,2,37838,838567,0.857,0.000,0.055,,0,29_release_2_2_signoff.rst
mbist_first_grt_140,global route,2,,,-0.615,,,1308,,31_release_2_3_layouts.rst
mbist_first_sq,timing,2,,,0.806,,0.049,,,31_release_2_3_layouts.rst
mbist_gates_thp,timing,2,,,1.084,,0.020,,,31_release_2_3_layouts.rst
mbist_gates_sq,timing,2,,,0.761,,0.045,,,31_release_2_3_layouts.rst
mbist_capture_gate_thp,timing,2,,,1.166,,0.052,,,31_release_2_3_layouts.rst
mbist_capture_gate_sq,timing,2,,,0.591,,0.055,,,31_release_2_3_layouts.rst
record_2_3_koloa_thp,sign-off,2,39790,882608,1.069,0.000,0.044,,0,31_release_2_3_layouts.rst
record_2_3_koloa_thp_160,sign-off,2,39790,882608,0.177,0.000,0.044,,0,31_release_2_3_layouts.rst
record_2_3_koloa_thp_sq,sign-off,2,38776,864709,0.699,0.000,0.041,,0,31_release_2_3_layouts.rst
release_2_3_140,sign-off,2,39790,882608,1.069,0.000,0.044,,0,33_release_2_3_signoff.rst
release_2_3_160,sign-off,2,39790,882608,0.177,0.000,0.044,,0,33_release_2_3_signoff.rst
release_2_3_sq,sign-off,2,38776,864709,0.699,0.000,0.041,,0,33_release_2_3_signoff.rst
slew_eco_one_pass_thp,sign-off,2,39790,,1.012,,-0.048,,0,34_release_2_3_clock_slew.rst
slew_eco_one_pass_sq,sign-off,2,38776,864767,0.699,0.000,0.041,,0,34_release_2_3_clock_slew.rst
slew_eco_two_pass_thp,timing,2,,,1.043,,0.057,,,34_release_2_3_clock_slew.rst
slew_sram_cluster_150_thp,timing,2,,,1.044,,0.058,,,34_release_2_3_clock_slew.rst
slew_sram_250_thp,timing,2,,,1.065,,0.038,,,34_release_2_3_clock_slew.rst
record_2_3b_koloa_thp,sign-off,2,39790,898130,1.065,0.000,0.038,,0,34_release_2_3_clock_slew.rst
record_2_3b_koloa_thp_160,sign-off,2,39790,898130,0.173,0.000,0.038,,0,34_release_2_3_clock_slew.rst
record_2_3b_koloa_thp_sq,sign-off,2,38776,864767,0.699,0.000,0.041,,0,34_release_2_3_clock_slew.rst
release_2_3b_140,sign-off,2,39790,898130,1.065,0.000,0.038,,0,34_release_2_3_clock_slew.rst
release_2_3b_160,sign-off,2,39790,898130,0.173,0.000,0.038,,0,34_release_2_3_clock_slew.rst
release_2_3b_sq,sign-off,2,38776,864767,0.699,0.000,0.041,,0,34_release_2_3_clock_slew.rst

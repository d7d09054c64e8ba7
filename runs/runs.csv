run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,commit
pair_place_first,blw_pair,detailed placement,0.420,0.000,0.090,0.0999,not routed,263384,49.7,838b772
pair_place_depth28,blw_pair,detailed placement,0.482,0.000,0.011,0.0984,not routed,281961,49.8,e3d878d
top_place_first,blw_top,detailed placement,2.709,0.000,0.212,0.0991,not routed,206911,21.5,e3d878d
top_place_ports,blw_top,detailed placement,2.448,0.000,0.190,0.0980,not routed,208237,21.7,f8e73f3
top_route_first,blw_top,clock tree,2.344,0.000,0.052,not routed,not routed,210048,21.9,1d22ed4
top_route_first,blw_top,global route,1.436,0.000,0.069,0,not routed,219818,22.9,1d22ed4
top_route_first,blw_top,detailed route,1.090,0.000,0.049,0,0,219818,22.9,1d22ed4
top_signoff_first,blw_top,sign-off,0.621,0.000,0.022,0,0,220174,22.9,1d22ed4
pair_route_first,blw_pair,clock tree,0.289,0.000,0.100,not routed,not routed,296079,51.3,61488c8
pair_route_first,blw_pair,global route,0.374,0.000,0.100,0,not routed,297460,51.4,61488c8
pair_route_first,blw_pair,detailed route,0.376,0.000,0.076,0,0,297460,51.4,61488c8
pair_signoff_first,blw_pair,sign-off,0.339,0.000,0.068,0,0,297460,51.4,61488c8
top_route_shift,blw_top,clock tree,1.398,0.000,0.056,not routed,not routed,206078,21.5,caa0c53
top_route_shift,blw_top,global route,1.415,0.000,0.055,0,not routed,215371,22.5,caa0c53
top_route_shift,blw_top,detailed route,1.103,0.000,0.049,0,0,215371,22.5,caa0c53
pair_signoff_pass,blw_pair,sign-off,0.279,0.000,0.088,0,0,305420,53.6,afce827
top_signoff_pass,blw_top,sign-off,0.290,0.000,0.021,0,0,219766,22.9,fe7609c
function_mutants,blw_pair,function checks,not run,not run,not run,not run,not run,not run,not run,f388866
function_mutants,blw_top,function checks,not run,not run,not run,not run,not run,not run,not run,f388866
pair_route_upright,blw_pair,detailed route,0.345,0.000,0.121,0,0,305414,53.8,41db49c
pair_signoff_upright,blw_pair,sign-off,0.316,0.000,0.088,0,0,305414,53.8,41db49c
pair_views_parasitics,blw_pair,views,not run,not run,not run,not run,not run,not run,not run,0f6176d
top_route_upright,blw_top,detailed route,0.636,0.000,0.068,0,0,not recorded,not recorded,0f6176d
top_signoff_upright,blw_top,sign-off,0.107,0.000,0.059,0,0,225733,not recorded,0f6176d
faults_top,blw_top,faults check,not run,not run,not run,not run,not run,not run,not run,fa900a0
release_1_0,blw_pair,sign-off,0.316,0.000,0.088,0,0,305414,53.8,2148f92
release_1_0,blw_top,sign-off,0.107,0.000,0.059,0,0,225733,not recorded,2148f92
eco_function,blw_top_eco,function checks,not run,not run,not run,not run,not run,not run,not run,59fcf03
eco_route,blw_top_eco,sign-off subset,0.095,0.000,0.059,not run,not run,not recorded,not recorded,28ca8f6
release_1_1,blw_pair,sign-off,0.316,0.000,0.088,0,0,305414,53.8,927899e
release_1_1,blw_top,sign-off,0.107,0.000,0.059,0,0,225733,not recorded,927899e
release_1_1,blw_top_eco,sign-off,0.095,0.000,0.059,0,0,226336,not recorded,927899e
model_check_gain,blw_top,model check,not run,not run,not run,not run,not run,not run,not run,6c79167
function_release_1_2,blw_top,function checks,not run,not run,not run,not run,not run,not run,not run,f207d17
function_release_1_2,blw_pair,function checks,not run,not run,not run,not run,not run,not run,not run,f207d17
function_release_1_2,blw_top,faults check,not run,not run,not run,not run,not run,not run,not run,f207d17
spare_islands,blw_pair,own spare check,not run,not run,not run,not run,not run,not recorded,not recorded,f37a419
spare_islands,blw_top,own spare check,not run,not run,not run,not run,not run,not recorded,not recorded,f37a419
release_1_2,blw_pair,sign-off,0.228,0.000,0.082,0,0,320840,53.9,2d0137f
release_1_2,blw_top,sign-off,0.624,0.000,0.054,0,0,237957,not recorded,2d0137f
function_release_1_3,blw_top_eco,function checks,not run,not run,not run,not run,not run,not run,not run,810964d
eco_metal,blw_top_eco,ECO route and sign-off,0.624,0.000,0.054,0,0,237957,not recorded,170b84e
release_1_3,blw_pair,sign-off,0.228,0.000,0.082,0,0,320840,53.9,1cfb945
release_1_3,blw_top,sign-off,0.624,0.000,0.054,0,0,237957,not recorded,1cfb945
release_1_3,blw_top_eco,sign-off,0.624,0.000,0.054,0,0,237957,not recorded,1cfb945
power_baseline,blw_pair,power breakdown,not run,not run,not run,not run,not run,320840,53.9,1cfb945
power_baseline,blw_top_eco,power breakdown,not run,not run,not run,not run,not run,237957,not recorded,1cfb945
pair_fit_1_4,blw_pair,detailed route,0.217,0.000,0.088,0,0,319790,53.8,e81a2cd
top_route_1_4,blw_top,detailed route,0.886,0.000,0.101,0,0,not recorded,not recorded,e9e2a3f
release_1_4,blw_pair,sign-off,0.195,0.000,0.087,0,0,319790,53.8,acf1c05
release_1_4,blw_top,sign-off,0.862,0.000,0.087,0,0,220912,not recorded,acf1c05
clock_top_tree_1_5,blw_top,sign-off slack (build 7),0.948,0.000,0.097,0,0,not recorded,not recorded,a0c332a
release_1_5,blw_pair,sign-off,0.195,0.000,0.087,0,0,319790,53.8,ce46bb8
release_1_5,blw_top,sign-off,0.948,0.000,0.097,0,0,222035,not recorded,ce46bb8
capture_baseline_1_5,blw_pair,sign-off timing and crossings,0.195,0.000,0.087,0,not run,319790,53.8,47174d6
capture_baseline_1_5,blw_top,sign-off timing and crossings,0.948,0.000,0.097,0,not run,222035,not recorded,47174d6
capture_margin_1_6,blw_top,sign-off timing (build 1),0.951,0.000,0.091,0,not run,not recorded,not recorded,uncommitted
capture_margin_1_6,blw_top,sign-off timing (build 2),0.896,0.000,0.088,0,not run,223810,not recorded,9d24c5f
release_1_6,blw_pair,sign-off,0.195,0.000,0.087,0,0,319790,53.8,1393334
release_1_6,blw_top,sign-off,0.896,0.000,0.088,0,0,223810,not recorded,1393334
top_2x2_place_first,blw_top_2x2,global placement (floorplan 1: local logic fenced),not timed,not timed,not timed,0.0938,not routed,85190,not recorded,not committed
top_2x2_place_first,blw_top_2x2,detailed route (floorplan 2: port regions 240 um),1.447,0.000,0.069,2,0,215514,not recorded,64b18ba
top_2x2_place_first,blw_top_2x2,global route (floorplan 3: decoder and bridge fenced),not timed,not timed,not timed,8106,not routed,not recorded,not recorded,not committed
top_2x2_place_first,blw_top_2x2,detailed route (floorplan 4: port regions by area),1.374,0.000,0.105,0,0,214286,not recorded,5a55b3f
release_1_7,blw_pair,sign-off,0.195,0.000,0.087,0,0,319790,53.8,5a55b3f
release_1_7,blw_top,sign-off,0.896,0.000,0.088,0,0,223810,not recorded,5a55b3f
release_1_7,blw_top_2x2,sign-off,1.410,0.000,0.096,0,0,214286,not recorded,5a55b3f
pair_fit_1_8,blw_pair,detailed route (first build: controller of 37 registers),0.146,0.000,0.088,not recorded,not recorded,322553,54.1,5d81db3
pair_fit_1_8,blw_pair,detailed route (second build: controller of 33 registers),0.264,0.000,0.114,not recorded,not recorded,319795,53.8,562241e
pair_fit_1_8,blw_pair,detailed route (global placement without its own buffering),0.359,0.000,0.078,not recorded,not recorded,316132,53.4,e552c56
release_1_8,blw_pair,sign-off,0.130,0.000,0.097,0,0,315693,53.3,c25091d
release_1_8,blw_top,sign-off,1.064,0.000,0.100,0,0,229865,not recorded,c25091d
release_1_8,blw_top_2x2,sign-off,1.407,0.000,0.013,0,0,215837,not recorded,c25091d
release_1_9,blw_pair,sign-off,0.252,0.000,0.072,0,0,316190,53.4,f6de0f7
release_1_9,blw_top,sign-off,0.950,0.000,0.045,0,0,226816,not recorded,f6de0f7
release_1_9,blw_top_2x2,sign-off,1.426,0.000,0.061,0,0,214896,not recorded,f6de0f7

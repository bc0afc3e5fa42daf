level,run,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2
expt_slice,partitions_placement,6_detail_place,176.1,0.0,,,,3931
expt_update,partitions_placement,6_detail_place,72.0,0.0,,,,3085
expt_slice,partitions_clock_tree (SRAM on leaf net),8_cts,60.5,0.0,4.6,,,
expt_slice,partitions_clock_tree (SRAM clock buffer),8_cts,60.5,0.0,5.0,,,
expt_update,partitions_clock_tree,8_cts,30.8,0.0,3.5,,,
expt_slice,expt_slice_global_route (adjustment 0.25),9_global_route,,,,7,,
expt_slice,expt_slice_global_route (adjustment 0.15),9_global_route,50.1,0.0,6.0,0,,
expt_update,partitions_routing,9_global_route,15.6,0.0,6.0,0,,
expt_slice,partitions_routing,6_final,30.9,0.0,-10.3,0,0,4253
expt_update,partitions_routing,6_final,5.4,0.0,2.6,0,0,3462
expt_top,expt_top_clock_tree,6_detail_place,289.6,0.0,,,,1181
expt_top,expt_top_clock_tree,8_cts,-4.9,-4.9,7.9,,,1419
expt_top,expt_top_global_route,9_global_route,86.1,0.0,10.0,0,,
expt_top,expt_top_final,6_final,57.1,0.0,-19.3,0,0,1424
expt_top,expt_top_eco,6_final,,,-18.8,,0,1447
expt_slice,partitions_rebuild,8_cts,42.5,0.0,4.5,,,
expt_slice,partitions_rebuild,9_global_route,22.6,0.0,5.5,0,,
expt_update,partitions_rebuild,8_cts,3.9,0.0,2.5,,,
expt_update,partitions_rebuild,9_global_route,18.5,0.0,6.0,0,,
expt_slice,partitions_rebuild (M5 pairs across the width),8_cts,55.9,0.0,4.9,,,
expt_slice,partitions_rebuild (M5 pairs across the width),9_global_route,4.9,0.0,4.0,0,,
expt_top_b0,expt_top_b0,6_final,136.2,0.0,-19.4,,0,1457
expt_slice,partitions_routed,10_route,-1.8,-3.2,0.8,0,0,
expt_slice,partitions_routed (ECO),6_final,9.5,0.0,0.5,0,0,4204.6
expt_update,partitions_routed,10_route,32.8,0.0,-2.3,0,0,
expt_update,partitions_routed (ECO, Vt only),6_final,32.8,0.0,-0.3,0,0,
expt_top,expt_top_routed,10_route,81.4,0.0,-3.5,0,0,
expt_top,expt_top_routed (ECO),6_final,77.1,0.0,9.9,0,0,
expt_top,expt_top_routed (second ECO),6_final,75.1,0.0,9.0,0,0,
expt_top_b0,expt_top_b0 (rebuilt A0),6_final,76.8,0.0,10.0,0,0,1459
expt_update,partitions_balanced,6_final,28.8,0.0,5.0,0,0,3487
expt_slice,partitions_balanced,6_final,4.9,0.0,2.6,0,0,4273
expt_top,expt_top_balanced (ECO),6_final,79.8,0.0,11.0,0,0,
expt_top,expt_top_balanced (sign-off),6_final,80.9,0.0,9.0,0,0,
expt_slice,partitions_trimmed (ECO clock pass),6_final,1.9,0.0,0.6,0,0,4271
expt_top,expt_top_trimmed (ECO clock and port pass),6_final,88.5,0.0,6.2,0,0,
expt_top_b0,expt_top_b0 (A0 after the clock pass),6_final,88.4,0.0,7.3,0,0,1524
expt_top,expt_top_repeaters (global route),9_global_route,117.7,0.0,7.6,0,,
expt_top,expt_top_repeaters (final),6_final_preeco,98.2,0.0,-5.5,0,0,
expt_top,expt_top_repeaters (ECO),6_final_eco,70.0,0.0,1.3,0,0,
expt_top,expt_top_repeaters (clock Vt),6_final,73.2,0.0,6.8,0,0,
expt_top,expt_top_repeaters (sign-off),6_final,72.8,0.0,6.8,0,0,1369
expt_slice,expt_slice_clean (clock cells one site apart),8_cts,46.6,0.0,4.2,,,
expt_slice,expt_slice_clean (clock cells one site apart),9_global_route,34.7,0.0,5.5,0,,
expt_slice,expt_slice_clean (clock cells one site apart),6_final_preeco,12.3,0.0,-3.9,0,0,4303
expt_slice,expt_slice_clean (clock cells one site apart),6_final,12.3,0.0,3.1,,0,
expt_top,expt_top_clean (clean partitions),6_final_preeco,74.0,0.0,2.2,,1,
expt_top,expt_top_clean (clean partitions),6_final,13.5,0.0,2.2,,2,
expt_top,make_signoff_release (f335de8),6_final,58.0,0.0,7.2,,0,
expt_top_b0,make_signoff_release (f335de8),6_final,58.8,0.0,7.5,,0,
expt_slice,expt_slice_strip first attempt (3f2d04f),10_route,-55.5,-195.4,-1.4,,0,
expt_slice,expt_slice_strip third attempt (91b7610),10_route,-8.6,-8.6,-5.2,,0,
expt_update,expt_slice_strip release build (91b7610),6_final,33.3,0.0,5.0,,0,
expt_slice,expt_slice_strip fourth clock tree (a633a55),6_final,5.9,0.0,-6.0,,0,
expt_slice,expt_slice_strip fourth clock tree ECO (4336810),6_final,6.9,0.0,2.6,,0,
expt_update,expt_slice_strip release build ECO (4336810),6_final,27.1,0.0,4.5,,0,
expt_top,expt_top_release11 route (d5f4fc1),6_final_preeco,4.7,0.0,-11.8,,0,
expt_slice,expt_slice_strip upper levels moved (57c936c),6_final_preeco,-34.2,-53.6,-2.8,,0,
expt_update,expt_slice_strip rail move release build ECO (5247acf),6_final,31.4,0.0,5.0,,0,
expt_slice,expt_slice_strip gated roots beside their gates (5247acf),6_final_preeco,-21.4,-77.6,1.8,,0,
expt_update,partitions_refusal global route repaired (8bae3b7),5_global_route,10.0,0.0,6.0,0,,
expt_update,partitions_refusal ECO (85699fe),6_final,9.8,0.0,5.0,,0,
expt_slice,partitions_refusal first pass ECO (85699fe),6_final,12.8,0.0,5.1,,0,
expt_slice,partitions_release11 first tree global route repaired (2382dd3),5_global_route,3.0,0.0,-4.3,0,,
expt_update,partitions_release11 global route repaired (2382dd3),5_global_route,0.5,0.0,5.8,0,,
expt_slice,partitions_release11 first tree route (2382dd3),6_final_preeco,-24.1,-29.2,-7.0,,0,
expt_update,partitions_release11 route (2382dd3),6_final_preeco,-10.1,-37.2,3.1,,0,
expt_update,partitions_release11 ECO (2382dd3),6_final,10.1,0.0,4.6,,0,
expt_update,partitions_release11 sign-off (538d192),6_final,7.4,0.0,4.6,,0,
expt_slice,partitions_release11 second tree global route repaired (538d192),5_global_route,7.7,0.0,6.0,0,,
expt_slice,partitions_release11 second tree route (538d192),6_final_preeco,-24.5,-25.1,-7.5,,0,
expt_slice,partitions_release11 second tree ECO (538d192),6_final,5.5,0.0,2.7,,0,
expt_slice,partitions_release11 third build global route repaired (2291c0c),5_global_route,7.7,0.0,6.0,0,,
expt_update,partitions_release11 third build global route repaired (2291c0c),5_global_route,0.5,0.0,5.8,0,,
expt_slice,partitions_release11 third build ECO with slew split of one-load nets (00a2929),6_final,7.0,0.0,2.8,,0,
expt_update,partitions_release11 third build ECO (00a2929),6_final,10.1,0.0,4.6,,0,

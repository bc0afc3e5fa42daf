name,figure,value
expt_slice,bench_lookups_per_kcycle,600
expt_slice,cell_area_um2,4304.23
expt_slice,core_area_um2,17126.5
expt_slice,die_area_um2,17344.8
expt_slice,excepted_endpoints,0
expt_slice,exceptions,3
expt_slice,hold_slack_ns,0.002774
expt_slice,period_ns,1
expt_slice,power_mw,48.6275
expt_slice,setup_slack_ns,0.007046
expt_slice,synth_cells,28909
expt_slice,timed_endpoints,15862
expt_slice,wire_length_um,334344
expt_top,bench_lookups_per_kcycle,600
expt_top,cell_area_um2,1368.73
expt_top,core_area_um2,91413.6
expt_top,die_area_um2,92807.7
expt_top,excepted_endpoints,372
expt_top,exceptions,11
expt_top,hold_slack_ns,0.00725
expt_top,max_delays_ns,0.8
expt_top,period_ns,1
expt_top,power_mw,206.211
expt_top,setup_slack_ns,0.052615
expt_top,synth_cells,5511
expt_top,timed_endpoints,9200
expt_top,wire_length_um,186874
expt_top_b0,bench_lookups_per_kcycle,600
expt_top_b0,cell_area_um2,1373.1
expt_top_b0,cells_added_or_moved,333
expt_top_b0,core_area_um2,91413.6
expt_top_b0,die_area_um2,92807.7
expt_top_b0,excepted_endpoints,372
expt_top_b0,exceptions,11
expt_top_b0,hold_slack_ns,0.007467
expt_top_b0,max_delays_ns,0.8
expt_top_b0,period_ns,1
expt_top_b0,power_mw,206.126
expt_top_b0,setup_slack_ns,0.052886
expt_top_b0,synth_cells,5511
expt_top_b0,timed_endpoints,9200
expt_top_b0,wire_length_um,183139
expt_update,bench_lookups_per_kcycle,600
expt_update,cell_area_um2,3471.26
expt_update,core_area_um2,4743.05
expt_update,die_area_um2,4881.6
expt_update,excepted_endpoints,0
expt_update,exceptions,2
expt_update,hold_slack_ns,0.004618
expt_update,period_ns,1
expt_update,power_mw,4.4908
expt_update,setup_slack_ns,0.009739
expt_update,synth_cells,17960
expt_update,timed_endpoints,19020
expt_update,wire_length_um,151956

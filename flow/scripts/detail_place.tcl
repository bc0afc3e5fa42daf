# Detailed placement and setup repair

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_global_place
set_flow_layers
set_flow_dont_use
set_flow_padding

# legalize
place_screen_on
detailed_placement
estimate_parasitics -placement
report_timing_summary legalized

# repair setup, then legalize the changes
repair_timing -setup -repair_tns 100 -max_utilization 90
detailed_placement
optimize_mirroring
place_screen_off
check_placement -verbose
estimate_parasitics -placement
report_timing_summary detail_place

# connect supplies of new buffers
global_connect

save_stage 6_detail_place

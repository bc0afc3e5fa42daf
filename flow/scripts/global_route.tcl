# Global route and repair

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_corners 8_cts
set_flow_layers
set_flow_dont_use
set_flow_padding

# Placement reserves a quarter of every layer. The slice overflowed by 7
# under its SRAM columns with that, at a third of its resources, so its
# router gets more of them. The update partition routes at 0.25.
set route_adjustment 0.25
if {$level eq "expt_slice"} {
  set route_adjustment 0.15
}
set_global_routing_layer_adjustment M2-$max_routing_layer $route_adjustment

# route globally
pin_access
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing global_route

# Repair slew and capacitance on routed estimates with a margin. Routing
# left pins up to 450 ps against the 320 ps limit where the estimate here
# had shown none.
repair_design -slew_margin 25 -cap_margin 20 -max_utilization 90
global_route -start_incremental
place_screen_on
detailed_placement
place_screen_off
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing

# repair setup, then hold with margin for flat timing at the top
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 90
set input_clock_pins [input_register_clock_pins [find_port_registers]]
set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $port_hold_margin}] $input_clock_pins
repair_timing -hold -hold_margin 6 -max_utilization 90 -max_buffer_percent 30
unset_clock_uncertainty -hold $input_clock_pins

# Setup repair removes buffers, which left a placement buffer with 33 loads
# at 420 ps in the slice, so slew is repaired again.
repair_design -slew_margin 25 -cap_margin 20 -max_utilization 90
global_route -start_incremental
place_screen_on
detailed_placement
place_screen_off
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt

# check antennas on the global routes
repair_antennas
check_placement -verbose
check_antennas -report_file $report_dir/global_route_antennas.txt

global_connect
estimate_parasitics -global_routing
report_corner_timing global_route_repaired
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

save_stage 9_global_route

# Top global route and repair

source [file join [file dirname [info script]] top_corners.tcl]
set ::clock_tree_built 1
load_corners 8_cts
set_flow_layers
set_flow_dont_use

set repair_displacement {200 120}

# The frozen outline leaves 11.6 um of channel west of the slices, where 12
# had served, and the router overflowed there by one track in five places
# with a quarter of each layer held back. It keeps a fifth.
set_global_routing_layer_adjustment M2-$max_routing_layer 0.20

# Take the tree builder's double-spacing rule off the clock nets. An
# incremental route after repair stopped on a heap underflow (GRT-0183)
# with the rule on.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route globally, with long nets on the layers of least resistance.
# Repeaters every 100 um and half of M2 taken out of the spine left 47
# overflows in the spine west of the slices, so neither is used.
pin_access
global_route -resistance_aware -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing global_route

# Repair slew and capacitance on routed estimates. The long-wire buffers go
# along the routes, some of them over a partition, so legalization may
# move a cell as far as the spine. Sign-off read the slow nets' slew up to
# 1.29 times this estimate (90th percentile), hence the margin.
repair_design -slew_margin 25 -cap_margin 20
global_route -start_incremental
detailed_placement -max_displacement $repair_displacement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing

# repair setup at SS, then hold at FF
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 90
repair_timing -hold -hold_margin 10 -max_utilization 90 -max_buffer_percent 30
global_route -start_incremental
detailed_placement -max_displacement $repair_displacement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_corner_timing global_route_repaired
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_partition_clocks

# wire of the spine buses by layer
set spine_nets {}
foreach pattern {bus_fields*/QN u_slice*/result_out* u_slice*/resp_out*} {
  foreach pin [get_pins -quiet $pattern] {
    lappend spine_nets [get_full_name [get_nets -of_objects $pin]]
  }
}
report_wire_length -net [lsort -unique $spine_nets] -global_route -verbose \
  -file $report_dir/spine_wire_length.txt

save_stage 9_global_route

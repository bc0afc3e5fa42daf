# Detailed route

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_markers.tcl]
set ::clock_tree_built 1
load_corners 9_global_route
set_flow_layers

# route
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -output_maze $report_dir/route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# repair antennas, routing again only where diodes went in
if {[check_antennas -report_file $report_dir/route_antennas.txt] > 0} {
  repair_antennas
  detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -verbose 1
  check_antennas -report_file $report_dir/route_antennas.txt
}
set markers [route_markers_left $report_dir/route_drc.rpt]
if {$markers > 0} {
  write_db $build_dir/10_route_markers.odb
  error "The detailed route left $markers markers (route_drc.rpt, 10_route_markers.odb)"
}

if {![design_is_routed]} {
  error "Some nets are not routed"
}
report_design_area

save_stage 10_route

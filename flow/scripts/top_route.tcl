# Top detailed route

source [file join [file dirname [info script]] top_corners.tcl]
source [file join [file dirname [info script]] top_route_block.tcl]
set ::clock_tree_built 1
load_corners 9_global_route
set_flow_layers

# route
set obstructions [block_partitions_m7 [ord::get_db_block] 1]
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
unblock_partitions_m7 $obstructions

# A route that leaves markers gets the signal nets named in them routed
# again from their global route, twice at most. The release 1.1 top's
# route ended its 64 iterations with 2 M5 spacing markers on nets beside
# slice 2's pins, which no iteration after the 40th changed.
proc marked_signal_nets {block report} {
  set input [open $report]
  set text [read $input]
  close $input
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

set block [ord::get_db_block]
for {set attempt 1} {$attempt <= 2} {incr attempt} {
  set markers [route_markers_left $report_dir/route_drc.rpt]
  set nets [marked_signal_nets $block $report_dir/route_drc.rpt]
  if {$markers == 0 || [dict size $nets] == 0} {
    break
  }
  puts "Route left $markers markers; routing their [dict size $nets] signal nets again: [join [dict keys $nets] {, }]"
  global_route -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set obstructions [block_partitions_m7 $block 1]
  detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -output_maze $report_dir/route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1
  unblock_partitions_m7 $obstructions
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

# Top B0 interface ECO

source [file join [file dirname [info script]] top_corners.tcl]
set ::clock_tree_built 1

# Run as two sessions, B0_STEP route and then final, because extraction
# drops the router's patches from the database that it runs on and the
# hold repair needs extracted parasitics of the new routes.
set step $::env(B0_STEP)
set source_dir $build_dir
if {[info exists ::env(B0_SOURCE)]} {
  set source_dir [file normalize $::env(B0_SOURCE)]
}
set out_dir $root/build/expt_top_b0
if {[info exists ::env(B0_BUILD)]} {
  set out_dir [file normalize $::env(B0_BUILD)]
}
set report_dir $out_dir/reports
file mkdir $report_dir

# Partition views come from their view folders. B0_VIEWS can name other
# folders, one pair of partition and folder each.
foreach part $partition_levels {
  set view_dir($part) $root/build/$part/views
}
if {[info exists ::env(B0_VIEWS)]} {
  foreach {part folder} $::env(B0_VIEWS) {
    set view_dir($part) [file normalize $folder]
  }
}

# read both corners, fast first as in the A0 ECO
set corner_names {FF SS}
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
define_corners {*}$corner_names
foreach corner $corner_names {
  foreach vt $vt_tags {
    foreach {group release} $library_releases {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib*]
    }
  }
  foreach part $partition_levels {
    read_liberty -corner $corner $view_dir($part)/${part}_$corner.lib
  }
}

# load the step's database with its extracted parasitics
if {$step eq "route"} {
  set start $source_dir/6_final
} else {
  set start $out_dir/b0_route
}
puts "B0 $step step from $start.odb"
read_db $start.odb
read_flow_sdc
source $platform/setRC.tcl
set_flow_layers
set_flow_dont_use
set block [ord::get_db_block]
foreach corner $corner_names {
  read_spef -corner $corner $start.spef
}
read_flow_sdc
report_corner_timing b0_${step}_start

# find the command link and its port cells
# Each port's chain runs through buffers up to the first other cell. In A0
# a buffer north of the spine serves the north route, so it moves. The
# buffers beside the port flops, some of them in the spine's lowest rows,
# stay.
set link_patterns {cmd_valid cmd_data* cmd_credit cpl_valid cpl_data* cpl_credit}
set spine_top [dict get [floorplan_marks] spine_top]

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc buffer_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {$direction eq "in" && [$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
    if {$direction eq "out" && [$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set link_ports {}
set link_buffers {}
set moved_cells {}
foreach port [port_names $link_patterns] {
  set bterm [$block findBTerm $port]
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  set net [$bterm getNet]
  set chain {}
  set previous NULL
  # walk into the core while each net has one other end
  while {true} {
    set ends [lmap iterm [$net getITerms] {
      if {[$iterm getInst] eq $previous} continue
      set iterm
    }]
    if {[llength $ends] != 1} {
      break
    }
    set end [[lindex $ends 0] getInst]
    if {![is_buffer $end]} {
      break
    }
    lappend chain $end
    set previous $end
    set net [buffer_net $end $direction]
  }
  set movable {}
  set anchor {}
  foreach inst $chain {
    dict set link_buffers [$inst getName] 1
    if {[ord::dbu_to_microns [lindex [$inst getLocation] 1]] > $spine_top} {
      lappend movable $inst
    } elseif {$anchor eq ""} {
      set anchor $inst
    }
  }
  if {$anchor eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $previous} {
        set anchor [$iterm getInst]
        break
      }
    }
  }
  dict set link_ports $port [dict create bterm $bterm movable $movable anchor $anchor]
  lappend moved_cells {*}$movable
}
puts "Command link: [dict size $link_ports] ports, [dict size $link_buffers] port buffers, [llength $moved_cells] north of the spine"

proc signal_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc clear_wires {nets} {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Rerouting [dict size $nets] nets"
}

# Legalize the given cells with every other cell locked, then give the
# others their status back.
proc legalize_only {insts} {
  global block

  set statuses {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED SUGGESTED} && $inst ni $insts} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {20 10}
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
}

# Route the changed nets. An ECO route on a routed top can stop on a pin
# without access (DRT-1231) on a net that the ECO did not touch, so the
# wires of that pin's cell are cleared and the route is run again.
proc route_changes {tag} {
  global block report_dir

  global_route -end_incremental -congestion_report_file $report_dir/${tag}_congestion.rpt
  set cleared {}
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $report_dir/${tag}_drc.rpt \
        -output_maze $report_dir/${tag}_maze.log \
        -drc_report_iter_step 5 \
        -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {[llength $pins] == 0 || $attempt == 3} {
      error "Detailed route failed: $message"
    }
    set insts {}
    foreach {match pin} $pins {
      set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
      if {$inst eq "NULL"} {
        error "Detailed route stopped at $pin, which is no instance pin"
      }
      lappend insts $inst
    }
    set nets [signal_nets $insts]
    set cleared [dict merge $cleared $nets]
    puts "Attempt $attempt stopped at [llength $insts] pins without access"
    global_route -start_incremental
    clear_wires $nets
    global_route -end_incremental
  }
  if {![design_is_routed]} {
    error "Some nets are not routed"
  }
  return [dict size $cleared]
}

if {$step eq "route"} {
  # keep A0's cells for the comparison at the end
  set listing [open $out_dir/a0_cells.txt w]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      puts $listing "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
  }
  close $listing

  # Order the pins as their anchors stand from west to east, so that no
  # two routes cross on the way to the port flops.
  set order {}
  set anchor_sum 0.0
  dict for {port info} $link_ports {
    set x [ord::dbu_to_microns [lindex [[dict get $info anchor] getLocation] 0]]
    lappend order [list $x $port]
    set anchor_sum [expr {$anchor_sum + $x}]
  }
  set order [lmap entry [lsort -real -index 0 $order] {lindex $entry 1}]
  set anchor_mean [expr {$anchor_sum / [llength $order]}]

  remove_fillers
  global_route -start_incremental

  # move the pins to the south edge
  # The pins go on every third M5 track, centred on the port flops. They
  # stay clear of the scan pins on either side by 1 um and end 1 um short
  # of slice 2, because M7 over a partition is blocked.
  set pin_layer M5
  set pin_size {0.024 0.084}
  set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
  set track_origin [ord::dbu_to_microns [lindex [$track_grid getGridX] 0]]
  set track_pitch 0.048
  set pin_step [expr {3 * $track_pitch}]
  set west_limit [dict get [floorplan_marks] core_left]
  set east_limit [expr {[lindex [inst_box u_slice2] 0] - 1.0}]
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] > 0 || [dict exists $link_ports [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    if {$right < $anchor_mean} {
      set west_limit [expr {max($west_limit, $right + 1.0)}]
    } else {
      set east_limit [expr {min($east_limit, $left - 1.0)}]
    }
  }
  set span [expr {([llength $order] - 1) * $pin_step}]
  set pin_left [expr {$anchor_mean - $span / 2}]
  set pin_left [expr {max(min($pin_left, $east_limit - $span), $west_limit)}]
  # Snap to the track grid, towards the east where the west limit would
  # be crossed: the window between the scan pins can be less than one
  # track wider than the pins' span.
  set pin_left [expr {$track_origin + floor(($pin_left - $track_origin) / $track_pitch) * $track_pitch}]
  if {$pin_left < $west_limit} {
    set pin_left [expr {$pin_left + $track_pitch}]
  }
  if {$pin_left < $west_limit || $pin_left + $span > $east_limit} {
    error [format "The command link needs %.3f um of the south edge, which has %.3f um" $span [expr {$east_limit - $west_limit}]]
  }
  puts [format "Command-link pins on %s from %.3f to %.3f um" $pin_layer $pin_left [expr {$pin_left + $span}]]

  set pin_center_y [expr {[lindex $pin_size 1] / 2}]
  set index 0
  foreach port $order {
    set x [expr {$pin_left + $index * $pin_step}]
    place_pin -pin_name $port -layer $pin_layer -location [list $x $pin_center_y] -pin_size $pin_size -placed_status
    dict set link_ports $port x $x
    incr index
  }

  # set the moved buffers along the new route
  # Each buffer north of the spine goes to its share of the straight line
  # from the new pin to the buffer that stays beside the port flops.
  dict for {port info} $link_ports {
    set movable [dict get $info movable]
    set anchor_location [[dict get $info anchor] getLocation]
    set pin_x [ord::microns_to_dbu [dict get $info x]]
    set index 1
    foreach inst $movable {
      set share [expr {double($index) / ([llength $movable] + 1)}]
      set x [expr {round($pin_x + $share * ([lindex $anchor_location 0] - $pin_x))}]
      set y [expr {round($share * [lindex $anchor_location 1])}]
      $inst setLocation $x $y
      incr index
    }
  }
  legalize_only $moved_cells

  # route the pin nets and the nets of the moved buffers
  set nets [signal_nets $moved_cells]
  dict for {port info} $link_ports {
    set net [[dict get $info bterm] getNet]
    dict set nets [$net getName] $net
  }
  clear_wires $nets
  set cleared [route_changes b0_route]

  # save before extraction, which drops the router's patches
  write_db $out_dir/b0_route.odb
  puts "Saved $out_dir/b0_route.odb"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/b0_route.spef

  set summary [open $report_dir/b0_route_summary.txt w]
  puts $summary [format "pins moved     %d command-link pins to the south edge, %s %.3f to %.3f um" \
    [dict size $link_ports] $pin_layer $pin_left [expr {$pin_left + $span}]]
  puts $summary "route step     [llength $moved_cells] buffers moved, [dict size $nets] nets rerouted, $cleared more cleared for pin access"
  close $summary
  puts [exec cat $report_dir/b0_route_summary.txt]
  exit
}

# delay quick command-link inputs
# The new route from the south edge is shorter than the A0 route, so some
# cmd_data bits come under the hold margin. Endpoints are buffered one at a
# time and timed again at both corners. Only paths from the link's inputs
# are repaired.
set link_inputs [get_ports {cmd_valid cmd_data* cpl_credit}]
set link_outputs [get_ports {cmd_credit cpl_valid cpl_data*}]
set hold_margin 10
set hold_cell BUFx2_ASAP7_75t_R
set hold_buffers {}
set hold_started 0
for {set round 1} {$round <= 6} {incr round} {
  set endpoints {}
  set pins {}
  foreach corner $corner_names {
    foreach path [find_timing_paths -path_delay min -scenes $corner -from $link_inputs -group_path_count 500 \
        -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
      set pin [get_property $path endpoint]
      set slack [get_property $path slack]
      set name [get_full_name $pin]
      if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
        dict set endpoints $name $slack
        dict set pins $name $pin
      }
    }
  }
  if {[dict size $endpoints] == 0} {
    break
  }
  if {!$hold_started} {
    global_route -start_incremental
    set hold_started 1
  }
  puts "Hold round $round: [dict size $endpoints] link endpoints under $hold_margin ps"
  dict for {name slack} $endpoints {
    set count [expr {[llength $hold_buffers] + 1}]
    insert_buffer -buffer_cell $hold_cell -load_pins [dict get $pins $name] \
      -buffer_name b0_hold_$count -net_name b0_hold_net_$count
    lappend hold_buffers $name
    puts [format "  b0_hold_%d before %s (%.1f ps)" $count $name $slack]
  }
}

# The buffer names carry a number that insert_buffer appends, so the new
# cells are found by their prefix.
set hold_buffers [lmap inst [$block getInsts] {
  if {![string match b0_hold_* [$inst getName]]} continue
  set inst
}]
set hold_nets {}
set hold_cleared 0
if {[llength $hold_buffers] > 0} {
  legalize_only $hold_buffers
  set hold_nets [signal_nets $hold_buffers]
  clear_wires $hold_nets
  set hold_cleared [route_changes b0_final]
}
puts "Inserted [llength $hold_buffers] hold buffers"

# fill and connect supplies
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# Rename any net that shares its name with an instance, because Yosys reads
# the netlist with one namespace for both.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "Renaming net [$net getName]"
    $net rename [$net getName]_net
  }
}

# save before extraction, which drops the router's patches
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
puts "Saved $out_dir/6_final.odb"

# extract and time again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner $corner_names {
  read_spef -corner $corner $out_dir/6_final.spef
}
read_flow_sdc
report_corner_timing b0_final
foreach {corner kind name} {SS max setup FF min hold} {
  report_checks -path_delay $kind -scenes $corner -from $link_inputs -group_path_count 5 \
    -fields {fanout cap slew} -digits 1 > $report_dir/b0_link_in_${name}_paths.txt
  report_checks -path_delay $kind -scenes $corner -to $link_outputs -group_path_count 5 \
    -fields {fanout cap slew} -digits 1 > $report_dir/b0_link_out_${name}_paths.txt
}
report_check_types -max_slew -max_capacitance -violators > $report_dir/b0_electrical.txt

# Take each slack at once, since the next search frees the paths.
proc link_slack {kind corner} {
  global link_inputs link_outputs

  set worst 1e9
  foreach {side ports} [list -from $link_inputs -to $link_outputs] {
    foreach path [find_timing_paths -path_delay $kind -scenes $corner $side $ports -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# compare cells with A0
set a0_cells {}
set listing [open $out_dir/a0_cells.txt]
while {[gets $listing line] >= 0} {
  lassign [split $line] name master x y
  dict set a0_cells $name [list $master $x $y]
}
close $listing

set added {}
set moved {}
set resized {}
set current {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set name [$inst getName]
  dict set current $name 1
  if {![dict exists $a0_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $a0_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {[list $x $y] ne [$inst getLocation]} {
    lappend moved $name
  }
}
set removed [lmap name [dict keys $a0_cells] {
  if {[dict exists $current $name]} continue
  set name
}]

set clock_cells {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict set clock_cells [$inst getName] 1
      break
    }
  }
}
set clock_changed [lmap name [concat $moved $resized $removed] {
  if {![dict exists $clock_cells $name]} continue
  set name
}]
set stray [lmap name $moved {
  if {[dict exists $link_buffers $name]} continue
  set name
}]

file copy -force $report_dir/b0_route_summary.txt $report_dir/b0_summary.txt
set summary [open $report_dir/b0_summary.txt a]
proc note {line} {
  global summary
  puts $line
  puts $summary $line
}
note "final step     [llength $hold_buffers] hold buffers added, [dict size $hold_nets] nets rerouted, $hold_cleared more cleared for pin access"
note "against A0     [llength $added] cells added, [llength $moved] moved, [llength $resized] resized, [llength $removed] removed"
note "clock tree     [llength $clock_changed] clock-tree cells changed"
foreach {corner kind} {SS max SS min FF min} {
  set scene [sta::find_scene $corner]
  note [format "%-5s at %-2s    worst slack %7.1f ps  TNS %8.1f ps" \
    [expr {$kind eq "max" ? "setup" : "hold"}] $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $kind]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $kind]]]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
note [format "cells          %.0f um2 without partitions and fill" $cell_area]
foreach {corner kind} {SS max SS min FF min} {
  note [format "link %-5s at %-2s worst slack %7.1f ps" \
    [expr {$kind eq "max" ? "setup" : "hold"}] $corner [link_slack $kind $corner]]
}
close $summary

set listing [open $report_dir/b0_cells.txt w]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
  foreach name [lsort $names] {
    puts $listing "$kind $name"
  }
}
close $listing

# picture of the B0 top
save_image -width 600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $report_dir/b0_final.png
puts "Wrote $report_dir/b0_summary.txt, b0_cells.txt and b0_final.png"

# check the ECO's limits
if {[llength $added] + [llength $moved] > 1500} {
  error "[expr {[llength $added] + [llength $moved]}] cells added or moved, over 1,500"
}
if {[llength $clock_changed] > 0} {
  error "Clock-tree cells changed: [lrange $clock_changed 0 9]"
}
if {[llength $removed] > 0 || [llength $resized] > 0} {
  error "[llength $removed] cells removed and [llength $resized] resized, where the ECO only adds and moves"
}
if {[llength $stray] > 0} {
  error "Cells other than command-link buffers moved: [lrange $stray 0 9]"
}

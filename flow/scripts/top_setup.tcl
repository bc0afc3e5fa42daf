# Top stage setup

source [file join [file dirname [info script]] setup.tcl]

proc inst_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# Return the edges of the floorplan's regions, measured from the placed partitions.
proc floorplan_marks {} {
  global strip_width

  set core [[ord::get_db_block] getCoreArea]
  dict set marks core_left [ord::dbu_to_microns [$core xMin]]
  dict set marks core_bottom [ord::dbu_to_microns [$core yMin]]
  dict set marks core_right [ord::dbu_to_microns [$core xMax]]
  dict set marks core_top [ord::dbu_to_microns [$core yMax]]
  dict set marks spine_bottom [lindex [inst_box u_slice2] 3]
  dict set marks spine_top [lindex [inst_box u_slice0] 1]
  dict set marks west_right [lindex [inst_box u_update] 2]
  dict set marks slice_left [lindex [inst_box u_slice0] 0]
  dict set marks strip_left [expr {[dict get $marks core_right] - $strip_width}]
  return $marks
}

# Return each region's box, {x1 y1 x2 y2} in um
proc region_boxes {} {
  set marks [floorplan_marks]
  dict with marks {}
  return [dict create \
    west_spine [list $core_left $spine_bottom $slice_left $spine_top] \
    south_west [list $core_left $core_bottom $slice_left $spine_bottom] \
    merge_strip [list $strip_left $core_bottom $core_right $core_top]]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc constrain_top_pins {} {
  global key_pin_reach

  set marks [floorplan_marks]
  dict with marks {}

  # lookup keys and clock west at the spine, results east at the spine
  set_io_pin_constraint -region left:[expr {$spine_bottom - $key_pin_reach}]-$spine_top \
    -pin_names [port_names {clk rst_n key_*}]
  set_io_pin_constraint -region right:[expr {$spine_bottom - 4}]-[expr {$spine_top + 4}] \
    -pin_names [port_names {res_*}]

  # Ring and A0 command link north over the channel beside the update
  # partition, and the scan pins of the top and the update partition south
  # under the south-west region. The global router blocks M7 over every
  # partition, since M6 below it is blocked and M7 is the top layer, so
  # only pins over free ground can be reached.
  set_io_pin_constraint -region top:$west_right-$slice_left \
    -pin_names [port_names {ring_* cmd_* cpl_*}]
  set_io_pin_constraint -region bottom:$core_left-$slice_left \
    -pin_names [port_names {scan_en scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                            scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]

  # Put the slices' chain pins under the channel between the slices, which
  # is the way down from their pins on the spine.
  set channel_left [lindex [inst_box u_slice0] 2]
  set channel_right [lindex [inst_box u_slice1] 0]
  set_io_pin_constraint -region bottom:[expr {$channel_left - 20}]-[expr {$channel_right + 20}] \
    -pin_names [port_names {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
}

# Return the feed points of one rail's bumps, {x y} in um on its M9 straps.
# Each pad feeds every strap of its rail that runs under it, at points
# bump_point_step apart along the strap.
proc bump_points {net_name} {
  global bump_pitch bump_pad bump_first bump_point_step

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]

  # collect the rail's M9 strap centre lines
  set straps {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set straps [lsort -real -unique $straps]

  set points {}
  lassign [dict get $bump_first $net_name] first_x first_y
  for {set pad_x $first_x} {$pad_x + $bump_pad / 2 <= $die_width} {set pad_x [expr {$pad_x + $bump_pitch}]} {
    for {set pad_y $first_y} {$pad_y + $bump_pad / 2 <= $die_height} {set pad_y [expr {$pad_y + $bump_pitch}]} {
      foreach strap_x $straps {
        if {abs($strap_x - $pad_x) > $bump_pad / 2} {
          continue
        }
        for {set step -2} {$step <= 2} {incr step} {
          lappend points [list $strap_x [expr {$pad_y + $step * $bump_point_step}]]
        }
      }
    }
  }
  return $points
}

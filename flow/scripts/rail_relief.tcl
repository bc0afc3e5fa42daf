# Clock drivers on rail ends
#
# The M1 and M2 rails reach the M5 straps through via stacks at a fixed
# pitch (2.7 um in a block with SRAMs, 5.4 um without). Where a row ends at
# an SRAM's halo, the last stack can lie short of the rail's end, because
# the strap pair over the halo has no rail under it, and a cell beyond it
# draws its current along the rail from one side only. An earlier slice's
# clock tree set its level 2 to 5 BUFx12 drivers in a column on those rail
# ends beside bank 1, and the largest of them gave the block's worst VSS
# drop (2.87 mV against 2.8). The clock tree stage moves every clock
# driver that lies past the last stack of one of its rails onto that stack
# (cts.tcl), and the routed ECO lists those that later legalization put
# back (eco.tcl).

# Rails are keyed by their y in half rows (135 nm), which absorbs the few
# DBU between a via's centre and a cell's edge.
proc rail_key {y} {
  return [expr {round($y / 135.0)}]
}

# x of the rail vias (M2 to M3) of a supply net, by rail, in DBU
proc rail_via_columns {block net_name} {
  set columns [dict create]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    return $columns
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      # a box is either a block via or a technology via; the other getter
      # gives NULL, which is tested rather than called, since a call on
      # NULL goes through Tcl's unknown-command search on every box
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set via_name [expr {$via eq "NULL" ? "" : [$via getName]}]
      if {![string match -nocase VIA23* $via_name]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend columns [rail_key $y] $x
    }
  }
  dict for {y xs} $columns {
    dict set columns $y [lsort -integer -unique $xs]
  }
  return $columns
}

# Clock cells past the last via stack of a row
# The release 1.1 slice's worst IR drop (VSS 3.29 mV, VDD 2.85 mV against
# 2.8) sat at two level-5 BUFx12 drivers of the register tree at x 67.4 um,
# on row ends 2 um east of the last via stack (x 65.6) and west of SRAM 1's
# halo (sign-off's IR maps of that run). Their rails carried their current
# one way only, and the last 1.9 um of rail added 1.8 mV to the 1.45 mV at
# the via. The test that this replaces, a cell farther than half the via
# pitch from a stack, did not list them, since they lay within half a
# pitch of that via. A clock driver must now overlap or lie between two
# via stacks of each of its rails within its row segment; 62 of the
# slice's clock drivers did not, 47 of them beside SRAM 1.

# row segments by the rail key of their lower edge: lists of {x0 x1 origin site_width}
proc rail_row_segments {block} {
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [$row getOrigin] origin_x origin_y
    dict lappend segments [rail_key [$box yMin]] \
      [list [$box xMin] [$box xMax] $origin_x [[$row getSite] getWidth]]
  }
  return $segments
}

# the clock drivers of the block (instances that drive a clock net), not fixed
proc clock_driver_cells {block} {
  set drivers [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
          dict set drivers [$inst getName] $inst
        }
      }
    }
  }
  return [dict values $drivers]
}

# Clock drivers with no via stack of a rail at or beyond one of their
# sides within their row segment; each entry is the instance, the side on
# which the vias are missing (east or west), the x of the outermost via
# on the other side (DBU) and the segment's entry.
proc clock_cells_past_rail_vias {block} {
  set vss [rail_via_columns $block VSS]
  set vdd [rail_via_columns $block VDD]
  set segments [rail_row_segments $block]
  set found {}
  foreach inst [clock_driver_cells $block] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set key [rail_key [$box yMin]]
    if {![dict exists $segments $key]} {
      continue
    }
    set segment ""
    foreach candidate [dict get $segments $key] {
      lassign $candidate sx0 sx1
      if {$x0 >= $sx0 && $x1 <= $sx1} {
        set segment $candidate
        break
      }
    }
    if {$segment eq ""} {
      continue
    }
    lassign $segment sx0 sx1
    set entry ""
    foreach y [list [$box yMin] [$box yMax]] {
      foreach columns [list $vss $vdd] {
        set rail_key [rail_key $y]
        if {![dict exists $columns $rail_key]} {
          continue
        }
        set xs {}
        foreach via_x [dict get $columns $rail_key] {
          if {$via_x >= $sx0 && $via_x <= $sx1} {
            lappend xs $via_x
          }
        }
        # a rail segment with fewer than two vias is not judged here
        if {[llength $xs] < 2} {
          continue
        }
        set last [tcl::mathfunc::max {*}$xs]
        set first [tcl::mathfunc::min {*}$xs]
        if {$last < $x0} {
          # east of the last via: the most westerly bound wins
          if {$entry eq "" || [lindex $entry 0] ne "east" || $last < [lindex $entry 1]} {
            set entry [list east $last]
          }
        } elseif {$first > $x1} {
          if {$entry eq "" || [lindex $entry 0] ne "west" || $first > [lindex $entry 1]} {
            set entry [list west $first]
          }
        }
      }
    }
    if {$entry ne ""} {
      lappend found [list $inst {*}$entry $segment]
    }
  }
  return $found
}

# Move each clock driver found above so that its centre lies on the last
# via stack (snapped to the row's sites, inward), clear of any fixed cell
# or cell already moved there by the clock cells' padding, and legalize the other cells around the moved
# ones, which stay locked while the placer runs. The placer can push a
# clock cell that was not moved into such a spot, so this runs three
# rounds at most. Returns the number of cells moved.
proc move_clock_cells_onto_rail_vias {block} {
  set moved {}
  set first_count -1
  set rounds 0
  for {set round 1} {$round <= 3} {incr round} {
    set found [clock_cells_past_rail_vias $block]
    if {$first_count < 0} {
      set first_count [llength $found]
    }
    if {[llength $found] == 0} {
      break
    }
    incr rounds
    # occupied spans by row key: fixed cells, which include those moved
    set taken [dict create]
    foreach inst [$block getInsts] {
      if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [rail_key [$box yMin]] [list [$box xMin] [$box xMax]]
      }
    }
    foreach entry $found {
      lassign $entry inst side via_x segment
      lassign $segment sx0 sx1 origin_x site_width
      set box [$inst getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set key [rail_key [$box yMin]]
      set step [expr {$side eq "east" ? -$site_width : $site_width}]
      # clock cells keep the level's padding (cts.tcl), and the placer
      # does not pad around a locked cell, so a moved cell keeps twice
      # that from every fixed cell
      set gap [expr {[info exists ::clock_cell_padding] ? 2 * $::clock_cell_padding * $site_width : 0}]
      # centre on the via, in whole sites from the row's origin, inward
      set x [expr {$via_x - $width / 2 - $origin_x}]
      if {$side eq "east"} {
        set x [expr {$origin_x + ($x / $site_width) * $site_width}]
      } else {
        set x [expr {$origin_x + (($x + $site_width - 1) / $site_width) * $site_width}]
      }
      set spans [expr {[dict exists $taken $key] ? [dict get $taken $key] : {}}]
      set clear 0
      for {set tries 0} {$tries < 200} {incr tries} {
        set clear 1
        foreach span $spans {
          lassign $span t0 t1
          if {$x - $gap < $t1 && $x + $width + $gap > $t0} {
            set clear 0
            break
          }
        }
        if {$clear && $x >= $sx0 && $x + $width <= $sx1} {
          break
        }
        set clear 0
        set x [expr {$x + $step}]
      }
      if {!$clear} {
        puts "  [$inst getName]: no free site found near the via at [ord::dbu_to_microns $via_x] um, left in place"
        continue
      }
      lassign [$inst getLocation] old_x old_y
      $inst setLocation $x $old_y
      $inst setPlacementStatus LOCKED
      dict lappend taken $key [list $x [expr {$x + $width}]]
      lappend moved $inst
      puts [format "  %s (%s) %s of the last via at %.3f um: x %.3f to %.3f um" [$inst getName] \
        [[$inst getMaster] getName] $side [ord::dbu_to_microns $via_x] \
        [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $x]]
    }
    detailed_placement
  }
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
  set left [llength [clock_cells_past_rail_vias $block]]
  puts "Clock drivers past the last via stack of a rail: $first_count, moved [llength $moved] in $rounds round(s), left $left"
  return [llength $moved]
}

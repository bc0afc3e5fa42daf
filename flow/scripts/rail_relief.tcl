# Clock cells on rail ends
#
# The M1 and M2 rails reach the M5 straps through via stacks at a fixed
# pitch (2.7 um in a block with SRAMs, 5.4 um without), so no cell between
# two stacks sits farther than half that pitch from one. Where a row ends
# at an SRAM's halo, the last stack can lie farther from the rail's end,
# because the strap pair over the halo has no rail under it. An earlier
# slice's clock tree set its level 2 to 5 BUFx12 drivers in a column on
# those rail ends beside bank 1, and the largest of them gave the block's
# worst VSS drop (2.87 mV against 2.8). These procedures find the clock
# cells whose supply pins lie farther from a via stack than half their
# rail's pitch. The routed ECO lists them and leaves them in place (see
# eco.tcl). A block without SRAMs has none: its rows end at the core's edge.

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

# half the median gap between a rail's vias (DBU), or -1
proc rail_half_pitch {columns y} {
  set key [rail_key $y]
  if {![dict exists $columns $key] || [llength [dict get $columns $key]] < 2} {
    return -1
  }
  set xs [dict get $columns $key]
  set gaps {}
  for {set i 1} {$i < [llength $xs]} {incr i} {
    lappend gaps [expr {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]]}]
  }
  set gaps [lsort -integer $gaps]
  return [expr {[lindex $gaps [expr {[llength $gaps] / 2}]] / 2}]
}

# distance from x to the nearest via on the rail at y (DBU), or -1
proc rail_via_distance {columns y x} {
  set key [rail_key $y]
  if {![dict exists $columns $key]} {
    return -1
  }
  set best -1
  foreach via_x [dict get $columns $key] {
    set d [expr {abs($via_x - $x)}]
    if {$best < 0 || $d < $best} {
      set best $d
    }
  }
  return $best
}

# nearest via x on the rail at y, or empty
proc rail_via_nearest {columns y x} {
  set key [rail_key $y]
  if {![dict exists $columns $key]} {
    return ""
  }
  set best ""
  foreach via_x [dict get $columns $key] {
    if {$best eq "" || abs($via_x - $x) < abs($best - $x)} {
      set best $via_x
    }
  }
  return $best
}

# Clock cells whose supply pins lie farther from a via stack on either of
# their rails than half that rail's via pitch, which no cell between two
# stacks does; each entry is instance, rail y, reach beyond that and the
# nearest via x.
proc rail_end_clock_cells {block} {
  # Only a block with SRAMs has rows that end at a halo; elsewhere the rails
  # end at the core's edge, beside the edge's own strap pair.
  set has_macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set has_macros 1
      break
    }
  }
  if {!$has_macros} {
    return {}
  }
  set vss [rail_via_columns $block VSS]
  set vdd [rail_via_columns $block VDD]
  set found {}
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isBlock] && ![$inst isFixed] && $inst ni $drivers} {
          lappend drivers $inst
        }
      }
    }
  }
  foreach inst $drivers {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    # the cell's half width counts: its pins span the cell
    set worst 0
    set worst_y ""
    foreach y [list [$box yMin] [$box yMax]] {
      foreach columns [list $vss $vdd] {
        set d [rail_via_distance $columns $y $x]
        set half_pitch [rail_half_pitch $columns $y]
        # a rail with fewer than two vias is not judged here
        if {$d < 0 || $half_pitch < 0} {
          continue
        }
        set beyond [expr {$d - ([$box xMax] - [$box xMin]) / 2 - $half_pitch}]
        if {$beyond > $worst} {
          set worst $beyond
          set worst_y $y
        }
      }
    }
    set reach $worst
    if {$reach > 0} {
      set via_x ""
      foreach columns [list $vss $vdd] {
        set v [rail_via_nearest $columns $worst_y $x]
        if {$v ne ""} {
          set via_x $v
          break
        }
      }
      lappend found [list $inst $worst_y [ord::dbu_to_microns $reach] $via_x]
    }
  }
  return $found
}

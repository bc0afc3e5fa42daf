# Slew split on routed parasitics
#
# The earlier stages repair slew on estimates; this pass works on the
# routed parasitics that the caller has read. Every net but a clock or
# supply net whose slew reaches the threshold is split, a net with one
# load included. A buffer takes the half of the net's loads farthest from
# its driver (the one load of a one-load net) and stands halfway along the
# line from the driver to the centre of those loads, so that the driver
# and the buffer each drive about half the wire. Where that point lies on
# a macro or a placement blockage, the buffer moves along the line to the
# nearest clear point. A net with a port among its loads is split like
# any other, the port among the loads that the buffer may take.
#
# The buffers are placed for the legalizer, and the caller reroutes their
# nets. A violation that is not split is named in the returned list with
# its reason, never passed over in silence: a clock net (left to the clock
# pass), a pin with no net, or a net with no driver or no load. An
# unparsed report line, a violation on a supply net or on a name that is
# no pin or port stops the caller with an error.

# Location of an ITerm or BTerm in database units
proc slew_split_xy {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$term getAvgXY] ok x y
  if {!$ok} {
    lassign [[$term getInst] getLocation] x y
  }
  return [list $x $y]
}

# Rectangles that a new buffer must keep off: macros and placement
# blockages, each widened by margin
proc slew_split_keepouts {block margin} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

# The point on the line from (x0 y0) to (x1 y1) nearest its middle that is
# inside the core and off every keepout; the driver's end if none is
proc slew_split_midpoint {block x0 y0 x1 y1 keepouts} {
  set core [$block getCoreArea]
  foreach step {0 1 2 3 4 5 6 7 8 9} {
    foreach t [lsort -unique -real [list [expr {0.5 - 0.05 * $step}] [expr {0.5 + 0.05 * $step}]]] {
      set x [expr {round($x0 + $t * ($x1 - $x0))}]
      set y [expr {round($y0 + $t * ($y1 - $y0))}]
      if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        continue
      }
      set clear 1
      foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $x $y $t]
      }
    }
  }
  return [list $x0 $y0 0.0]
}

# Split the signal nets whose slew reaches threshold_ps on the parasitics
# read. Writes the violators to report_file. Returns a list of two lists:
# the new buffers' names and the nets left unsplit, each with its reason.
proc split_slew_nets {block threshold_ps report_file buffer_cell {prefix eco_slew}} {
  set_max_transition $threshold_ps [current_design]
  report_check_types -max_slew -violators -digits 1 > $report_file
  set input [open $report_file]
  set report [read $input]
  close $input

  # every violated line names a pin or a port
  set slew_nets {}
  set unsplit {}
  foreach line [split $report \n] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      error "Unparsed slew violation line in $report_file: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set sta_net [get_nets -quiet -of_objects $pin]
      set net [expr {$sta_net eq "" ? "NULL" : [sta::sta_to_db_net $sta_net]}]
    } else {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "Slew violation on $name, which is no pin or port"
      }
      set net [$bterm getNet]
    }
    if {$net eq "NULL"} {
      lappend unsplit [list $name "no net"]
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      lappend unsplit [list [$net getName] "clock net, left to the clock pass"]
    } elseif {[$net getSigType] in {POWER GROUND}} {
      error "Slew violation on $name, a [$net getSigType] net"
    } else {
      dict set slew_nets [$net getName] $net
    }
  }

  set keepouts [slew_split_keepouts $block [ord::microns_to_dbu 1.0]]
  set added {}
  set index 0
  dict for {name net} $slew_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      } else {
        lappend loads $bterm
      }
    }
    if {$driver eq ""} {
      lappend unsplit [list $name "no driver"]
      continue
    }
    if {[llength $loads] == 0} {
      lappend unsplit [list $name "no load"]
      continue
    }
    incr index
    # the half of the loads farthest from the driver, by their cells'
    # origins, all of them for a net of one load
    if {[string match *dbBTerm* $driver]} {
      lassign [slew_split_xy $driver] driver_x driver_y
    } else {
      lassign [[$driver getInst] getLocation] driver_x driver_y
    }
    set distances {}
    foreach term $loads {
      if {[string match *dbBTerm* $term]} {
        lassign [slew_split_xy $term] x y
      } else {
        lassign [[$term getInst] getLocation] x y
      }
      lappend distances [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $term]
    }
    set far [lrange [lsort -integer -index 0 $distances] [expr {[llength $distances] / 2}] end]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      set term [lindex $entry 1]
      if {[string match *dbBTerm* $term]} {
        lappend pins [get_ports [$term getName]]
      } else {
        lappend pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      }
      lassign [slew_split_xy $term] x y
      incr sum_x $x
      incr sum_y $y
    }
    # halfway from the driver's pin to the centre of those loads' pins
    lassign [slew_split_xy $driver] x0 y0
    set x1 [expr {$sum_x / [llength $far]}]
    set y1 [expr {$sum_y / [llength $far]}]
    lassign [slew_split_midpoint $block $x0 $y0 $x1 $y1 $keepouts] x y t
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set how [format "takes %d of the %d loads, at %.2f of the way from the driver to their centre" \
      [llength $far] [llength $loads] $t]
    # insert_buffer may append a number to the name it is given
    set buffer [get_full_name [insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index]]
    lappend added $buffer
    puts [format "  %s %s of %s at (%.1f %.1f)" $buffer $how $name {*}$location]
  }
  puts "Split [llength $added] nets over the slew limit"
  foreach entry $unsplit {
    puts "  Not split: [lindex $entry 0] ([lindex $entry 1])"
  }
  return [list $added $unsplit]
}

# Clock trim of a routed partition
#
# The clock tree stage pads early leaves with delay buffers (clock_pad*,
# clock_balance.tcl) on placement estimates. Once routed, some padded
# leaves at the end of long level 5 wires came out 35 to 55 ps after the
# block's median register, which set the slice's spread (87 ps at SS) and
# with it most of the flat core skew. Here a pad in front of such a leaf is
# taken out again, on the extracted parasitics: its input net then drives
# the leaf directly. Only leaves whose registers sit later than the level's
# own window (trim_over ps after the mean of all its registers, the
# specification's 30 ps share) are trimmed, because every removal reroutes a
# clock net, and in the slice those nets run through the crowded strip by
# the bus pins, where one incremental route of 15 nets took hours. The
# shift of a removal is the pad's delay from input to output at SS, read
# before the edit, and a pad stays where its removal would put the leaf's
# registers more than trim_floor ps before the mean.
# The caller has opened the incremental route; the nets returned are
# routed again.

proc clock_leaf_groups {} {
  # leaf driver pin -> list of register clock pin arrivals at SS
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    dict lappend groups [get_full_name $driver] [get_property $pin arrival_max_rise]
  }
  return $groups
}

proc list_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc list_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Remove the pads in front of late leaves; returns the nets to reroute.
proc trim_late_leaves {block trim_over trim_floor} {
  set groups [clock_leaf_groups]
  set all {}
  dict for {driver arrivals} $groups {
    lappend all {*}$arrivals
  }
  set level_mean [list_mean $all]
  set late_limit [expr {$level_mean + $trim_over}]
  set floor [expr {$level_mean - $trim_floor}]
  puts [format "Clock trim: registers at SS %.1f to %.1f ps, median %.1f ps, mean %.1f ps; leaves later than %.1f ps lose a pad" \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [list_median $all] $level_mean $late_limit]

  # read every shift before the first edit
  set removals {}
  dict for {driver arrivals} $groups {
    set mean [list_mean $arrivals]
    if {$mean <= $late_limit} {
      continue
    }
    set leaf [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]]
    set input_iterm ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_iterm $iterm
      }
    }
    if {$input_iterm eq ""} {
      continue
    }
    set pad ""
    foreach iterm [[$input_iterm getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match clock_pad* [[$iterm getInst] getName]]} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq ""} {
      puts [format "  %s: registers at %.1f ps, no pad in front" $driver $mean]
      continue
    }
    # a pad that drives more than this leaf stays
    set pad_out_net [$input_iterm getNet]
    if {[llength [$pad_out_net getITerms]] != 2} {
      puts [format "  %s: registers at %.1f ps, its pad %s drives other cells" $driver $mean [$pad getName]]
      continue
    }
    set pad_in [get_pins [$pad getName]/A]
    set pad_out [get_pins [$pad getName]/Y]
    set shift [expr {[get_property $pad_out arrival_max_rise] - [get_property $pad_in arrival_max_rise]}]
    if {$mean - $shift < $floor} {
      puts [format "  %s: registers at %.1f ps, %s (%.1f ps) would take them below %.1f ps" \
        $driver $mean [$pad getName] $shift $floor]
      continue
    }
    lappend removals [list $pad $driver $mean $shift]
  }

  set nets {}
  foreach removal $removals {
    lassign $removal pad driver mean shift
    set in_net ""
    set out_net ""
    foreach iterm [$pad getITerms] {
      if {[$iterm isInputSignal]} {
        set in_net [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set out_net [$iterm getNet]
      }
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $pad} {
        lappend loads $iterm
      }
    }
    set name [$pad getName]
    odb::dbInst_destroy $pad
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    if {[$out_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$out_net getWire]
    }
    odb::dbNet_destroy $out_net
    if {[$in_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$in_net getWire]
    }
    dict set nets [$in_net getName] $in_net
    puts [format "  %s: registers at %.1f ps, removed %s (%.1f ps)" $driver $mean $name $shift]
  }
  puts "Clock trim removed [llength $removals] pads"
  return [list [llength $removals] $nets]
}

# Own window by Vt on the routed partition
#
# Every register and SRAM must end within the own window (30 ps) of the
# level's mean clock arrival at SS and at FF. On the routed slice the
# leaves at the end of long wires came out up to 31.1 ps late at SS and
# 33.9 ps at FF, where wire delay, which does not scale with the corner,
# weighs more against the cells' delay. A leaf out of the window at either
# corner gets its leaf driver, and then each delay buffer that feeds only
# that leaf, swapped one Vt step at a time (faster for a late leaf, slower
# for an early one). A Vt twin keeps the footprint, pins and wires, so the
# extracted parasitics stay valid and nothing is rerouted. A swap is kept
# only if it brings the leaf's worse side nearer the mean at both corners
# together without taking its other side past the limit.

source [file join [file dirname [info script]] clock_arrival.tcl]

proc window_corners {} {
  return {SS FF}
}

# mean arrival of every register and SRAM clock pin, by corner
proc window_means {pins} {
  set means {}
  foreach corner [window_corners] {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [clock_arrival $pin $corner]}]
    }
    dict set means $corner [expr {$total / [llength $pins]}]
  }
  return $means
}

# latest and earliest excursion of a leaf's pins from the mean, in ps, worst
# over the corners (late is arrival minus mean, early is mean minus arrival)
proc window_excursions {pins means} {
  set late -1e9
  set early -1e9
  foreach corner [window_corners] {
    set mean [dict get $means $corner]
    foreach pin $pins {
      set arrival [clock_arrival $pin $corner]
      set late [expr {max($late, $arrival - $mean)}]
      set early [expr {max($early, $mean - $arrival)}]
    }
  }
  return [list $late $early]
}

# the leaf driver, then each clock buffer that drives only the one before
proc window_chain {inst} {
  set chain {}
  while {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    lappend chain $inst
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [llength [[$input getNet] getITerms]] != 2} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
  }
  return $chain
}

proc window_vt_pass {window margin rounds} {
  # one Vt step, by the present Vt
  set faster {R L L SL}
  set slower {SL L L R}
  set limit [expr {$window - $margin}]
  set pins [all_registers -clock_pins]
  set leaves [dict create]
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    dict lappend leaves [[[$net getFirstOutput] getInst] getName] $pin
  }
  set swaps {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set means [window_means $pins]
    set outside 0
    set changed 0
    dict for {name leaf_pins} $leaves {
      lassign [window_excursions $leaf_pins $means] late early
      if {$late <= $limit && $early <= $limit} {
        continue
      }
      incr outside
      set steps [expr {$late > $limit ? $faster : $slower}]
      set inst [[ord::get_db_block] findInst $name]
      set before [list $late $early]
      set changes {}
      foreach cell [window_chain $inst] {
        while {true} {
          lassign [window_excursions $leaf_pins $means] late early
          if {$late <= $limit && $early <= $limit} {
            break
          }
          set master [[$cell getMaster] getName]
          if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
            break
          }
          if {![dict exists $steps $vt]} {
            break
          }
          set next [dict get $steps $vt]
          $cell swapMaster [[ord::get_db] findMaster $stem$next]
          lassign [window_excursions $leaf_pins $means] new_late new_early
          if {max($new_late, $new_early) >= max($late, $early)} {
            $cell swapMaster [[ord::get_db] findMaster $master]
            break
          }
          lappend changes "[$cell getName] $vt to $next"
          dict set swaps [$cell getName] $stem$next
          incr changed
        }
        lassign [window_excursions $leaf_pins $means] late early
        if {$late <= $limit && $early <= $limit} {
          break
        }
      }
      lassign [window_excursions $leaf_pins $means] late early
      puts [format "  %s: %d pins %+.1f/-%.1f ps from the mean, %s; now %+.1f/-%.1f ps" $name \
        [llength $leaf_pins] {*}$before [expr {[llength $changes] ? [join $changes ", "] : "no swap helps"}] \
        $late $early]
    }
    puts [format "Window round %d: means SS %.1f ps, FF %.1f ps; %d leaves beyond %.1f ps, %d swaps" \
      $round [dict get $means SS] [dict get $means FF] $outside $limit $changed]
    if {$changed == 0} {
      break
    }
  }
  set means [window_means $pins]
  foreach corner [window_corners] {
    set arrivals [lmap pin $pins {clock_arrival $pin $corner}]
    set mean [dict get $means $corner]
    puts [format "Own window at %s: %+.1f to %+.1f ps around the mean of %.1f ps" $corner \
      [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] $mean]
  }
  return [dict size $swaps]
}

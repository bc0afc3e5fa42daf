# Top ECO: partition clock trim and port repeaters
#
# Both run in the routed ECO's first pass, on the extracted parasitics,
# before its timing repair.

# The top's own register clock pins
proc top_eco_register_pins {} {
  global north_row south_row
  set partitions [concat $north_row $south_row]
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] ni $partitions} {
      lappend pins $pin
    }
  }
  return $pins
}

proc partition_clock_range {part corner} {
  global root
  set input [open $root/build/$part/views/${part}_${corner}_clock.txt]
  set values [read $input]
  close $input
  return $values
}

# Partition clock trim
# The clock tree stage feeds each partition's clk pin from a branch of its
# own and sets its registers (pin arrival plus the view's mean insertion)
# on the top's mean at SS and FF, on placement estimates. Here, on the
# extracted parasitics, a partition whose registers are within
# trim_tolerance ps of the top's mean at both corners is kept. Otherwise
# the delay buffers nearest its pin are resized or given another Vt, or
# taken out, whichever brings the worse corner nearest. The shift of
# taking out k buffers is the arrival at the pin less the arrival at the
# k-th buffer's input, read at each corner before any edit. Returns the
# nets whose wires must be routed again and the resized buffers.
set trim_tolerance 6.0
set trim_masters {}
foreach size {4 6f 8 12 12f 16f} {
  foreach vt {L R SL} {
    lappend trim_masters BUFx${size}_ASAP7_75t_$vt
  }
}

# partition's registers less the top's mean, at SS and FF
proc partition_clock_errors {name means} {
  set part [get_property [get_cells $name] ref_name]
  set errors {}
  foreach corner {SS FF} {
    lappend errors [expr {[clock_arrival [get_pins $name/clk] $corner] + [partition_insertion $part $corner]
      - [dict get $means $corner]}]
  }
  return $errors
}

proc worse_error {errors} {
  return [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
}

proc trim_partition_clocks {block} {
  global north_row south_row trim_tolerance
  set partitions [concat $north_row $south_row]

  foreach corner {SS FF} {
    dict set means $corner [lindex [top_clock_range $corner] 1]
  }
  puts [format "Partition clock trim: top registers' mean at SS %.1f ps, at FF %.1f ps" [dict get $means SS] [dict get $means FF]]

  set plans {}
  foreach name $partitions {
    set errors [partition_clock_errors $name $means]
    if {[worse_error $errors] <= $trim_tolerance} {
      puts [format "  %s: registers at SS %+.1f ps and FF %+.1f ps from the top's mean, kept" $name {*}$errors]
      lappend plans [list $name {} {}]
      continue
    }

    # the delay buffers in front of the pin, nearest first
    set chain {}
    set iterm [[$block findInst $name] findITerm clk]
    while {true} {
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match ${name}_clock_delay* [$driver getName]]
          || [llength [[$iterm getNet] getITerms]] != 2} {
        break
      }
      lappend chain $driver
      set iterm [$driver findITerm A]
    }

    # Options: keep, take out the k nearest buffers, or resize or change
    # the Vt of the two nearest (read on the extracted parasitics after
    # each swap, since the pin's nets keep their pins).
    set options [list [list keep {} $errors]]
    for {set k 1} {$k <= [llength $chain]} {incr k} {
      set input [get_pins [[lindex $chain [expr {$k - 1}]] getName]/A]
      set shifted {}
      foreach corner {SS FF} error $errors {
        lappend shifted [expr {$error - [clock_arrival [get_pins $name/clk] $corner] + [clock_arrival $input $corner]}]
      }
      lappend options [list remove $k $shifted]
    }
    set swaps {}
    foreach position {0 1} {
      if {$position >= [llength $chain]} {
        break
      }
      set inst [lindex $chain $position]
      set original [[$inst getMaster] getName]
      set best_master $original
      set best_error [worse_error [partition_clock_errors $name $means]]
      foreach candidate $::trim_masters {
        $inst swapMaster [[ord::get_db] findMaster $candidate]
        set now [worse_error [partition_clock_errors $name $means]]
        if {$now < $best_error} {
          set best_error $now
          set best_master $candidate
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best_master]
      if {$best_master ne $original} {
        lappend swaps [list $inst $original $best_master]
      }
      if {$best_error < 3.0} {
        break
      }
    }
    set swapped_errors [partition_clock_errors $name $means]
    # undo the swaps while the options are compared
    foreach swap $swaps {
      lassign $swap inst original chosen
      $inst swapMaster [[ord::get_db] findMaster $original]
    }
    lappend options [list swap $swaps $swapped_errors]
    set best [lindex $options 0]
    foreach option $options {
      if {[worse_error [lindex $option 2]] < [worse_error [lindex $best 2]]} {
        set best $option
      }
    }
    lassign $best kind detail result
    if {$kind eq "swap"} {
      foreach swap $detail {
        lassign $swap inst original chosen
        $inst swapMaster [[ord::get_db] findMaster $chosen]
      }
      set text [join [lmap swap $detail {format "%s %s to %s" [[lindex $swap 0] getName] [lindex $swap 1] [lindex $swap 2]}] ", "]
      lappend plans [list $name {} [lmap swap $detail {lindex $swap 0}]]
    } elseif {$kind eq "remove"} {
      set text "$detail taken out"
      lappend plans [list $name [lrange $chain 0 [expr {$detail - 1}]] {}]
    } else {
      set text "kept"
      lappend plans [list $name {} {}]
    }
    puts [format "  %s: registers at SS %+.1f ps and FF %+.1f ps from the top's mean, %d delay buffers; %s, now SS %+.1f ps and FF %+.1f ps" \
      $name {*}$errors [llength $chain] $text {*}$result]
  }

  set nets {}
  set resized {}
  foreach plan $plans {
    lassign $plan name removed swapped
    lappend resized {*}$swapped
    if {[llength $removed] == 0} {
      continue
    }
    set pin_iterm [[$block findInst $name] findITerm clk]
    set source_net [[[lindex $removed end] findITerm A] getNet]
    set old_nets {}
    foreach inst $removed {
      lappend old_nets [[$inst findITerm Y] getNet]
    }
    foreach inst $removed {
      odb::dbInst_destroy $inst
    }
    $pin_iterm disconnect
    $pin_iterm connect $source_net
    foreach net $old_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    if {[$source_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$source_net getWire]
    }
    dict set nets [$source_net getName] $source_net
  }
  return [list $nets $resized]
}

# Port repeaters
# The north ports of the ring and command link keep their port buffers
# beside their flops in the south-west region, so the net between a pin
# and its buffer runs 115 to 145 um up the west channel, and six of them
# missed the 320 ps slew limit. A repeater is set at the pin of every port
# whose net reaches a cell more than reach_um away and whose slew at SS
# reaches slew_floor ps: an input's repeater drives the long net, an
# output's takes the port load. The default floor is the limit itself.
# With a repeater at each of the 119 far ports, their rerouted nets did
# not converge at the channel's mouth (about 300 router markers at x 45 to
# 55 um, y 110 um); with the 41 ports at 240 ps and more, 1 to 9 markers
# were left there after 20 to 64 router passes. Returns the new cells,
# placed at their pins for the legalizer.
proc add_port_repeaters {block reach_um master_name {slew_floor 320.0}} {
  set master [[ord::get_db] findMaster $master_name]
  set reach [ord::microns_to_dbu $reach_um]
  set core [$block getCoreArea]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  set added {}
  set index 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clocks} {
      continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set far 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$far <= $reach} {
      continue
    }
    # only where the long net's slew comes near the limit, since every
    # repeater's nets are routed again through the crowded channel mouth
    set slew 0.0
    foreach iterm [$net getITerms] {
      foreach pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] {
        foreach property {slew_max_rise slew_max_fall} {
          set value [get_property $pin $property]
          if {[string is double -strict $value]} {
            set slew [expr {max($slew, $value)}]
          }
        }
      }
    }
    if {$slew < $slew_floor} {
      continue
    }
    while {[$block findInst port_repeater$index] ne "NULL" || [$block findNet port_repeater_net$index] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $master port_repeater$index]
    set new_net [odb::dbNet_create $block port_repeater_net$index]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$bterm getIoType] eq "INPUT"} {
      # port -> repeater -> long net -> old loads
      set loads [$net getITerms]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $new_net
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $new_net
    } else {
      # old driver -> long net -> repeater -> port
      set drivers [$net getITerms]
      foreach iterm $drivers {
        $iterm disconnect
        $iterm connect $new_net
      }
      [$inst findITerm A] connect $new_net
      [$inst findITerm Y] connect $net
    }
    # set it just inside the core, across from its pin
    set width [$master getWidth]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $row_height / 2, [$core yMin]), [$core yMax] - $row_height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    puts [format "  port_repeater%d at %s (%.1f um from its pin to the farthest cell, %.1f ps slew at SS)" $index [$bterm getName] [ord::dbu_to_microns $far] $slew]
  }
  puts "Added [llength $added] port repeaters"
  return $added
}

# Hold on paths launched in a partition
# Flat timing read the update partition's op_data[137] to the top's
# bus_fields[137] at -1.3 ps at FF, where the top's ECO had read +6.2 ps on
# the partition's FF view after routing, and the hold round before the
# route had read it above 12 ps: the route took about 6 ps and the flat
# read 7.5 ps more. Paths that a partition launches are therefore buffered
# up to top_boundary_hold_margin, the others up to the ECO's margin. Each
# endpoint counts once, with its worst path of either kind.
set top_boundary_hold_margin 20.0

proc top_hold_paths {margin} {
  global north_row south_row top_boundary_hold_margin hold_scenes
  set partitions [concat $north_row $south_row]
  set search [expr {max($margin, $top_boundary_hold_margin)}]
  # each path is read at once, since the next search frees it
  set found {}
  foreach scene $hold_scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 400 \
        -endpoint_path_count 4 -slack_max $search -sort_by_slack] {
      lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
        [lindex [split [get_full_name [get_property $path startpoint]] /] 0]]
    }
  }
  set chosen {}
  set boundary 0
  foreach entry [lsort -real -index 1 $found] {
    lassign $entry endpoint slack start
    if {[dict exists $chosen $endpoint]} {
      continue
    }
    if {$slack < $margin || ($start in $partitions && $slack < $top_boundary_hold_margin)} {
      dict set chosen $endpoint $slack
      if {$slack >= $margin} {
        incr boundary
      }
    }
  }
  puts [format "Hold: %d endpoints to buffer, %d under %.1f ps and %d more under the %.1f ps of paths from a partition" \
    [dict size $chosen] [expr {[dict size $chosen] - $boundary}] $margin $boundary $top_boundary_hold_margin]
  set entries {}
  dict for {endpoint slack} $chosen {
    lappend entries [list $endpoint $slack]
  }
  return $entries
}

# Slew repeaters
# A signal net that is not a port net can miss the slew limit too, where a
# repair buffer drives a long wire: wire5223 (BUFx16f) drove 81 um down the
# west channel to the ring input buffer input267 and left 346 ps at its
# pin on the extracted parasitics. A repeater is set halfway between the
# driver and the farthest load of every such net whose slew at SS reaches
# slew_floor ps and whose farthest load is more than reach_um from the
# driver; it drives the loads in the far half. Clock nets (CLOCK in the
# database) are left to the clock pass. Returns the new cells, placed for the legalizer.
proc add_slew_repeaters {block reach_um master_name slew_floor} {
  set master [[ord::get_db] findMaster $master_name]
  set reach [ord::microns_to_dbu $reach_um]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set added {}
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0 || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    if {!$ok} {
      continue
    }
    set far 0
    set far_xy {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $far} {
        set far $distance
        set far_xy [list $x $y]
      }
    }
    if {$far <= $reach} {
      continue
    }
    set slew 0.0
    foreach iterm $loads {
      foreach pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] {
        foreach property {slew_max_rise slew_max_fall} {
          set value [get_property $pin $property]
          if {[string is double -strict $value]} {
            set slew [expr {max($slew, $value)}]
          }
        }
      }
    }
    if {$slew < $slew_floor} {
      continue
    }
    while {[$block findInst slew_repeater$index] ne "NULL" || [$block findNet slew_repeater_net$index] ne "NULL"} {
      incr index
    }
    lassign $far_xy fx fy
    set mx [expr {($dx + $fx) / 2}]
    set my [expr {($dy + $fy) / 2}]
    set inst [odb::dbInst_create $block $master slew_repeater$index]
    set new_net [odb::dbNet_create $block slew_repeater_net$index]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set moved 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      if {abs($x - $dx) + abs($y - $dy) > $far / 2} {
        $iterm disconnect
        $iterm connect $new_net
        incr moved
      }
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    set width [$master getWidth]
    set x [expr {min(max($mx - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($my - $row_height / 2, [$core yMin]), [$core yMax] - $row_height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    lappend ::slew_repeater_records [list [$inst getName] [$net getName] [$new_net getName] $slew]
    puts [format "  slew_repeater%d on %s from %s (%.1f um to the farthest load, %.1f ps slew at SS), %d loads" \
      $index [$net getName] [[$driver getInst] getName] [ord::dbu_to_microns $far] $slew $moved]
  }
  puts "Added [llength $added] slew repeaters"
  return $added
}

# Slew repeaters that made their net worse
# A slew repeater stands at the Manhattan midpoint between its net's driver
# and farthest load, but the router may take another way round the
# partitions. In the clean top, net5123 ran up the die's west edge and
# along its top edge to its repeater in the west channel, and the
# repeater's input read 419 ps at SS against 310 ps on the net before. Once
# the clock pass is globally routed, a repeater whose input or loads see
# more slew at SS on the global route's parasitics than its net did before
# is taken out again, and the net is joined up as it was. This is done
# before the pass's detailed route, since the router keeps its pin access
# data from one route to the next in a run and does not survive a routed
# cell taken out between them: the release 1.1 top's ECO, which took out 3
# repeaters after the pass's route, stopped on signal 11 in the router's
# pin access update at its next route, and ran on with the same edits when
# none were taken out. The caller has opened the incremental route; the
# nets returned are routed again.
set ::slew_repeater_records {}

proc undo_worse_slew_repeaters {block} {
  set nets {}
  set undone 0
  foreach record $::slew_repeater_records {
    lassign $record name net_name new_name before
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    set new_net [$block findNet $new_name]
    if {$inst eq "NULL" || $net eq "NULL" || $new_net eq "NULL"} {
      continue
    }
    set after 0.0
    set pins [list [get_pins $name/A]]
    foreach iterm [$new_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend pins [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    foreach pin [concat {*}$pins] {
      foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} {
          set after [expr {max($after, $value)}]
        }
      }
    }
    if {$after <= $before} {
      continue
    }
    set loads {}
    foreach iterm [$new_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    foreach wired [list $net $new_net] {
      if {[$wired getWire] ne "NULL"} {
        odb::dbWire_destroy [$wired getWire]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $new_net
    dict set nets $net_name $net
    incr undone
    puts [format "  %s taken out: %.1f ps at SS with it, %.1f ps on %s before" $name $after $before $net_name]
  }
  puts "Took out $undone slew repeaters"
  return $nets
}

# Far clock sinks
# The top's clock tree put line_valid[6] on a leaf whose other registers
# sit 81 um away, and its clock pin read 79.2 ps at SS and 66.0 ps at TT,
# over sign-off's 60 ps. The flow times SS and FF only, and SS is the
# slowest, so a register whose clock pin exceeds slew_limit ps at SS is
# moved onto the nearest other leaf that clocks the top's own registers.
# It then arrives with that leaf's registers, inside the range of the
# top's registers, so the top's spread does not grow. A first version
# took only leaves whose output arrives within 10 ps of the register's own
# leaf's, and found none for line_valid[6]. Returns the clock nets to route
# again.
proc move_far_clock_sinks {block slew_limit} {
  # leaves that clock the top's own registers, by their output net
  set leaves {}
  foreach pin [top_eco_register_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 1} {
      set leaf [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[string match clkbuf_leaf_* [$leaf getName]]} {
        dict set leaves [$leaf getName] $leaf
      }
    }
  }
  set nets {}
  set moved 0
  foreach pin [top_eco_register_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $slew_limit} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set old_net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$old_net eq "NULL"} {
      puts "  [get_full_name $pin]: [format %.1f $slew] ps, its clock net is not found"
      continue
    }
    set iterm ""
    set old_leaf ""
    foreach candidate [$old_net getITerms] {
      if {[$candidate getInst] eq $inst} {
        set iterm $candidate
      } elseif {[$candidate isOutputSignal]} {
        set old_leaf [$candidate getInst]
      }
    }
    if {$iterm eq "" || $old_leaf eq ""} {
      puts "  [get_full_name $pin]: [format %.1f $slew] ps, no leaf driver found"
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
      if {$leaf eq $old_leaf} {
        continue
      }
      set box [$leaf getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "  [get_full_name $pin]: [format %.1f $slew] ps, no other leaf"
      continue
    }
    set new_net ""
    foreach candidate [$best getITerms] {
      if {[$candidate isOutputSignal]} {
        set new_net [$candidate getNet]
      }
    }
    $iterm disconnect
    $iterm connect $new_net
    foreach wired [list $old_net $new_net] {
      if {[$wired getWire] ne "NULL"} {
        odb::dbWire_destroy [$wired getWire]
      }
      dict set nets [$wired getName] $wired
    }
    incr moved
    puts [format "  %s: %.1f ps at SS, moved from %s to %s, %.1f um away" [get_full_name $pin] $slew \
      [$old_leaf getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  }
  puts "Moved $moved far clock sinks"
  return $nets
}

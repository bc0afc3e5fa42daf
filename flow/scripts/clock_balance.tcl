# Clock leaf balancing

# Every register is fed from a leaf driver: a leaf buffer, an SRAM's own
# buffer or a clock gate. A leaf whose registers are clocked early gets
# delay buffers in front of its driver until it reaches a common target.

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# latest (or with measure min, earliest) arrival at SS on the given clock
# pins, by leaf driver, and the leaves that hold one of the lead pins
proc leaf_arrivals {pins {lead_pins {}} {measure max}} {
  set leads {}
  foreach pin $lead_pins {
    dict set leads [get_full_name $pin] 1
  }
  set leaves {}
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set arrival [get_property $pin arrival_max_rise]
    set lead [dict exists $leads [get_full_name $pin]]
    if {[dict exists $leaves $name]} {
      lassign [dict get $leaves $name] - other leaf_lead
      set arrival [expr {$measure eq "min" ? min($arrival, $other) : max($arrival, $other)}]
      set lead [expr {$lead || $leaf_lead}]
    }
    dict set leaves $name [list $inst $arrival $lead]
  }
  return $leaves
}

proc arrival_range {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

proc arrival_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc leaf_percentile {pins fraction} {
  set values {}
  dict for {name leaf} [leaf_arrivals $pins] {
    lappend values [lindex $leaf 1]
  }
  set values [lsort -real $values]
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

# Delay the early leaves of the given clock pins, one buffer a leaf a round,
# and return the number of buffers added. A leaf counts as early once its
# latest register (earliest, with measure min) is more than the tolerance
# before the target, and a leaf that holds one of the lead pins aims that
# much earlier. The refresh command brings the parasitics up to date after
# each round.
proc pad_clock_leaves {pins target tolerance rounds prefix {refresh {estimate_parasitics -placement}}
    {lead_pins {}} {lead 0.0} {measure max}} {
  set block [ord::get_db_block]
  set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set index 0
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set inserted 0
    dict for {name leaf} [leaf_arrivals $pins $lead_pins $measure] {
      lassign $leaf inst arrival leaf_lead
      set input [clock_input $inst]
      set leaf_target [expr {$leaf_lead ? $target - $lead : $target}]
      if {$arrival >= $leaf_target - $tolerance || $input eq "NULL"} {
        continue
      }
      set upper [$input getNet]
      while {[$block findInst $prefix$index] ne "NULL"} {
        incr index
      }
      set pad [odb::dbInst_create $block $pad_master $prefix$index]
      set pad_net [odb::dbNet_create $block ${prefix}net$index]
      $pad_net setSigType CLOCK
      $input disconnect
      [$pad findITerm A] connect $upper
      [$pad findITerm Y] connect $pad_net
      $input connect $pad_net
      lassign [$inst getLocation] x y
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      incr added
      incr inserted
    }
    uplevel #0 $refresh
    lassign [arrival_range $pins] earliest latest
    puts [format "Balance round %d: %d delay buffers, registers %.1f to %.1f ps (%.1f ps)" \
      $round $inserted $earliest $latest [expr {$latest - $earliest}]]
    if {$inserted == 0} {
      break
    }
  }
  return $added
}

# Top clock tree and timing repair

source [file join [file dirname [info script]] top_corners.tcl]
load_corners 7_scan_stitch
set_flow_layers
set_flow_dont_use
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, while M5 has 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the partitions' clk pins off the tree. The tree builder hung them on
# one leaf net that ran 255 um along the spine (57 fF), whose wire delay did
# not scale with the corner and moved whenever a reroute passed near it.
# They get a branch of their own once the tree is built.
set partitions [concat $north_row $south_row]
foreach name $partitions {
  [[$block findInst $name] findITerm clk] disconnect
}

# build both trees
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# report where each root buffer landed
foreach port {clk ring_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    lassign [inst_box [$inst getName]] x1 y1 x2 y2
    puts [format "%s drives %s (%s) at %.1f %.1f um" $port [$inst getName] [[$inst getMaster] getName] \
      [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  }
}

# The tree builder put line_valid[6] on a leaf whose other registers sit
# 81 um away. The ECO then moved it for its slew, and that leaf's other
# registers came 12 ps earlier than their balance, 39 ps before the top's
# mean. A register farther than far_sink_um from its leaf driver is moved
# to the nearest leaf here, ahead of the balance.
set far_sink_um 30.0
proc move_far_sinks {limit} {
  set limit [ord::microns_to_dbu $limit]
  set leaves {}
  foreach pin [top_clock_pins] {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
      dict set leaves [[$driver getInst] getName] [$driver getInst]
    }
  }
  set moved 0
  foreach pin [top_clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $leaves [[$driver getInst] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    lassign [[$driver getInst] getLocation] dx dy
    if {abs($x - $dx) + abs($y - $dy) <= $limit} {
      continue
    }
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "" || $best eq [$driver getInst]} {
      continue
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    puts [format "  %s moved from %s to %s, %.1f um away" [get_full_name $pin] \
      [[$driver getInst] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    incr moved
  }
  return $moved
}
puts "Registers moved to a nearer leaf: [move_far_sinks $far_sink_um]"
estimate_parasitics -placement

# Balance the top's registers to the 95th percentile of their leaves at
# SS: early leaves get delay buffers in front of their drivers.
source [file join [file dirname [info script]] clock_balance.tcl]
estimate_parasitics -placement
set balance_tolerance 6.0
set target [leaf_percentile [top_clock_pins] 0.95]
lassign [arrival_range [top_clock_pins]] earliest latest
puts [format "Top registers at SS %.1f to %.1f ps before balancing, target %.1f ps" $earliest $latest $target]
set pads [pad_clock_leaves [top_clock_pins] $target $balance_tolerance 12 clock_pad]
puts "Delay buffers on the top's leaves: $pads"

# Partition branch
# The branch taps the trunk where it first splits below the clk port's
# buffer, so that it leaves before the top's own tree. A branch root there
# feeds one buffer chain per partition. Each chain runs along the middle
# of the spine with a repeater every branch_hop_um, so that its delay is
# mostly in cells and scales with the corner as the partitions' own trees
# do, and ends just outside the pin's edge. Every net of a chain has two
# pins, so a reroute nearby moves the arrival little.
set branch_hop_um 40.0
set branch_tolerance 2.0

# find the tap: follow single buffers down from the port
set tap_net [[$block findBTerm clk] getNet]
while {true} {
  set loads {}
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    break
  }
  set tap_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set tap_driver [$tap_net getFirstOutput]
if {$tap_driver eq "NULL"} {
  error "The clk trunk net [$tap_net getName] has no driver to tap beside"
}
lassign [inst_box [[$tap_driver getInst] getName]] root_x root_y
set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] partition_clock_root]
set branch_net [odb::dbNet_create $block partition_clock_net]
$branch_net setSigType CLOCK
[$branch_root findITerm A] connect $tap_net
[$branch_root findITerm Y] connect $branch_net
$branch_root setLocation [ord::microns_to_dbu $root_x] [ord::microns_to_dbu $root_y]
$branch_root setPlacementStatus PLACED
puts [format "Partition branch root partition_clock_root on %s (driven by %s) at %.1f %.1f um" \
  [$tap_net getName] [[$tap_driver getInst] getName] $root_x $root_y]

# the pin's position, just outside the partition's edge in the spine
proc branch_end {name} {
  set box [[[[ord::get_db_block] findInst $name] findITerm clk] getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  lassign [inst_box $name] x1 y1 x2 y2
  return [list $x [expr {abs($y - $y1) < abs($y - $y2) ? $y1 - 1.0 : $y2 + 1.0}]]
}

proc add_branch_buffer {name x y master} {
  estimate_parasitics -placement
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins [get_pins $name/clk] \
    -location [list $x $y] -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay_net]]
  [[$inst findITerm Y] getNet] setSigType CLOCK
}

# the chain's buffers, nearest the pin first
proc branch_chain {name} {
  set block [ord::get_db_block]
  set chain {}
  set iterm [[$block findInst $name] findITerm clk]
  while {true} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ${name}_clock_delay* [[$driver getInst] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
  return $chain
}

# lay out each chain from the root to its pin
set marks [floorplan_marks]
set spine_y [expr {([dict get $marks spine_bottom] + [dict get $marks spine_top]) / 2}]
foreach name $partitions {
  [[$block findInst $name] findITerm clk] connect $branch_net
  lassign [branch_end $name] end_x end_y
  set legs [list [expr {abs($spine_y - $root_y)}] [expr {abs($end_x - $root_x)}] [expr {abs($end_y - $spine_y)}]]
  set length [tcl::mathop::+ {*}$legs]
  set hops [expr {max(1, int(ceil($length / $branch_hop_um)))}]
  for {set hop 0} {$hop <= $hops} {incr hop} {
    set distance [expr {$length * $hop / $hops}]
    if {$distance <= [lindex $legs 0]} {
      set x $root_x
      set y [expr {$root_y + ($spine_y > $root_y ? 1 : -1) * $distance}]
    } elseif {$distance <= [lindex $legs 0] + [lindex $legs 1]} {
      set x [expr {$root_x + ($end_x > $root_x ? 1 : -1) * ($distance - [lindex $legs 0])}]
      set y $spine_y
    } else {
      set x $end_x
      set y [expr {$spine_y + ($end_y > $spine_y ? 1 : -1) * ($distance - [lindex $legs 0] - [lindex $legs 1])}]
    }
    add_branch_buffer $name $x $y BUFx12_ASAP7_75t_L
  }
  dict set branch_repeaters $name [expr {$hops + 1}]
  puts [format "%s: %.1f um from the branch root, %d repeaters" $name $length $hops]
}
estimate_parasitics -placement

# Distance of a partition's registers from the top's mean at each corner
# (ps), and the larger of the two.
proc branch_errors {name means} {
  global corner_names
  set part [get_property [get_cells $name] ref_name]
  set errors {}
  foreach corner $corner_names {
    lappend errors [expr {[clock_arrival [get_pins $name/clk] $corner] + [partition_insertion $part $corner]
      - [dict get $means $corner]}]
  }
  return $errors
}

proc branch_cost {errors} {
  return [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
}

# Set each partition's registers on the top's mean at SS and FF together.
# BUFx4 delay buffers are added at the pin until SS is reached. Their RVT,
# LVT and SLVT twins change their delay by different factors from SS to
# FF (about 0.55, 0.59 and 0.62 in a chain), so the number of delay
# buffers and their mix of twins is then chosen from each twin's delay,
# read in the chain, for the least error at the worse corner.
set branch_twins {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL}

proc set_masters {insts masters} {
  foreach inst $insts master $masters {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  estimate_parasitics -placement
}

proc remove_branch_buffer {name} {
  set block [ord::get_db_block]
  set inst [lindex [branch_chain $name] 0]
  set pin [[$block findInst $name] findITerm clk]
  set net [$pin getNet]
  set source [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  $pin disconnect
  $pin connect $source
  odb::dbNet_destroy $net
}

# Return the delay buffers' count for each twin that brings the worse
# corner nearest, given the error without them and each twin's delay.
proc best_twin_mix {base delays most} {
  set best {}
  set best_cost 1e9
  for {set slow 0} {$slow <= $most} {incr slow} {
    for {set mid 0} {$slow + $mid <= $most} {incr mid} {
      for {set fast 0} {$slow + $mid + $fast <= $most} {incr fast} {
        set errors {}
        foreach corner {0 1} {
          set error [lindex $base $corner]
          foreach count [list $slow $mid $fast] delay $delays {
            set error [expr {$error + $count * [lindex $delay $corner]}]
          }
          lappend errors $error
        }
        set cost [branch_cost $errors]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $slow $mid $fast]
        }
      }
    }
  }
  return $best
}

proc balance_partition_branches {} {
  global partitions corner_names branch_tolerance branch_repeaters branch_twins
  foreach corner $corner_names {
    dict set means $corner [lindex [top_clock_range $corner] 1]
  }
  puts [format "Top registers' mean at SS %.1f ps, at FF %.1f ps" [dict get $means SS] [dict get $means FF]]
  foreach name $partitions {
    set added 0
    while {[lindex [branch_errors $name $means] 0] < -$branch_tolerance && $added < 16} {
      lassign [branch_end $name] x y
      add_branch_buffer $name $x $y BUFx4_ASAP7_75t_L
      estimate_parasitics -placement
      incr added
    }
    set before [branch_errors $name $means]

    # delay of each twin, between the inputs of the last two delay buffers
    set delays [expr {[llength [branch_chain $name]] - [dict get $branch_repeaters $name]}]
    if {$delays >= 2} {
      set buffers [lrange [branch_chain $name] 0 [expr {$delays - 1}]]
      set twin_delays {}
      set base {}
      foreach twin $branch_twins {
        set_masters $buffers [lrepeat $delays $twin]
        set errors [branch_errors $name $means]
        set delay {}
        foreach corner $corner_names error $errors {
          set step [expr {[clock_arrival [get_pins [[lindex $buffers 0] getName]/A] $corner]
            - [clock_arrival [get_pins [[lindex $buffers 1] getName]/A] $corner]}]
          lappend delay $step
        }
        lappend twin_delays $delay
        lappend base [lmap error $errors step $delay {expr {$error - $delays * $step}}]
      }
      set base [lmap corner {0 1} {expr {([lindex $base 0 $corner] + [lindex $base 1 $corner] + [lindex $base 2 $corner]) / 3}}]
      set mix [best_twin_mix $base $twin_delays [expr {$delays + 4}]]
      set count [tcl::mathop::+ {*}$mix]
      while {$delays < $count} {
        lassign [branch_end $name] x y
        add_branch_buffer $name $x $y BUFx4_ASAP7_75t_L
        incr delays
      }
      while {$delays > $count} {
        remove_branch_buffer $name
        incr delays -1
      }
      set masters {}
      foreach number $mix twin $branch_twins {
        lappend masters {*}[lrepeat $number $twin]
      }
      set_masters [lrange [branch_chain $name] 0 [expr {$delays - 1}]] $masters
      puts [format "%s: %d delay buffers, %d RVT, %d LVT and %d SLVT, registers from the top's mean SS %+.1f FF %+.1f ps" \
        $name $delays {*}$mix {*}[branch_errors $name $means]]
    }

    set after [branch_errors $name $means]
    puts [format "%s: %d buffers (%d added), registers from the top's mean SS %+.1f FF %+.1f ps, now SS %+.1f FF %+.1f ps" \
      $name [llength [branch_chain $name]] $added {*}$before {*}$after]
    puts "  [join [lmap inst [branch_chain $name] {[$inst getMaster] getName}] { }]"
  }
}

# Delay the top's tree until its registers' mean is branch_margin ps after
# the latest partition's at both corners, since a chain can be slowed down
# but not made faster. The delay buffers go in front of the tree, beside
# the tap, so that the leaves keep their balance.
set branch_margin 5.0
proc partition_lead {corner} {
  global partitions
  set mean [lindex [top_clock_range $corner] 1]
  set lead -1e9
  foreach name $partitions {
    set part [get_property [get_cells $name] ref_name]
    set flops [expr {[clock_arrival [get_pins $name/clk] $corner] + [partition_insertion $part $corner]}]
    set lead [expr {max($lead, $flops - $mean)}]
  }
  return $lead
}

set top_start [lindex [top_clock_range SS] 1]
set top_feed $tap_net
set top_delays 0
while {([partition_lead SS] > -$branch_margin || [partition_lead FF] > -$branch_margin) && $top_delays < 12} {
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] top_clock_delay$top_delays]
  set delay_net [odb::dbNet_create $block top_clock_delay_net$top_delays]
  $delay_net setSigType CLOCK
  foreach iterm [$top_feed getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $branch_root} {
      $iterm disconnect
      $iterm connect $delay_net
    }
  }
  [$delay findITerm A] connect $top_feed
  [$delay findITerm Y] connect $delay_net
  $delay setLocation [ord::microns_to_dbu $root_x] [ord::microns_to_dbu $root_y]
  $delay setPlacementStatus PLACED
  set top_feed $delay_net
  incr top_delays
  estimate_parasitics -placement
}
set top_shift [expr {[lindex [top_clock_range SS] 1] - $top_start}]
set target [expr {$target + $top_shift}]
puts [format "Top tree delayed by %d buffers, %.1f ps at SS; partitions then lead the top's mean by %.1f ps at SS and %.1f ps at FF" \
  $top_delays $top_shift [partition_lead SS] [partition_lead FF]]

balance_partition_branches
report_partition_clocks

# Legalization moves the new buffers, so the balance is checked once more.
detailed_placement
estimate_parasitics -placement
set pads [pad_clock_leaves [top_clock_pins] $target $balance_tolerance 4 clock_pad]
puts "Delay buffers on the top's leaves after legalization: $pads"

# Every register must end within 30 ps of the top's mean (the
# specification's own window), so leaves whose earliest register is still
# more than window_early before the mean at SS get one more delay buffer.
set window_early 20.0
for {set round 1} {$round <= 2} {incr round} {
  set mean [arrival_mean [top_clock_pins]]
  set pads [pad_clock_leaves [top_clock_pins] [expr {$mean - $window_early}] 0.0 1 clock_window_pad \
    {estimate_parasitics -placement} {} 0.0 min]
  puts [format "Window round %d: mean %.1f ps, %d delay buffers" $round $mean $pads]
}
balance_partition_branches
set mean [arrival_mean [top_clock_pins]]
lassign [arrival_range [top_clock_pins]] earliest latest
puts [format "Top registers at SS against their mean of %.1f ps: %+.1f to %+.1f ps" \
  $mean [expr {$earliest - $mean}] [expr {$latest - $mean}]]

# legalize the tree
detailed_placement
estimate_parasitics -placement

# Port budgets count from the mean clock arrival once the tree is built, so
# the SDC is read again.
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
report_corner_timing cts_built
report_clock_skew -setup -digits 1
report_partition_clocks

# repair setup at SS, then hold at FF
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 90
repair_timing -hold -hold_margin 10 -max_utilization 90 -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corner_timing cts

# clock figures
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_partition_clocks
foreach corner $corner_names {
  puts [format "Mean clock arrival at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}

save_stage 8_cts

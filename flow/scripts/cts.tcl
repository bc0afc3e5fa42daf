# Clock tree and timing repair

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rail_relief.tcl]
load_corners 7_scan_stitch
set_flow_layers
set_flow_dont_use
set_flow_padding
set block [ord::get_db_block]

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. Take their clock pins off the net here and hang them
# on the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}
puts "Took [llength $sram_pins] SRAM clock pins off the tree"

# The platform estimates clock wires at 51 ohm/um, while M5 has 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Keep clock cells apart by the level's clock_cell_padding, in sites each
# side, while the stage legalizes. The slice's gated register words take
# their data from the bus pins, so their subtrees' leaf buffers and delay
# buffers crowd one spot by the pins (a fifth of the cell area of a 5 um
# bin there), and detailed routing could not clear its last markers there.
proc pad_clock_cells {} {
  if {![info exists ::clock_cell_padding] || $::clock_cell_padding == 0} {
    return
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    # dummy loads from the tree builder drive no net
    set clock [string match clkload* [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} {
      dpl::set_padding_inst $inst $::clock_cell_padding $::clock_cell_padding
      incr count
    }
  }
  puts "Clock cells padded by $::clock_cell_padding site(s) each side: $count"
}

# build the tree
place_screen_on
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# Leaf buffers near their registers. The tree builder left some leaves of
# the slice's gated configuration words 45 to 98 um from the registers
# they drive, where the words straddle the placement screen, and their
# registers saw up to 137 ps of clock slew. Such a leaf is moved to its
# registers' centre, and legalization then takes it to the nearest free
# site.
set leaf_reach [ord::microns_to_dbu 20.0]
set moved_leaves 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    set sink [$iterm getInst]
    if {![$iterm isInputSignal] || [string match clkload* [$sink getName]]} {
      continue
    }
    if {![string match SDFH* [[$sink getMaster] getName]]} {
      set xs {}
      break
    }
    lassign [$sink getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    continue
  }
  set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$inst getLocation] x y
  if {abs($x - $center_x) + abs($y - $center_y) > $leaf_reach} {
    $inst setLocation [expr {int($center_x)}] [expr {int($center_y)}]
    incr moved_leaves
  }
}
puts "Leaf buffers moved to their registers: $moved_leaves"

# A gated word's registers can still lie on both sides of the screen, and
# the registers far from their leaf came 30 to 41 ps after the level's mean
# once routed. Such a register is moved to the nearest leaf below the same
# clock gate (or below the root, for an ungated one).
proc clock_tree_root {inst} {
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
  }
  return [$inst getName]
}

set far_sink [ord::microns_to_dbu 20.0]
set leaves_by_root {}
set leaf_root {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set root [clock_tree_root $inst]
      dict lappend leaves_by_root $root $inst
      dict set leaf_root [$inst getName] $root
      break
    }
  }
}
set moved_sinks 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set sink [$iterm getInst]
  if {![string match SDFH* [[$sink getMaster] getName]] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $leaf_root [[$driver getInst] getName]]} {
    continue
  }
  lassign [$sink getLocation] x y
  lassign [[$driver getInst] getLocation] dx dy
  set distance [expr {abs($x - $dx) + abs($y - $dy)}]
  if {$distance <= $far_sink} {
    continue
  }
  set best ""
  foreach leaf [dict get $leaves_by_root [dict get $leaf_root [[$driver getInst] getName]]] {
    lassign [$leaf getLocation] lx ly
    set leaf_distance [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$leaf_distance < $distance} {
      set best $leaf
      set distance $leaf_distance
    }
  }
  if {$best ne ""} {
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr moved_sinks
  }
}
puts "Registers moved to a nearer leaf below the same gate: $moved_sinks"

# Upper levels near their loads
# The moves above leave the tree's upper levels where the builder put
# them. In the release 1.1 slice, the level-5 drivers stood in a column at
# x 65 um on the row ends west of SRAM 1 while their leaves lay up to
# 142 um away (clkbuf_5_20__f_clk_regs: 16 leaves, their centre 115 um
# away), and the routed wire of clknet_5_22__leaf_clk_regs (70 um across
# the middle SRAM pair to 17 leaves) brought 313 ps of slew to its leaves
# at SS and their registers 50 ps after the level's mean. A clock buffer
# with two loads or more whose loads' centre lies more than 20 um from it
# is moved to that centre, in passes until none moves, so that each level
# follows the one below it; legalization then takes it to the nearest
# free site. Single-load buffers (the delay chain at the root, the SRAMs'
# own buffers), the clock gates and the roots of the gated trees stay where
# they are: with the roots of the configuration words' gated trees moved,
# the gates' ICGx1 drove 40 um to them across SRAM 1 (152 ps of slew at SS
# once routed) and those words' registers came 34 to 58 ps after the
# level's mean.
# The tree builder's long-wire repair can put a buffer (wire*) between a
# level and its loads. Its driver then has one load and stays where the
# builder put it: in a release 1.1 slice build, clkbuf_5_20__f_clk_regs
# stayed at x 65.2 um, y 77.0 um behind wire4472, whose 11 leaves lay
# about 75 um away at x 135 um, and their 300 registers came 65 ps after
# the level's mean. Such buffers are taken out, so that their driver moves
# to its loads below; repair_design later buffers what still needs it.
set long_wire_buffers {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match wire* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]] ||
      $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" ||
      [llength [[$output getNet] getBTerms]] > 0} {
    continue
  }
  lappend long_wire_buffers $inst
}
foreach inst $long_wire_buffers {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  puts "Long-wire buffer [$inst getName] taken out, its [llength $loads] load(s) on [$input_net getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

set upper_reach [ord::microns_to_dbu 20.0]
set moved_upper 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set moved_now 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[[$output getNet] getSigType] ne "CLOCK" || [string match sram_clock_buffer* [$inst getName]]} {
      continue
    }
    # a gated tree's root stays beside its clock gate, whose ICGx1 would
    # otherwise drive the long wire
    set input_net [[$inst findITerm A] getNet]
    if {$input_net ne "NULL" && [$input_net getFirstOutput] ne "NULL" &&
        [string match ICG* [[[[$input_net getFirstOutput] getInst] getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal] || [string match clkload* [$sink getName]] || [[$sink getMaster] isBlock]} {
        continue
      }
      lassign [$sink getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} {
      continue
    }
    set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$inst getLocation] x y
    if {abs($x - $center_x) + abs($y - $center_y) > $upper_reach} {
      $inst setLocation [expr {int($center_x)}] [expr {int($center_y)}]
      incr moved_now
    }
  }
  incr moved_upper $moved_now
  if {$moved_now == 0} {
    break
  }
}
puts "Upper clock buffers moved to their loads: $moved_upper in $pass pass(es)"

# Hang each SRAM on the register tree through a buffer of its own at its
# clock pin, fed from the net above the nearest leaf buffer, so that it is
# clocked with the flops around it and its long pin wire gets a sharp edge.
set clock_port_net [[$block findBTerm clk] getNet]
set ungated [list $clock_port_net]
set leaf_buffers {}
for {set index 0} {$index < [llength $ungated]} {incr index} {
  set net [lindex $ungated $index]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # dummy loads from the tree builder have no output net
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend ungated $output
      }
    } elseif {[string match SDFH* $master]} {
      set driver [[$net getFirstOutput] getInst]
      if {[lsearch -exact $leaf_buffers $driver] < 0} {
        lappend leaf_buffers $driver
      }
    }
  }
}
set sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach pin $sram_pins {
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest NULL
  set best 1e12
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set sram [[$pin getInst] getName]
  regexp {g_sram\\?\[([0-9]+)\\?\]} $sram -> bank
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer$bank]
  set sram_net [odb::dbNet_create $block sram_clock$bank]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation $pin_x [expr {$pin_y - $pin_y % 270}]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s clocked beside leaf buffer %s, %.1f um away" $sram [$nearest getName] \
    [ord::dbu_to_microns $best]]
}

# legalize the tree
pad_clock_cells
detailed_placement
estimate_parasitics -placement

# Far registers on a leaf of their own. Legalization can carry a leaf that
# stood at its registers' centre over an SRAM to the free sites on one side
# of it: in the release 1.1 slice the leaf of a hash-key word came to rest
# at x 65.2 um, west of SRAM 1, 41 um from two of its registers east of it,
# whose routed clock pins then saw 62.3 ps of slew at TT against the 60 ps
# limit. A leaf's registers that still lie more than far_sink from it, now
# that it is legal, are grouped by the side of the leaf they lie on, and
# each group gets a buffer of the leaf's own kind at its centre, fed from
# the leaf's input net, so that it stands at the leaf's depth of the tree.
set split_leaves 0
set split_sinks 0
set far_groups {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set sink [$iterm getInst]
  if {![string match SDFH* [[$sink getMaster] getName]] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set leaf [$driver getInst]
  lassign [$sink getLocation] x y
  lassign [$leaf getLocation] lx ly
  set dx [expr {$x - $lx}]
  set dy [expr {$y - $ly}]
  if {abs($dx) + abs($dy) <= $far_sink} {
    continue
  }
  if {abs($dx) >= abs($dy)} {
    set side [expr {$dx > 0 ? "east" : "west"}]
  } else {
    set side [expr {$dy > 0 ? "north" : "south"}]
  }
  dict lappend far_groups [list [$leaf getName] $side] $iterm
}
dict for {key iterms} $far_groups {
  lassign $key leaf_name side
  set leaf [$block findInst $leaf_name]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clock_split_$split_leaves]
  set net [odb::dbNet_create $block clock_split_net_$split_leaves]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {int($center_x)}] [expr {int($center_y - $center_y % 270)}]
  $buffer setPlacementStatus PLACED
  puts [format "Leaf %s: %d register(s) %s of it on clock_split_%d" $leaf_name [llength $iterms] $side $split_leaves]
  incr split_leaves
  incr split_sinks [llength $iterms]
}
puts "Far registers given a leaf of their own: $split_sinks on $split_leaves new leaves"
if {$split_leaves > 0} {
  pad_clock_cells
  detailed_placement
  estimate_parasitics -placement
}

# Clock gates on the far side of an SRAM from their leaf. The tree
# builder clusters the clock gates' CLK pins as sinks of the ungated tree,
# and in the release 1.1 slice it gave clkbuf_leaf_3_clk, at x 106 um,
# two gates at x 65 um west of the middle SRAM pair. Its routed wire went
# 95 um for a 41 um span, and those gates' registers came 50 ps later than
# this stage had estimated, 70 ps after the level's mean, while the gates
# whose leaf stood on their own side kept within 10 ps of their estimate.
# Once the tree is legal, a clock gate whose leaf lies across an SRAM (the
# box between the two overlaps the SRAM's) is moved to the nearest buffer
# of the same tree that drives clock gates and lies on its side. Before
# legalization the leaf can still stand over the SRAM, where the upper
# levels' move put it.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc crosses_macro {x1 y1 x2 y2} {
  foreach box $::macro_boxes {
    lassign $box bx1 by1 bx2 by2
    if {min($x1, $x2) < $bx2 && max($x1, $x2) > $bx1 && min($y1, $y2) < $by2 && max($y1, $y2) > $by1} {
      return 1
    }
  }
  return 0
}
set gate_leaves_by_root {}
set gate_leaf_root {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set root [clock_tree_root $inst]
      dict lappend gate_leaves_by_root $root $inst
      dict set gate_leaf_root [$inst getName] $root
      break
    }
  }
}
set moved_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set iterm [$gate findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $gate_leaf_root [[$driver getInst] getName]]} {
    continue
  }
  lassign [$gate getLocation] x y
  lassign [[$driver getInst] getLocation] dx dy
  if {![crosses_macro $x $y $dx $dy]} {
    continue
  }
  set distance 1e12
  set from [[$driver getInst] getName]
  set best ""
  foreach leaf [dict get $gate_leaves_by_root [dict get $gate_leaf_root $from]] {
    lassign [$leaf getLocation] lx ly
    set leaf_distance [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$leaf_distance < $distance && ![crosses_macro $x $y $lx $ly]} {
      set best $leaf
      set distance $leaf_distance
    }
  }
  if {$best ne ""} {
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    puts [format "Clock gate %s moved from %s to %s, %.1f um away" [$gate getName] $from \
      [$best getName] [ord::dbu_to_microns $distance]]
    incr moved_gates
  }
}
puts "Clock gates moved to a leaf on their side of the SRAMs: $moved_gates"
if {$moved_gates > 0} {
  estimate_parasitics -placement
}

# Port budgets count from the mean clock arrival once the tree is built, so
# the SDC is read again.
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
report_corner_timing cts_built
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Leaves with a heavy load split in two. The routed clock pins of the
# release 1.1 slice saw up to 1.8 times the slew that this stage estimated
# (68.4 ps at SS routed for 38.7 estimated), and sign-off allows 60 ps at
# TT. A leaf whose registers see more than split_slew on the estimates here
# keeps the half of its registers on its side of their median along their
# wider spread, and a buffer of its kind, fed from its input net, takes the
# other half at their centre; the leaf moves to its own half's centre.
set split_slew 30.0
set slew_splits 0
for {set round 1} {$round <= 2} {incr round} {
  set heavy {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set sink [$iterm getInst]
    if {![string match SDFH* [[$sink getMaster] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[get_property $pin slew_max_rise] > $split_slew} {
      dict set heavy [[$driver getInst] getName] 1
    }
  }
  set split_now 0
  foreach leaf_name [dict keys $heavy] {
    set leaf [$block findInst $leaf_name]
    set sinks {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] < 4} {
      continue
    }
    set xs [lsort -integer [lmap entry $sinks {lindex $entry 1}]]
    set ys [lsort -integer [lmap entry $sinks {lindex $entry 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set ordered [lsort -integer -index $axis $sinks]
    set half [expr {[llength $ordered] / 2}]
    set low [lrange $ordered 0 [expr {$half - 1}]]
    set high [lrange $ordered $half end]
    lassign [$leaf getLocation] lx ly
    set leaf_coord [expr {$axis == 1 ? $lx : $ly}]
    set median [lindex [lindex $ordered $half] $axis]
    if {$leaf_coord < $median} {
      set keep $low
      set move $high
    } else {
      set keep $high
      set move $low
    }
    set buffer [odb::dbInst_create $block [$leaf getMaster] clock_slew_split_$slew_splits]
    set net [odb::dbNet_create $block clock_slew_split_net_$slew_splits]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach group [list $keep $move] inst [list $leaf $buffer] {
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry iterm x y
        incr sum_x $x
        incr sum_y $y
        if {$inst eq $buffer} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      set center_x [expr {$sum_x / [llength $group]}]
      set center_y [expr {$sum_y / [llength $group]}]
      $inst setLocation $center_x [expr {$center_y - $center_y % 270}]
    }
    $buffer setPlacementStatus PLACED
    puts [format "Leaf %s split: %d register(s) kept, %d on clock_slew_split_%d" $leaf_name \
      [llength $keep] [llength $move] $slew_splits]
    incr slew_splits
    incr split_now
  }
  if {$split_now == 0} {
    break
  }
  pad_clock_cells
  detailed_placement
  estimate_parasitics -placement
}
puts "Heavy leaves split for clock pin slew: $slew_splits"

# Balance the leaves of the tree. The tree builder left the registers of
# the slice spread over about 80 ps at SS (long wires to some leaf buffers
# on the far side of the SRAM columns), while the core skew through the
# hierarchy is 100 ps in all. Registers fed from an input port aim 20 ps
# early: their hold buffers cost three times at SS what they give at FF,
# so an early capture clock gains setup on the bus inputs.
source [file join [file dirname [info script]] clock_balance.tcl]
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
set port_registers [find_port_registers]
puts "Found [dict size $port_registers] port registers"
set register_pins [all_registers -clock_pins]
set input_pins [input_register_clock_pins $port_registers]
lassign [arrival_range $register_pins] earliest latest
set target [leaf_percentile $register_pins 0.95]
puts [format "Register clock arrivals at SS before balancing: %.1f to %.1f ps, target %.1f ps" \
  $earliest $latest $target]

# late leaves: a stronger driver, once
set strong_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set strengthened 0
dict for {name leaf} [leaf_arrivals $register_pins] {
  lassign $leaf inst arrival
  if {$arrival > $target + 6.0 && [regexp {^BUFx(4|8)_} [[$inst getMaster] getName]]} {
    $inst swapMaster $strong_master
    incr strengthened
  }
}
puts "Late leaves given a BUFx12: $strengthened"
estimate_parasitics -placement

# early leaves: delay buffers in front of their drivers
set pads [pad_clock_leaves $register_pins $target 6.0 12 clock_pad {estimate_parasitics -placement} $input_pins 20.0]
puts "Delay buffers in the tree: $pads"
pad_clock_cells
detailed_placement
estimate_parasitics -placement
lassign [arrival_range $register_pins] earliest latest
puts [format "Register clock arrivals at SS after balancing: %.1f to %.1f ps (%.1f ps)" \
  $earliest $latest [expr {$latest - $earliest}]]
lassign [arrival_range $input_pins] earliest latest
puts [format "Input port registers at SS: %.1f to %.1f ps" $earliest $latest]

# Every register and SRAM must end within 30 ps of the level's mean (the
# specification's own window). Routing put the early port leaves up to
# 10 ps further out than the estimates here, so leaves whose earliest
# register is still more than window_early before the mean get one more
# delay buffer.
set window_early 20.0
for {set round 1} {$round <= 2} {incr round} {
  set mean [arrival_mean $register_pins]
  set pads [pad_clock_leaves $register_pins [expr {$mean - $window_early}] 0.0 1 clock_window_pad \
    {estimate_parasitics -placement} {} 0.0 min]
  puts [format "Window round %d: mean %.1f ps, %d delay buffers" $round $mean $pads]
}
pad_clock_cells
detailed_placement
estimate_parasitics -placement
set mean [arrival_mean $register_pins]
lassign [arrival_range $register_pins] earliest latest
puts [format "Registers and SRAMs at SS against their mean of %.1f ps: %+.1f to %+.1f ps" \
  $mean [expr {$earliest - $mean}] [expr {$latest - $mean}]]

# port registers against the mean, as the sign-off judges them
read_flow_sdc
estimate_parasitics -placement
set mean [mean_clock_arrival clk SS]
set spread 0
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[dict exists $port_registers [$inst getName]]} {
    set spread [expr {max($spread, abs([get_property $pin arrival_max_rise] - $mean))}]
  }
}
puts [format "Port register skew at SS: %.1f ps from the mean of %.1f ps" $spread $mean]

# Repair slew and capacitance with a margin, since routed parasitics added
# up to 40% to the estimated slew.
repair_design -slew_margin 20 -cap_margin 20 -max_utilization 90

# repair setup, then hold with margin for flat timing at the top
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 90
set input_clock_pins [input_register_clock_pins $port_registers]
set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $port_hold_margin}] $input_clock_pins
repair_timing -hold -hold_margin 6 -max_utilization 90 -max_buffer_percent 30
unset_clock_uncertainty -hold $input_clock_pins
detailed_placement
# Clock drivers past the last via stack of one of their rails are moved
# onto it (rail_relief.tcl): in the release 1.1 slice, two level-5 BUFx12
# on row ends beside SRAM 1 set the block's worst IR drop.
move_clock_cells_onto_rail_vias $block
optimize_mirroring
place_screen_off
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corner_timing cts

# clock figures
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
foreach corner $corner_names {
  puts [format "Mean clock arrival at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
set worst_slew 0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "Worst clock pin slew at SS: %.1f ps at %s" $worst_slew $worst_pin]

save_stage 8_cts

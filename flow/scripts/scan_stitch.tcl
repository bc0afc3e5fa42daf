# Scan chain stitching

source [file join [file dirname [info script]] setup.tcl]
load_stage 6_detail_place
unset_case_analysis [get_ports scan_en]
set_flow_layers
set_flow_dont_use
set_flow_padding
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 2

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc center {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_location {name} {
  return [center [[[ord::get_db_block] findBTerm $name] getBBox]]
}

# Order flops along bands of the given axis, reversing every other band so
# that each hop stays short. Each flop is {instance x y}.
proc serpentine {flops axis band descending} {
  set across [expr {$axis eq "x" ? 2 : 1}]
  set along [expr {$axis eq "x" ? 1 : 2}]
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int(floor([lindex $flop $along] / $band))}] $flop
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set result {}
  set turn 0
  foreach key [lsort -integer $order [dict keys $bands]] {
    set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
    lappend result {*}[lsort -real $direction -index $across [dict get $bands $key]]
    incr turn
  }
  return $result
}

# collect scan flops and synchronizer first stages
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops [list $inst {*}[center [$inst getBBox]]]
  if {[regexp {sync.*stage\\?\[0\\?\]} [$inst getName]]} {
    lappend first_stages [$inst getName]
  }
}
puts "Stitching [llength $flops] scan flops into $chain_count chains"
puts "[llength $first_stages] synchronizer first stages"

# split flops between chains
set core [$block getCoreArea]
set core_width [microns [$core dx]]
lassign [pin_location scan_in\[0\]] in_x in_y
lassign [pin_location scan_out\[0\]] out_x out_y
set straight [expr {abs($out_x - $in_x) > $core_width / 2}]
set split_axis [expr {$straight ? 2 : 1}]
set flops [lsort -real -index $split_axis $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

set band 2.16
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  lassign [pin_location scan_in\[$chain\]] in_x in_y
  lassign [pin_location scan_out\[$chain\]] out_x out_y

  if {$straight} {
    # Run from the input pin's side to the output pin's side in upright bands.
    set order [serpentine $members x $band [expr {$in_x > $out_x}]]
  } else {
    # Go up the half nearer the input pin and come back down the other half.
    set members [lsort -real -index 1 $members]
    set half [expr {[llength $members] / 2}]
    set west [lrange $members 0 [expr {$half - 1}]]
    set east [lrange $members $half end]
    set middle [lindex $members $half 1]
    if {$in_x > $middle} {
      lassign [list $east $west] west east
    }
    set order [concat [serpentine $west y $band 0] [serpentine $east y $band 1]]
  }
  lappend chains $order
}

# Avoid ending a chain on a synchronizer's first stage, which would then
# drive a scan output as well as its second stage.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [[lindex $chains $chain end 0] getName]
  if {$last in $first_stages} {
    error "Chain $chain ends on synchronizer stage $last"
  }
}

proc output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_qn]
    $term connect $net
  }
  return $net
}

# stitch each chain
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set core_bottom [$core yMin]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  # buffer the chain input at its pin
  set in_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer$chain]
  set buffered [odb::dbNet_create $block scan_in_buffered$chain]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $buffered
  lassign [pin_location scan_in\[$chain\]] pin_x pin_y
  $buffer setLocation [ord::microns_to_dbu $pin_x] $core_bottom
  $buffer setPlacementStatus PLACED

  # link each scan input to the previous flop
  set previous $buffered
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties scan_out low through a buffer. Move that buffer onto the
  # last flop and drop the tie cell once it drives nothing.
  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver [$out_net getFirstOutput]
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} {
    error "scan_out\[$chain\] is driven by [$driver_inst getName], not a buffer"
  }
  set driver_input [$driver_inst findITerm A]
  set tie_net [$driver_input getNet]
  $driver_input disconnect
  $driver_input connect $previous
  set tie [[$tie_net getFirstOutput] getInst]
  if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
    puts "Removing tie cell [$tie getName]"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "Chain $chain: [llength $order] flops, scan_in\[$chain\] to scan_out\[$chain\]"
}

# write chain order for the shift simulation
set chain_file [open $report_dir/scan_chains.txt w]
puts $chain_file "# Scan chains of $level, in shift order, written by flow/scripts/scan_stitch.tcl"
puts $chain_file "# Every SDFH passes QN to the next SI, so each flop inverts the shifted bit."
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [llength [lindex $chains $chain]]
  puts $chain_file [format "chain %d scan_in\[%d\] scan_out\[%d\] length %d output %s" $chain $chain $chain $length \
    [expr {$length % 2 ? "inverted" : "true"}]]
}
puts $chain_file [format "%-6s %-6s %-10s %-10s %s" chain index x_um y_um instance]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index 0
  foreach flop [lindex $chains $chain] {
    lassign $flop inst x y
    puts $chain_file [format "%-6d %-6d %-10.3f %-10.3f %s" $chain $index $x $y [$inst getName]]
    incr index
  }
}
close $chain_file
puts "Wrote $report_dir/scan_chains.txt"

# buffer scan_en and the new scan nets
global_connect
estimate_parasitics -placement
repair_design
place_screen_on
detailed_placement
place_screen_off
check_placement -verbose
global_connect
estimate_parasitics -placement
report_timing_summary scan_stitch

save_stage 7_scan_stitch

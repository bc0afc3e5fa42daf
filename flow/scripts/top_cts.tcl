# Top clock tree and timing repair

source [file join [file dirname [info script]] top_corners.tcl]
load_corners 7_scan_stitch
set_flow_layers
set_flow_dont_use
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, while M5 has 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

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

# Balance the top's registers and the partitions' flops to one target at
# SS. A partition's flops are clocked at its clk pin's arrival plus the
# insertion delay of its view. The target is the later of the partitions'
# flops and the top's late leaves; early top leaves get delay buffers in
# front of their drivers, and early partitions get delay buffers at their
# clk pins. The flat skew across the levels is then the partitions' own
# spread plus what is left here.
source [file join [file dirname [info script]] clock_balance.tcl]
estimate_parasitics -placement
set partitions [concat $north_row $south_row]
set balance_tolerance 6.0

proc top_register_pins {} {
  global partitions
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] ni $partitions} {
      lappend pins $pin
    }
  }
  return $pins
}

proc partition_flops {name} {
  set part [get_property [get_cells $name] ref_name]
  return [expr {[get_property [get_pins $name/clk] arrival_max_rise] + [partition_insertion $part SS]}]
}

proc balance_partitions {target tolerance} {
  global partitions block
  foreach name $partitions {
    set pin [get_pins $name/clk]
    set pin_box [[[$block findInst $name] findITerm clk] getBBox]
    set pin_x [ord::dbu_to_microns [$pin_box xMin]]
    set pin_y [ord::dbu_to_microns [$pin_box yMin]]

    # place the delay buffers in the spine, just outside the pin's edge
    lassign [inst_box $name] x1 y1 x2 y2
    set pin_y [expr {abs($pin_y - $y1) < abs($pin_y - $y2) ? $y1 - 1.0 : $y2 + 1.0}]
    set buffers 0
    while {[partition_flops $name] < $target - $tolerance && $buffers < 16} {
      set index 0
      while {[$block findInst ${name}_clock_delay$index] ne "NULL"} {
        incr index
      }
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [list $pin_x $pin_y] \
        -buffer_name ${name}_clock_delay$index -net_name ${name}_clock_delay_net$index
      incr buffers
      estimate_parasitics -placement
    }
    puts [format "%s: %d delay buffers, flops at %.1f ps against a target of %.1f ps" \
      $name $buffers [partition_flops $name] $target]
  }
}

set target [leaf_percentile [top_register_pins] 0.95]
foreach name $partitions {
  set target [expr {max($target, [partition_flops $name])}]
}
lassign [arrival_range [top_register_pins]] earliest latest
puts [format "Top registers at SS %.1f to %.1f ps before balancing, target %.1f ps" $earliest $latest $target]
report_partition_clocks
set pads [pad_clock_leaves [top_register_pins] $target $balance_tolerance 12 clock_pad]
puts "Delay buffers on the top's leaves: $pads"
balance_partitions $target $balance_tolerance

# Legalization moves the new buffers, so the balance is checked once more.
detailed_placement
estimate_parasitics -placement
set pads [pad_clock_leaves [top_register_pins] $target $balance_tolerance 4 clock_pad]
puts "Delay buffers on the top's leaves after legalization: $pads"
balance_partitions $target $balance_tolerance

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

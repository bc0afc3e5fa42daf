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

# Delay each partition's clk pin until its flops, at the pin's arrival plus
# the insertion delay of its view, are clocked no earlier than the top's
# registers at SS. That keeps the flat skew across the levels small, while
# the partitions' port registers sit at or after their own mean.
estimate_parasitics -placement
set top_registers {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[lindex [split [get_full_name $pin] /] 0] ni [concat $north_row $south_row]} {
    lappend top_registers $pin
  }
}
proc top_mean_arrival {} {
  global top_registers
  set total 0.0
  foreach pin $top_registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $top_registers]}]
}
set mean [top_mean_arrival]
foreach name [concat $north_row $south_row] {
  set pin [get_pins $name/clk]
  set pin_box [[[$block findInst $name] findITerm clk] getBBox]
  set pin_x [ord::dbu_to_microns [$pin_box xMin]]
  set pin_y [ord::dbu_to_microns [$pin_box yMin]]
  set lead [partition_insertion [get_property [get_cells $name] ref_name] SS]
  set buffers 0
  while {$mean - [get_property $pin arrival_max_rise] > $lead && $buffers < 16} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [list $pin_x $pin_y] \
      -buffer_name ${name}_clock_delay$buffers -net_name ${name}_clock_delay_net$buffers
    incr buffers
    estimate_parasitics -placement
  }
  puts [format "%s: %d delay buffers, clk pin at %.1f ps against a top mean of %.1f ps" \
    $name $buffers [get_property $pin arrival_max_rise] $mean]
}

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

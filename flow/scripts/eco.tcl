# ECO on the routed database

# the top times its partitions through their views
if {$::env(FLOW_LEVEL) eq "expt_top"} {
  source [file join [file dirname [info script]] top_corners.tcl]
  source [file join [file dirname [info script]] top_eco.tcl]
  source [file join [file dirname [info script]] top_route_block.tcl]
} else {
  source [file join [file dirname [info script]] corners.tcl]
}
source [file join [file dirname [info script]] rail_relief.tcl]
source [file join [file dirname [info script]] clock_trim.tcl]
source [file join [file dirname [info script]] slew_split.tcl]
set ::clock_tree_built 1

# Nets that design_is_routed lists as unrouted, added to the dict of nets
# to route; returns the dict. The release 1.1 slice's ECO swapped the Vt
# of 49 cells after its clock pass's route in the same run, had no net to
# reroute, and stopped on "Some nets are not routed"; a test before the
# incremental global route found every net routed, so the global route's
# end, with no detailed route after it, is what left them unrouted. The
# check counts a net's wire segments and vias.
proc add_unrouted_nets {touched} {
  global block

  utl::teeStringBegin
  set routed [design_is_routed -verbose]
  set routed_log [utl::teeStringEnd]
  set added 0
  foreach {match name} [regexp -all -inline {Net (\S+) is not routed} $routed_log] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "design_is_routed named $name, which is no net"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      error "Supply net $name is not routed"
    }
    if {![dict exists $touched $name]} {
      dict set touched $name $net
      incr added
      if {$added <= 10} {
        puts "  $name is not routed"
      }
    }
  }
  if {!$routed && $added == 0 && [dict size $touched] == 0} {
    error "design_is_routed found the design unrouted but named no net"
  }
  if {$added > 0} {
    puts "$added unrouted nets added to the route"
  }
  return $touched
}

# Route the nets whose wires were cleared, after the incremental global
# route was opened. The router can stop on a pin without access
# (DRT-1231) on a net that the ECO did not touch. The wires of that pin's
# cell are then cleared too, and the route is run again.
# At the top, the partitions are blocked on M7 while the router runs
# (top_route_block.tcl). A route that leaves a marker stops the stage.
proc eco_route {touched tag} {
  global block report_dir build_dir level

  global_route -end_incremental -congestion_report_file $report_dir/congestion_$tag.rpt
  set touched [add_unrouted_nets $touched]
  for {set attempt 1} {[dict size $touched] > 0} {incr attempt} {
    set obstructions [expr {$level eq "expt_top" ? [block_partitions_m7 $block] : {}}]
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $report_dir/${tag}_route_drc.rpt \
        -output_maze $report_dir/${tag}_route_maze.log \
        -drc_report_iter_step 5 \
        -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {$level eq "expt_top"} {
      unblock_partitions_m7 $obstructions
    }
    if {!$failed} {
      set input [open $report_dir/${tag}_route_drc.rpt]
      set report [read $input]
      close $input
      set markers [regexp -all {violation type} $report]
      if {$markers == 0} {
        break
      }
      # the signal nets named in the markers are routed again, twice at most
      set marked {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set marked $name $net
        }
      }
      if {[dict size $marked] == 0 || $attempt == 3} {
        write_db $build_dir/6_final_markers_$tag.odb
        error "The ECO's route left $markers markers (${tag}_route_drc.rpt, 6_final_markers_$tag.odb)"
      }
      global_route -start_incremental
      dict for {name net} $marked {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set touched $name $net
      }
      puts "Route attempt $attempt left $markers markers, routing their [dict size $marked] signal nets again"
      global_route -end_incremental
      continue
    }
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {[llength $blocked] == 0 || $attempt == 3} {
      error "Detailed route failed: $message"
    }
    global_route -start_incremental
    foreach {match pin} $blocked {
      set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          dict set touched [$net getName] $net
        }
      }
    }
    puts "Route attempt $attempt stopped at [expr {[llength $blocked] / 2}] pins without access, clearing their cells' nets"
    global_route -end_incremental
  }
}

# List the clock drivers past the last via stack of a rail, which the
# clock tree stage moved onto the stacks (rail_relief.tcl) and later
# legalization may have pushed back. They are left in place here. Moving
# them took an incremental route, and in the slice any incremental route
# went through the whole block again: the clean slice's 7 nets of 5 cells
# moved by 2.1 um at most left 293 router markers after the first
# iteration, 8.8 minutes long, in the crowded strip by the bus pins. On
# the release 1.1 slice, the 32 BUFx8 and BUFx12 clock drivers within
# 2.5 um of an SRAM's side were set 4 um away in this stage (commit
# eba5602): the route of their 48 nets ended three attempts with 322
# markers on those nets, most of them by the strip, and the move was taken
# out again. The drop they cause is judged by sign-off's IR check.
proc eco_rail_report {} {
  global block

  set cells [clock_cells_past_rail_vias $block]
  puts "[llength $cells] clock drivers past the last via stack of a rail, left in place"
  foreach entry $cells {
    lassign $entry inst side via_x
    set box [$inst getBBox]
    puts [format "  %s at (%.3f, %.3f) um, %s of the last via at %.3f um" [$inst getName] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $side \
      [ord::dbu_to_microns $via_x]]
  }
  return $cells
}

proc eco_fill {} {
  global vt_tags

  set fillers {}
  foreach vt $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
}

# Legalize the given cells alone: every other placed cell is locked while
# the placer runs, and given its status back after it.
proc legalize_only {block cells} {
  set names {}
  foreach inst $cells {
    dict set names [$inst getName] 1
  }
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {![dict exists $names [$inst getName]] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {40 20}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
      $inst setPlacementStatus [dict get $statuses $name]
    }
  }
  check_placement -verbose
}

# The nets on the given cells lose their wires and are added to the dict
# of nets to route; returns the dict.
proc clear_cell_nets {cells nets} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Hold is judged at SS and FF: the slice's clock skew left a scan path
# 6.0 ps short at SS while FF held.
set hold_scenes {SS FF}

# Hold endpoints under the margin at any hold corner, each as its name and
# worst slack, worst first. A path found by one search is freed by the
# next (reading it after that stopped the stage on signal 11), so each is
# read at once.
proc hold_paths {margin count} {
  global hold_scenes
  set worst {}
  foreach scene $hold_scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count $count \
        -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
        dict set worst $endpoint $slack
      }
    }
  }
  set entries {}
  dict for {endpoint slack} $worst {
    lappend entries [list $endpoint $slack]
  }
  return [lsort -real -index 1 $entries]
}

# the hold corner with the worst slack of the paths to (with -to) or
# through (-through) a pin, and that slack, or empty
proc worst_hold_scene {option pin} {
  global hold_scenes
  set worst ""
  foreach scene $hold_scenes {
    set path [lindex [find_timing_paths $option [get_pins $pin] -path_delay min -scenes $scene] 0]
    if {$path ne ""} {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 1]} {
        set worst [list $scene $slack]
      }
    }
  }
  return $worst
}

# that worst path itself, valid until the next search
proc worst_hold_path {option pin} {
  set worst [worst_hold_scene $option $pin]
  if {$worst eq ""} {
    return ""
  }
  return [lindex [find_timing_paths $option [get_pins $pin] -path_delay min -scenes [lindex $worst 0]] 0]
}

proc hold_slack {option pin} {
  return [lindex [worst_hold_scene $option $pin] 1]
}

# Setup is repaired with 5 ps in hand everywhere. The partitions keep 5 ps
# of hold, since flat timing read their inner hold paths 4 to 6 ps worse
# than their own runs, while the top gets 12 ps, since its scan inputs and
# partition pins moved by up to 10 ps between the flow's extraction and
# sign-off's.
set eco_setup_margin 5
set eco_hold_margin [expr {$level eq "expt_top" ? 12 : 5}]

# A partition gets hold buffers only where Vt leaves a miss, and two rounds
# at most, since its incremental route can stop on a pin without access
# point (DRT-1231) and the retry reroutes more of the block.
set eco_hold_rounds [expr {$level eq "expt_top" ? 8 : 2}]
load_corners 6_final_preeco
set_flow_layers
set_flow_dont_use
set block [ord::get_db_block]

# read the final stage's parasitics
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/6_final_preeco.spef
}

# Read the SDC again, because its port budgets count from the mean clock
# arrival, which moves with the parasitics.
read_flow_sdc
report_corner_timing eco_before
report_check_types -max_slew -violators > $report_dir/eco_before_electrical.txt

# A partition's clock is trimmed first, in a
# routed pass of its own, so that its Vt and hold repair below read the
# new clock on extracted parasitics.
set trim_pads 0
set rail_cells {}
if {$level ne "expt_top"} {
  remove_fillers
  global_route -start_incremental
  # leaves past the own window of the core skew budget (30 ps after the
  # level's mean) lose a pad
  lassign [trim_late_leaves $block 30.0 10.0] trim_pads trim_nets
  set rail_cells [eco_rail_report]
  puts "Clock pass: rerouting [dict size $trim_nets] nets"
  eco_route $trim_nets eco_clock
  if {![design_is_routed]} {
    error "Some nets are not routed after the clock pass"
  }
  eco_fill
  if {[dict size $trim_nets] > 0} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build_dir/6_final_clock.spef
    foreach corner $corner_names {
      read_spef -corner $corner $build_dir/6_final_clock.spef
    }
    read_flow_sdc
  }
  report_corner_timing eco_clock
  set groups [clock_leaf_groups]
  set all {}
  dict for {driver arrivals} $groups {
    lappend all {*}$arrivals
  }
  puts [format "Clock pass: registers at SS %.1f to %.1f ps, median %.1f ps" \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [list_median $all]]
  # own window at SS and FF by the Vt of leaf drivers and their pads, with
  # 3 ps in hand for the views' and flat timing's reading
  set window_swaps [window_vt_pass 30.0 3.0 3]
  puts "Own window pass: $window_swaps clock cells swapped to another Vt"
  report_corner_timing eco_window
} else {
  # The top trims its partitions' clock pins and sets repeaters at its far
  # ports and on its other long nets near the slew limit in the same kind
  # of pass (top_eco.tcl).
  remove_fillers
  global_route -start_incremental
  lassign [trim_partition_clocks $block] trim_nets trim_resized
  dict for {name net} [move_far_clock_sinks $block 60.0] {
    dict set trim_nets $name $net
  }
  set repeaters [add_port_repeaters $block 100.0 BUFx4_ASAP7_75t_L]
  lappend repeaters {*}[add_slew_repeaters $block 50.0 BUFx4_ASAP7_75t_L 300.0]
  set pass_cells [concat $repeaters $trim_resized]
  legalize_only $block $pass_cells
  set trim_nets [clear_cell_nets $pass_cells $trim_nets]
  # The slew repeaters are judged on the pass's global route, before any
  # detailed route in this run: a cell taken out after one stopped the
  # next route on signal 11 in the router's pin access update (release 1.1
  # top, 3 repeaters taken out), while new and moved cells did not.
  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_repeaters.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
  dict for {name net} [undo_worse_slew_repeaters $block] {
    dict set trim_nets $name $net
  }
  foreach name [dict keys $trim_nets] {
    if {[$block findNet $name] eq "NULL"} {
      dict unset trim_nets $name
    }
  }
  puts "Clock and port pass: rerouting [dict size $trim_nets] nets"
  eco_route $trim_nets eco_clock
  if {![design_is_routed]} {
    error "Some nets are not routed after the clock and port pass"
  }
  eco_fill
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/6_final_clock.spef
  foreach corner $corner_names {
    read_spef -corner $corner $build_dir/6_final_clock.spef
  }
  read_flow_sdc
  report_corner_timing eco_clock
  report_partition_clocks
}

# record cells before the edits
set masters {}
set statuses {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# slow short paths by Vt first
# A slower twin keeps the footprint, pins and wires, so nothing is rerouted
# for it. A swap that takes the setup slack through the cell at SS below
# its margin is undone; the design's worst slack would undo every swap while
# some other path still misses setup. The swaps come before the incremental
# global route, which would otherwise take the swapped cells' nets as
# changed and drop their wires.
set vt_swaps {}
set endpoints {}
foreach entry [hold_paths $eco_hold_margin 100] {
  lappend endpoints [lindex $entry 0]
}

# Timing paths are rebuilt after every swap, so each path is read into pin
# names before its first swap.
foreach endpoint $endpoints {
  set path [worst_hold_path -to $endpoint]
  set drivers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend drivers [get_full_name $pin]
    }
  }
  foreach driver $drivers {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] ne $master
        || [dict exists $vt_swaps [$inst getName]]} {
      continue
    }
    if {![regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L twin] && ![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R twin]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    if {[get_property [get_pins $driver] slack_max] < $eco_setup_margin} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    dict set vt_swaps [$inst getName] $twin
    set slack [hold_slack -to $endpoint]
    puts [format "  %s %s to %s, %s at %.1f ps" [$inst getName] $master $twin $endpoint $slack]
    if {$slack >= $eco_hold_margin} {
      break
    }
  }
}
puts "Swapped [dict size $vt_swaps] cells to a slower Vt"

# A partition repairs setup before the route is opened, keeping each cell's
# footprint, so that only Vt changes and nothing is rerouted. Its final
# stage already checks slew on routed parasitics. The slice's incremental
# route of 29 nets in its crowded interface strip had not ended after 50
# minutes.
# repair_timing here stops on a signal 11 (swapMaster calls the global
# router, which has not started), so the cells on each missing path are
# swapped to their faster twin one at a time. A swap that takes the hold
# slack through the cell at SS or FF under its margin is undone.
if {$level ne "expt_top"} {
  set setup_swaps 0
  set setup_endpoints {}
  foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 100 \
      -endpoint_path_count 1 -slack_max $eco_setup_margin -sort_by_slack] {
    lappend setup_endpoints [get_full_name [get_property $path endpoint]]
  }
  foreach endpoint $setup_endpoints {
    # An endpoint can be an output port as well as a register pin
    set target [get_pins -quiet $endpoint]
    if {$target eq ""} {
      set target [get_ports $endpoint]
    }
    set path [lindex [find_timing_paths -to $target -path_delay max -scenes SS] 0]
    if {[get_property $path slack] >= $eco_setup_margin} {
      continue
    }
    set drivers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend drivers [get_full_name $pin]
      }
    }
    foreach driver $drivers {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]]
      set master [[$inst getMaster] getName]
      if {[dict exists $vt_swaps [$inst getName]] || [string match clk* [$inst getName]]} {
        continue
      }
      if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin] && ![regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L twin]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $twin]
      set hold [hold_slack -through $driver]
      if {$hold ne "" && $hold < $eco_hold_margin} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        continue
      }
      dict set vt_swaps [$inst getName] $twin
      incr setup_swaps
      set slack [get_property [lindex [find_timing_paths -to $target -path_delay max -scenes SS] 0] slack]
      puts [format "  %s %s to %s, %s at %.1f ps" [$inst getName] $master $twin $endpoint $slack]
      if {$slack >= $eco_setup_margin} {
        break
      }
    }
  }
  puts "Swapped $setup_swaps cells to a faster Vt"
}

remove_fillers
global_route -start_incremental

# repair slew and then setup at SS, by sizing only
# The slew margin keeps below the limit, because new wires are only
# estimated here and longer once routed. At the top, rerouted neighbours
# added up to 35% to the coupling of long nets that the ECO did not touch,
# so it takes 35%. New buffers would move neighbours and reroute far more
# than the resized cells' own nets.
# With the route opened, repair_design has no parasitics of its own and
# falls back on wire load models (EST-0027), which once put a repeater
# 30 um from its driver and left 958 ps at its input. It repairs on
# placement estimates, and the extracted parasitics are read again after it.
if {$level eq "expt_top"} {
  estimate_parasitics -placement
  repair_design -slew_margin 35 -cap_margin 10 -max_utilization 90
  foreach corner $corner_names {
    read_spef -corner $corner $build_dir/6_final_clock.spef
  }
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -max_utilization 90
}

# delay short paths
# The endpoints are buffered one at a time and timed again, since a buffer
# takes 6 to 10 ps at FF and the worst path needs about 35. Repair can
# speed up a net into a partition pin, whose view asks for up to 115 ps of
# hold, so every endpoint is checked after it and not only the scan inputs.
set hold_margin [expr {$level eq "expt_top" ? $eco_hold_margin : 0.5}]
set hold_cell BUFx2_ASAP7_75t_R

set hold_count 0
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
  # The top keeps more margin on paths launched in a partition
  # (top_hold_paths in top_eco.tcl).
  if {$level eq "expt_top"} {
    set entries [top_hold_paths $hold_margin]
  } else {
    set entries [hold_paths $hold_margin 200]
  }
  if {[llength $entries] == 0} {
    break
  }
  puts "Hold round $round: [llength $entries] endpoints under $hold_margin ps"
  foreach entry $entries {
    lassign $entry endpoint slack
    incr hold_count
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $endpoint] \
      -buffer_name eco_hold_$hold_count -net_name eco_hold_net_$hold_count
    puts [format "  eco_hold_%d before %s (%.1f ps)" $hold_count $endpoint $slack]
  }
}
puts "Inserted $hold_count hold buffers"

# split the nets over the slew limit on routed parasitics (slew_split.tcl)
# Nets within 5% of the 320 ps limit are split too, as a margin for
# sign-off's own extraction.
set eco_slew_threshold 304
lassign [split_slew_nets $block $eco_slew_threshold $report_dir/eco_slew_violators.txt BUFx6f_ASAP7_75t_L eco_slew] \
  slew_buffers slew_unsplit

# legalize new and resized cells only
set changed {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName] && ![dict exists $vt_swaps $name]} {
    incr resized
    if {[regsub {_ASAP7_75t_(L|R|SL)$} [dict get $masters $name] {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "[llength $changed] cells new or resized ($resized resized)"

detailed_placement -max_displacement {40 20}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose

# clear the wires of every net on a changed cell
# A net keeps its old wire after insert_buffer splits it, and a resized or
# moved cell has its pins elsewhere, so these nets are routed afresh.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Rerouting [dict size $touched] nets"

# route the changed nets
eco_route $touched eco
if {![design_is_routed]} {
  error "Some nets are not routed"
}

# fill and connect supplies
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# Rename any net that shares its name with an instance, because Yosys reads
# the netlist with one namespace for both.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "Renaming net [$net getName]"
    $net rename [$net getName]_net
  }
}

# The database and DEF are written before extraction, which drops the
# router's patches.
proc eco_save_and_time {} {
  global build_dir platform corner_names report_dir
  save_stage 6_final
  write_def $build_dir/6_final.def
  write_verilog $build_dir/6_final.v

  # extract and time again
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/6_final.spef
  foreach corner $corner_names {
    read_spef -corner $corner $build_dir/6_final.spef
  }
  read_flow_sdc
  report_corner_timing eco_after
  report_check_types -max_slew -violators > $report_dir/eco_after_electrical.txt
}
eco_save_and_time

# The split's buffers were placed on the parasitics of the old wires. A net
# that still reaches the threshold on the route's own parasitics is split
# once more, and the block is routed, saved and timed again. The router's
# patches, which the extraction dropped, are made again by that route.
# The threshold set by the split stays in force, since the constraints set
# no slew limit of their own (the 320 ps is the cell views').
set slew_left [sta::max_slew_violation_count]
set slew_second {}
set slew_second_unsplit {}
if {$slew_left > 0} {
  puts "$slew_left pins reach $eco_slew_threshold ps on the ECO's routed parasitics; splitting again"
  remove_fillers
  global_route -start_incremental
  lassign [split_slew_nets $block $eco_slew_threshold $report_dir/eco_slew2_violators.txt BUFx6f_ASAP7_75t_L eco_slew2] \
    slew_second slew_second_unsplit
  set cells {}
  foreach name $slew_second {
    lappend cells [$block findInst $name]
  }
  if {[llength $cells] > 0} {
    legalize_only $block $cells
  }
  eco_route [clear_cell_nets $cells {}] eco_slew
  if {![design_is_routed]} {
    error "Some nets are not routed after the second slew split"
  }
  eco_fill
  eco_save_and_time
}

# summary for the run records
set summary [open $report_dir/eco_summary.txt w]
puts $summary "[llength $changed] cells new, resized or moved ($resized resized, $hold_count hold buffers, [llength $rail_cells] clock drivers past a rail's last via stack left in place), [dict size $touched] nets rerouted"
puts $summary "Slew split at $eco_slew_threshold ps: [llength $slew_buffers] nets split before the route, [llength $slew_second] after it ($slew_left pins at the threshold on its parasitics)"
foreach entry [concat $slew_unsplit $slew_second_unsplit] {
  puts $summary "Slew split: [lindex $entry 0] not split ([lindex $entry 1])"
}
foreach {corner kind} {SS max SS min FF min} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-5s %-2s %-5s worst slack %7.1f ps  TNS %8.1f ps" \
    [expr {$kind eq "max" ? "setup" : "hold"}] at $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $kind]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $kind]]]
}
close $summary
puts [exec cat $report_dir/eco_summary.txt]

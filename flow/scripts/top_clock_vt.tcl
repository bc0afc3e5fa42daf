# Top: partition clocks set again by Vt on the routed ECO

source [file join [file dirname [info script]] top_corners.tcl]
source [file join [file dirname [info script]] top_eco.tcl]
set ::clock_tree_built 1

load_corners 6_final_eco
set_flow_layers
set_flow_dont_use
set block [ord::get_db_block]
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/6_final_eco.spef
}
read_flow_sdc
report_corner_timing clock_vt_before
report_partition_clocks

# the delay buffers in front of a partition's clk pin, nearest first
proc partition_delay_chain {block name} {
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
  return $chain
}

# Set each partition back by the Vt of its delay buffers alone. A Vt twin
# has the same footprint and pins, so no wire changes and the ECO's
# parasitics stay valid. The partitions have a clock branch of their own,
# so the ECO's reroutes should leave them in place and this step should
# keep every chain. A partition whose registers are within vt_tolerance
# ps of the top's mean at SS and FF is kept. Otherwise each buffer,
# nearest the pin first, keeps its size and takes whichever of its RVT,
# LVT and SLVT twins brings the worse corner nearest, until it is within
# the tolerance.
set vt_tolerance 6.0
set partitions [concat $north_row $south_row]
foreach corner {SS FF} {
  dict set means $corner [lindex [top_clock_range $corner] 1]
}
set swaps {}
foreach name $partitions {
  set before [partition_clock_errors $name $means]
  set chain [partition_delay_chain $block $name]
  set changes {}
  foreach inst $chain {
    if {[worse_error [partition_clock_errors $name $means]] <= $vt_tolerance} {
      break
    }
    set original [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $original -> stem vt]} {
      continue
    }
    set best_master $original
    set best_error [worse_error [partition_clock_errors $name $means]]
    foreach twin {R L SL} {
      set candidate $stem$twin
      if {$candidate eq $original} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $candidate]
      set now [worse_error [partition_clock_errors $name $means]]
      if {$now < $best_error} {
        set best_error $now
        set best_master $candidate
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best_master]
    if {$best_master ne $original} {
      lappend changes "[$inst getName] $original to $best_master"
      dict set swaps [$inst getName] $best_master
    }
  }
  puts [format "  %s: registers at SS %+.1f ps and FF %+.1f ps from the top's mean, %d delay buffers; %s; now SS %+.1f ps and FF %+.1f ps" \
    $name {*}$before [llength $chain] [expr {[llength $changes] > 0 ? [join $changes ", "] : "kept"}] \
    {*}[partition_clock_errors $name $means]]
}
puts "Swapped the Vt of [dict size $swaps] delay buffers"

# Hold at FF on paths that end at a partition pin, by the Vt of the top's
# data cells. The set-back above is judged at SS, and the delay chains hang
# on a leaf net whose wire delay does not scale with the corner, so the
# update partition's registers stay later than the top's at FF: flat timing
# read them 18.1 ps after the top's mean at FF against 2.2 ps at SS, and
# the port scan_in[8] into its scan input at -0.1 ps of hold at FF, where
# the top's own session read +6.9 ps on the partition's view. Each such
# endpoint under hold_vt_margin has the top cells on its worst path given
# their next slower twin (SLVT to LVT, LVT to RVT), one at a time from the
# partition pin back, until it reaches the margin. A twin keeps the
# footprint, pins and wires. A swap that takes the setup slack through the
# cell at SS under hold_vt_setup_margin is undone.
set hold_vt_margin 20.0
set hold_vt_setup_margin 5.0
set hold_endpoints {}
foreach path [find_timing_paths -path_delay min -scenes FF -group_path_count 400 \
    -endpoint_path_count 1 -slack_max $hold_vt_margin -sort_by_slack] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {[lindex [split $endpoint /] 0] in $partitions} {
    lappend hold_endpoints $endpoint
  }
}
set hold_swaps {}
foreach endpoint $hold_endpoints {
  set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay min -scenes FF] 0]
  set before [get_property $path slack]
  set drivers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [llength [split [get_full_name $pin] /]] == 2} {
      set drivers [linsert $drivers 0 [get_full_name $pin]]
    }
  }
  set changes {}
  foreach driver $drivers {
    set cell [get_cells -of_objects [get_pins $driver]]
    set name [get_full_name $cell]
    if {$name in $partitions || [dict exists $hold_swaps $name] || [dict exists $swaps $name]
        || [string match *clk* $name] || [string match *clock* $name]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L twin] && ![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R twin]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    if {[get_property [get_pins $driver] slack_max] < $hold_vt_setup_margin} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    dict set hold_swaps $name $twin
    lappend changes "$name $master to $twin"
    set slack [get_property [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay min -scenes FF] 0] slack]
    if {$slack >= $hold_vt_margin} {
      break
    }
  }
  set after [get_property [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay min -scenes FF] 0] slack]
  puts [format "  hold into a partition: %s at %.1f ps; %s; now %.1f ps" $endpoint $before \
    [expr {[llength $changes] > 0 ? [join $changes ", "] : "no top cell to swap"}] $after]
}
puts "Swapped [dict size $hold_swaps] data cells to a slower Vt for hold into the partitions"
report_corner_timing clock_vt_after
report_partition_clocks
report_check_types -max_slew -violators > $report_dir/clock_vt_electrical.txt

set summary [open $report_dir/clock_vt_summary.txt w]
puts $summary "[dict size $swaps] delay buffers given another Vt, [dict size $hold_swaps] data cells a slower Vt for hold into the partitions"
foreach {corner kind} {SS max SS min FF min} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-5s %-2s %-5s worst slack %7.1f ps  TNS %8.1f ps" \
    [expr {$kind eq "max" ? "setup" : "hold"}] at $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $kind]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $kind]]]
}
close $summary
puts [exec cat $report_dir/clock_vt_summary.txt]

# Fill again, so that the fill beside a swapped buffer matches its new
# implant as the ECO's fill does.
remove_fillers
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# No extraction ran in this session, so the router's patches are still in
# the block and the database may be written.
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
file copy -force $build_dir/6_final_eco.spef $build_dir/6_final.spef

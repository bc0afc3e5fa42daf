# Top two-corner setup

source [file join [file dirname [info script]] top_setup.tcl]

# The dates pick one release per group, because the FF corner has a second
# SIMPLE_RVT release.
set corner_names {SS FF}
set library_releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

proc read_corner_libraries {corners} {
  global platform vt_tags library_releases partition_levels root

  source $platform/liberty_suppressions.tcl
  # The FF views of the RVT XOR cells carry a non-unate arc that the SS
  # views lack, which is harmless.
  suppress_message STA 1111
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $vt_tags {
      foreach {group release} $library_releases {
        read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib*]
      }
    }
    foreach part $partition_levels {
      read_liberty -corner $corner $root/build/$part/views/${part}_$corner.lib
    }
  }
}

# Shift paths are timed too, so scan_en is freed after each read of the
# SDC. Hold repair then covers the stitched chains.
proc read_flow_sdc {} {
  global sdc_file

  puts "Reading constraints from $sdc_file"
  read_sdc $sdc_file
  unset_case_analysis [get_ports scan_en]
}

proc load_corners {stage} {
  global build_dir platform corner_names

  read_corner_libraries $corner_names
  read_db $build_dir/$stage.odb
  read_flow_sdc
  source $platform/setRC.tcl
}

proc report_corner_timing {tag} {
  global report_dir

  puts "Timing at $tag"
  foreach {corner kind} {SS max SS min FF min} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s %s: worst slack %.1f ps, TNS %.1f ps" $tag $corner \
      [expr {$kind eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $kind]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $kind]]]
  }
  report_checks -path_delay max -scenes SS -fields {fanout cap slew} -digits 1 > $report_dir/${tag}_setup_path.txt
  report_checks -path_delay min -scenes FF -fields {fanout cap slew} -digits 1 > $report_dir/${tag}_hold_path.txt
}

# Return the mean clock arrival at a partition's registers from its pin
# (in ps), as its view session measured it.
proc partition_insertion {part corner} {
  global root

  set file $root/build/$part/views/${part}_${corner}_clock.txt
  if {![file exists $file]} {
    error "No clock arrivals for the $corner view of $part"
  }
  set input [open $file]
  lassign [read $input] earliest mean latest
  close $input
  return $mean
}

# Print the slow clock arrival at the top's flops and at each partition's
# flops, which is the arrival at its pin plus its own insertion delay.
proc report_partition_clocks {} {
  global north_row south_row

  set partitions [concat $north_row $south_row]
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] in $partitions} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "Top clk registers: %d, arrival at SS %.1f to %.1f ps, mean %.1f ps" \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean]
  foreach name $partitions {
    set part [get_property [get_cells $name] ref_name]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set insertion [partition_insertion $part SS]
    puts [format "%-9s clk pin %.1f ps, insertion %.1f ps, flops at %.1f ps (%+.1f ps from the top mean)" \
      $name $arrival $insertion [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $mean}]]
  }
}

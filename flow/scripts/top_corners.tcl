# Top two-corner setup

source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]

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

# clk register pins of the top's own logic
proc top_clock_pins {} {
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

# Return the earliest, mean and latest arrival at the top's own registers
# in one corner.
proc top_clock_range {corner} {
  set arrivals {}
  foreach pin [top_clock_pins] {
    lappend arrivals [clock_arrival $pin $corner]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [lindex $arrivals 0] $mean [lindex $arrivals end]]
}

# Print the clock arrival at the top's registers and at each partition's
# registers, which is the arrival at its pin plus its view's mean
# insertion, at SS and FF.
proc report_partition_clocks {} {
  global north_row south_row corner_names

  foreach corner $corner_names {
    lassign [top_clock_range $corner] earliest mean($corner) latest
    puts [format "Top clk registers: %d, arrival at %s %.1f to %.1f ps, mean %.1f ps" \
      [llength [top_clock_pins]] $corner $earliest $latest $mean($corner)]
  }
  foreach name [concat $north_row $south_row] {
    set part [get_property [get_cells $name] ref_name]
    set line [format "%-9s clk pin" $name]
    foreach corner $corner_names {
      set arrival [clock_arrival [get_pins $name/clk] $corner]
      set flops [expr {$arrival + [partition_insertion $part $corner]}]
      append line [format " %s %.1f ps, flops %.1f ps (%+.1f);" $corner $arrival $flops [expr {$flops - $mean($corner)}]]
    }
    puts [string trimright $line ";"]
  }
}

# Two-corner session setup

source [file join [file dirname [info script]] setup.tcl]

# Slow and fast cell views as two corners. The dates pick one release per
# group, because the FF corner has a second SIMPLE_RVT release.
set corner_names {SS FF}
set library_releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

proc read_corner_libraries {corners} {
  global platform vt_tags library_releases

  source $platform/liberty_suppressions.tcl
  # The FF views of the RVT XOR cells carry an extra non-unate arc that the
  # SS views lack, which is harmless.
  suppress_message STA 1111
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $vt_tags {
      foreach {group release} $library_releases {
        read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib*]
      }
    }
    # the SRAM has a typical view only, so every corner reads it
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    foreach lib $::block_libraries {
      read_liberty -corner $corner $lib
    }
  }
}

# Later stages time shift paths too, so scan_en is freed after each read of
# the SDC. Its hold repair then covers the stitched chains.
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
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $kind]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $kind]]
    puts [format "%s %s %s: worst slack %.1f ps, TNS %.1f ps" $tag $corner \
      [expr {$kind eq "max" ? "setup" : "hold"}] $worst $total]
  }
  report_checks -path_delay max -scenes SS -fields {fanout cap slew} -digits 1 > $report_dir/${tag}_setup_path.txt
  report_checks -path_delay min -scenes FF -fields {fanout cap slew} -digits 1 > $report_dir/${tag}_hold_path.txt
}

# Registers fed from an input port of the slice get this much more hold
# margin before routing, because routing took up to 16 ps of hold from its
# bus_in registers; the routed ECO mends what is left by Vt. The update
# partition keeps none, since 16 ps of hold buffers there cost 121 ps of
# setup on the bus inputs at SS, and 6 ps cost 40 ps. The SDC gives every
# register 8 ps of hold uncertainty.
set sdc_hold_uncertainty 8.0
set port_hold_margin [expr {$level eq "expt_slice" ? 8.0 : 0.0}]

# Registers that a port reaches or that reach a port, each named with the
# direction of its port. Scan enable and clock fan out to every flop, so
# they are left out.
proc find_port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk scan_en} || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    set seen [dict create [$net getName] 1]
    for {set index 0} {$index < [llength $nets] && $index < 2000} {incr index} {
      set net [lindex $nets $index]
      set iterms [expr {$forward ? [$net getITerms] : [list [$net getFirstOutput]]}]
      foreach iterm $iterms {
        if {$iterm eq "NULL"} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[string match SDFH* [$master getName]]} {
          if {!$forward || [[$iterm getMTerm] getName] in {D SI}} {
            dict set registers [$inst getName] [expr {$forward ? "input" : "output"}]
          }
          continue
        }
        foreach next [$inst getITerms] {
          if {[$next isInputSignal] == $forward} {
            continue
          }
          set next_net [$next getNet]
          if {$next_net ne "NULL" && [$next_net getSigType] eq "SIGNAL" && ![dict exists $seen [$next_net getName]]} {
            dict set seen [$next_net getName] 1
            lappend nets $next_net
          }
        }
      }
    }
  }
  return $registers
}

# Clock pins of the registers fed from an input port
proc input_register_clock_pins {registers} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[dict exists $registers [$inst getName]] && [dict get $registers [$inst getName]] eq "input"} {
      lappend pins $pin
    }
  }
  return $pins
}

# Give every input pin of a timing view the cells' slew limit (320 ps in the
# ASAP7 libraries). write_timing_model writes none, so the level above saw
# no slew limit at these pins and left a spine net at 893 ps into the far
# slices.
proc limit_input_slew {lib_file limit} {
  set input [open $lib_file]
  set lines [split [read $input] \n]
  close $input
  set output [open $lib_file w]
  set count 0
  foreach line $lines {
    puts $output $line
    if {[regexp {^(\s*)direction : input;} $line -> indent]} {
      puts $output "${indent}max_transition : $limit;"
      incr count
    }
  }
  close $output
  puts "Limited the slew at $count input pins of [file tail $lib_file] to $limit ps"
}


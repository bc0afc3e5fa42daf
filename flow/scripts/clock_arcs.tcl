# Clock tree arcs of timing views

# Read the clock tree path arcs of one clock pin of a Liberty file, as a
# dict from "min rise", "min fall", "max rise" and "max fall" to ps
proc read_clock_tree_arcs {lib_file pin_name} {
  set input [open $lib_file]
  set lines [split [read $input] \n]
  close $input
  set arcs [dict create]
  set pin ""
  set side ""
  set edge ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set side ""
      set edge ""
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
      set side [expr {[regexp {^(min|max)_clock_tree_path$} $type -> found] ? $found : ""}]
      set edge ""
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> found]} {
      set edge $found
    } elseif {$pin eq $pin_name && $side ne "" && $edge ne "" && [regexp {^\s*values\("([-0-9.eE+]+)"\);} $line -> value]} {
      if {[dict exists $arcs "$side $edge"]} {
        error "$lib_file gives $pin_name more than one $side clock tree path for $edge"
      }
      dict set arcs "$side $edge" $value
      set edge ""
    }
  }
  foreach key {{min rise} {min fall} {max rise} {max fall}} {
    if {![dict exists $arcs $key]} {
      error "$lib_file gives $pin_name no [lindex $key 0] clock tree path for [lindex $key 1]"
    }
  }
  return $arcs
}

# Find the earliest and latest arrival of each clock edge at the clock pins
# of the registers and SRAMs, in ps after the edge, as a dict from "min
# rise" and so on to the arrival and its pin. A partition's pin adds the
# arcs of its view, given in block_arcs by master and pin, so the
# partition's registers count as sinks too. Clock gates are not registers.
proc clock_sink_arrivals {clock_name block_arcs} {
  set clock [sta::find_clock $clock_name]
  set extremes [dict create]
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set port [get_property $pin lib_pin_name]
    set inner ""
    if {[dict exists $block_arcs $master]} {
      if {![dict exists $block_arcs $master $port]} {
        error "no clock tree arcs for $master/$port in its view"
      }
      set inner [dict get $block_arcs $master $port]
    }
    foreach side {min max} {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          error "[get_full_name $pin] has no $edge arrival of $clock_name"
        }
        set arrival [expr {$arrival - [sta::time_sta_ui [$clock time $edge]]}]
        set sink [get_full_name $pin]
        if {$inner ne ""} {
          set arrival [expr {$arrival + [dict get $inner "$side $edge"]}]
          set sink [format "%s plus %.2f ps in its view" $sink [dict get $inner "$side $edge"]]
        }
        if {![dict exists $extremes "$side $edge"]
            || [tcl::mathfunc::$side $arrival [lindex [dict get $extremes "$side $edge"] 0]] == $arrival} {
          dict set extremes "$side $edge" [list $arrival $sink]
        }
      }
    }
    incr count
  }
  if {$count == 0} {
    error "no register or SRAM on $clock_name"
  }
  puts "Clock $clock_name reaches $count register and SRAM clock pins"
  return $extremes
}

# Set the clock tree arcs of a clock pin to the arrivals. Arcs within
# 0.01 ps of the arrival are left as written, since the arrivals are read
# back in single precision. The library's comment names the script when any
# arc changes.
proc set_clock_tree_arcs {lib_file pin_name extremes generator} {
  set written [read_clock_tree_arcs $lib_file $pin_name]
  set changes 0
  foreach key {{min rise} {min fall} {max rise} {max fall}} {
    lassign [dict get $extremes $key] arrival pin
    set old [dict get $written $key]
    set kept [expr {abs($arrival - $old) < 0.01}]
    puts [format "  %s %s_clock_tree_path %s %s: written %.2f ps, registers and SRAMs %.2f ps at %s" \
      $pin_name {*}$key [expr {$kept ? "kept" : "set"}] $old $arrival $pin]
    if {!$kept} {
      dict set written $key [format %.5f $arrival]
      incr changes
    }
  }
  if {$changes == 0} {
    return 0
  }

  # rewrite the values of this pin only
  set input [open $lib_file]
  set lines [split [read $input] \n]
  close $input
  set rewritten {}
  set pin ""
  set side ""
  set edge ""
  foreach line $lines {
    if {[regexp {^\s*comment\s*:} $line]} {
      set line "  comment : \"clock tree path arcs set from the clock arrivals at the registers and SRAMs by $generator\";"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set side ""
      set edge ""
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
      set side [expr {[regexp {^(min|max)_clock_tree_path$} $type -> found] ? $found : ""}]
      set edge ""
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> found]} {
      set edge $found
    } elseif {$pin eq $pin_name && $side ne "" && $edge ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      set line "${indent}values(\"[dict get $written "$side $edge"]\");"
      set edge ""
    }
    lappend rewritten $line
  }
  set output [open $lib_file.tmp w]
  puts -nonewline $output [join $rewritten \n]
  close $output
  file rename -force $lib_file.tmp $lib_file
  return $changes
}

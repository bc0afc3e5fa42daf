# Routed partition views

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_arcs.tcl]
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output.
read_corner_libraries [list $corner]
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# Copy the constraints without set_driving_cell and set_load, because
# write_timing_model would add the clock driver's delay to every arc of the
# view, and the outputs' 10 fF to the load that the top gives them.
set view_sdc_dir $view_dir/sdc_$corner
file mkdir $view_sdc_dir
foreach file [concat $sdc_file [glob [file dirname $sdc_file]/${level}_common.sdc]] {
  set input [open $file]
  set output [open $view_sdc_dir/[file tail $file] w]
  foreach line [split [read $input] \n] {
    if {![string match set_driving_cell* $line] && ![string match set_load* $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
}

# Scan shift arcs stay in the view, so scan_en is freed here too.
set ::clock_tree_built 1
set sdc_file $view_sdc_dir/[file tail $sdc_file]
read_flow_sdc

# write timing model
set lib_file $view_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $lib_file
limit_input_slew $lib_file 320
puts "Wrote $lib_file from 6_final"

# Write the late clock arrival at the registers and SRAMs, earliest, mean
# and latest, for the top's balance and ECO. They are derated as the top's
# timing is, so they run 5% later than the view's arcs.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set clock_file $view_dir/${level}_${corner}_clock.txt
set output [open $clock_file w]
puts $output [format "%.1f %.1f %.1f" [lindex $arrivals 0] $mean [lindex $arrivals end]]
close $output
puts [format "Wrote %s: registers at %.1f to %.1f ps, mean %.1f ps" $clock_file \
  [lindex $arrivals 0] [lindex $arrivals end] $mean]

# Check the clock tree arcs against the registers and SRAMs
# write_timing_model takes the sinks from the registers' and SRAMs' clock
# pins, not the clock gates', so its arcs are kept while they agree with
# the arrivals without derating, as the model is written. An arc 0.01 ps
# or more away is rewritten from the arrivals.
unset_timing_derate
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set changes [set_clock_tree_arcs $lib_file [get_full_name $source] \
      [clock_sink_arrivals [get_name $clock] {}] flow/scripts/views.tcl]
    puts "Set $changes of the 4 clock tree arcs of [get_full_name $source] in $lib_file"
  }
}

# write abstract once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  puts "Wrote $view_dir/$level.lef"
}

# Split the M6 supply pins of the abstract into short overlapping pieces.
# The drop analysis draws a pin shape's current at the shape's centre, so a
# strap written as one rectangle carries the whole row's current along M6 to
# the middle of the block. Pieces one strap pitch long spread the draw over
# the block as the cells do.
if {$corner eq "SS"} {
  set piece 5.4
  set overlap 0.3
  set input [open $view_dir/$level.lef]
  set lines [split [read $input] \n]
  close $input
  set output [open $view_dir/$level.lef w]
  set supply 0
  set layer ""
  set pieces 0
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
      set supply 0
    }
    if {[regexp {^\s*USE (POWER|GROUND)} $line]} {
      set supply 1
    }
    regexp {^\s*LAYER (\S+)} $line -> layer
    if {$supply && $layer eq "M6" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      for {set start $x1} {$start < $x2 - 1e-6} {set start [expr {$start + $piece}]} {
        set left [expr {max($x1, $start - $overlap)}]
        set right [expr {min($x2, $start + $piece + $overlap)}]
        puts $output [format "%sRECT %.3f %s %.3f %s ;" $indent $left $y1 $right $y2]
        incr pieces
      }
      continue
    }
    puts $output $line
  }
  close $output
  puts "Wrote the supply pins of $view_dir/$level.lef as $pieces pieces"
}

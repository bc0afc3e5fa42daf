# Small placed block for the ECO's slew split (flow/scripts/slew_split.tcl)
#
# An SRAM stands in the middle of the core. Nets cross it from the west
# edge to the east edge:
# - n_one: one load, a buffer's input (like a clock gate's enable driven
#   from across the SRAM pair);
# - n_fan: four loads, two beside the driver and two across the SRAM;
# - y_port: one load, an output port on the east edge.
# A short net, n_short, stays under the threshold. The pass must split the
# three long nets, set the one-load buffers off the SRAM, take each long
# net's slew below the threshold, and leave the short net alone.
# Writes SLEW_SMALL_DIR/result.txt; exits 1 on a failed check.

set out [file normalize $::env(SLEW_SMALL_DIR)]
set platform $::env(FLOW_HOME)/platforms/asap7
set threshold 150.0
file mkdir $out

# SLEW_SPLIT_SCRIPT names a patched copy in the bad case
if {[info exists ::env(SLEW_SPLIT_SCRIPT)]} {
  source $::env(SLEW_SPLIT_SCRIPT)
} else {
  source [file join [file dirname [info script]] .. .. flow scripts slew_split.tcl]
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
source $platform/liberty_suppressions.tcl
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib*] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

set netlist [open $out/slew_small.v w]
puts $netlist {module slew_small (a, b, c, y_port, z_one, z_fan0, z_fan1, z_fan2, z_fan3, z_short);
  input a, b, c;
  output y_port, z_one, z_fan0, z_fan1, z_fan2, z_fan3, z_short;
  wire n_one, n_fan, n_short;
  BUFx2_ASAP7_75t_R u_one (.A(a), .Y(n_one));
  BUFx2_ASAP7_75t_R u_one_load (.A(n_one), .Y(z_one));
  BUFx2_ASAP7_75t_R u_fan (.A(b), .Y(n_fan));
  BUFx2_ASAP7_75t_R u_fan_load0 (.A(n_fan), .Y(z_fan0));
  BUFx2_ASAP7_75t_R u_fan_load1 (.A(n_fan), .Y(z_fan1));
  BUFx2_ASAP7_75t_R u_fan_load2 (.A(n_fan), .Y(z_fan2));
  BUFx2_ASAP7_75t_R u_fan_load3 (.A(n_fan), .Y(z_fan3));
  BUFx2_ASAP7_75t_R u_port (.A(c), .Y(y_port));
  BUFx2_ASAP7_75t_R u_short (.A(a), .Y(n_short));
  BUFx2_ASAP7_75t_R u_short_load (.A(n_short), .Y(z_short));
  fakeram_256x128 u_sram ();
endmodule}
close $netlist
read_verilog $out/slew_small.v
link_design slew_small
initialize_floorplan -die_area {0 0 160 100} -core_area {2 2 158 98} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]

proc place_at {name x y {status PLACED}} {
  global block
  set inst [$block findInst $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus $status
}
place_at u_sram 70 8 FIRM
place_at u_one 5 60
place_at u_one_load 150 60
place_at u_fan 5 30
place_at u_fan_load0 8 30
place_at u_fan_load1 10 30
place_at u_fan_load2 148 30
place_at u_fan_load3 150 30
place_at u_port 5 45
place_at u_short 20 80
place_at u_short_load 24 80
place_pin -pin_name y_port -layer M4 -location {159 45} -pin_size {0.1 0.1}
foreach {port x y} {a 1 60 b 1 30 c 1 45 z_one 159 60 z_fan0 1 31 z_fan1 1 32 z_fan2 159 30 z_fan3 159 31
    z_short 1 80} {
  place_pin -pin_name $port -layer M4 -location [list $x $y] -pin_size {0.1 0.1}
}

create_clock -name clk -period 1000
set_input_transition 20 [all_inputs]
set_load 2 [get_ports y_port]
source $platform/setRC.tcl
estimate_parasitics -placement

set results {}
set failed 0
proc check {ok message} {
  global results failed
  if {$ok} {
    lappend results "PASS $message"
  } else {
    lappend results "FAIL $message"
    set failed 1
  }
}
proc pin_slew {pin} {
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [expr {max($slew, [get_property [get_pins $pin] $property])}]
  }
  return $slew
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# the inputs are as described
set before [dict create \
  one [pin_slew u_one_load/A] fan [pin_slew u_fan_load3/A] short [pin_slew u_short_load/A]]
dict for {name slew} $before {
  lappend results [format "slew before %s %.1f ps" $name $slew]
}
check [expr {[dict get $before one] >= $threshold && [dict get $before fan] >= $threshold}] \
  "n_one and n_fan reach $threshold ps before the pass"
check [expr {[dict get $before short] < $threshold}] "the short net is under $threshold ps before the pass"

lassign [split_slew_nets $block $threshold $out/violators.txt BUFx6f_ASAP7_75t_R test_slew] added unsplit
check [regexp -line {^y_port\s.*\(VIOLATED\)} [exec cat $out/violators.txt]] "y_port reaches $threshold ps before the pass"
check [expr {[llength $added] == 3}] "three nets split ([llength $added]: $added)"
check [expr {[llength $unsplit] == 0}] "no net left unsplit ($unsplit)"

# the one-load net's buffer drives the load and stands off the SRAM
set one_driver [driver_of [[[$block findInst u_one_load] findITerm A] getNet]]
check [expr {$one_driver in $added}] "u_one_load is driven by a new buffer ($one_driver)"
set sram [[$block findInst u_sram] getBBox]
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set inside [expr {$x >= [$sram xMin] && $x <= [$sram xMax] && $y >= [$sram yMin] && $y <= [$sram yMax]}]
  check [expr {!$inside}] [format "%s at (%.1f %.1f) is off the SRAM" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set port_driver [driver_of [[$block findBTerm y_port] getNet]]
check [expr {$port_driver in $added}] "y_port is driven by a new buffer ($port_driver)"
set fan_near [driver_of [[[$block findInst u_fan_load0] findITerm A] getNet]]
set fan_far [driver_of [[[$block findInst u_fan_load3] findITerm A] getNet]]
check [expr {$fan_near eq "u_fan" && $fan_far in $added}] "n_fan's far loads moved to a new buffer, its near ones kept ($fan_near, $fan_far)"
set short_driver [driver_of [[[$block findInst u_short_load] findITerm A] getNet]]
check [expr {$short_driver eq "u_short"}] "the short net is not split"

# slews after the split, on the new placement
estimate_parasitics -placement
set after [dict create one [pin_slew u_one_load/A] fan [pin_slew u_fan_load3/A]]
dict for {name slew} $after {
  lappend results [format "slew after %s %.1f ps" $name $slew]
}
report_check_types -max_slew -violators -digits 1 > $out/violators_after.txt
set left [regexp -all -line {\(VIOLATED\)} [exec cat $out/violators_after.txt]]
check [expr {$left == 0}] "no pin or port at $threshold ps or more after the split ($left, violators_after.txt)"

set output [open $out/result.txt w]
puts $output [join $results \n]
puts $output [expr {$failed ? "FAIL slew-split-small" : "PASS slew-split-small"}]
close $output
puts [exec cat $out/result.txt]
exit $failed

# Views of the small partitions

# Time partition SMALL_LEVEL of the small design in SMALL_DIR alone at
# SMALL_CORNER, and write its view and clock arrivals where the flow keeps them
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(SMALL_DIR)
set level $::env(SMALL_LEVEL)
set corner $::env(SMALL_CORNER)
suppress_msg 1212

# load the level
# The clock gate's when condition is dropped, as in flat timing, because the
# small design holds its enable at 1.
foreach group {INVBUF SEQ SIMPLE} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${corner}_nldm_2\[12\]*.lib*] {
    if {$group eq "SEQ"} {
      set copy $out/liberty/[file tail $library]
      file mkdir $out/liberty
      exec awk {/timing_type : combinational/ {arc = NR}
                /when : "\(ENA\) \+ \(!ENA \* SE\)";/ && NR == arc + 1 {next}
                {print}} $library > $copy
      set library $copy
    }
    read_liberty $library
  }
}
read_verilog $out/$level/layout/final.v
link_design $level
read_spef $out/$level/parasitics/$corner.spef

# constrain as the flow's view session does, with no driving cell at clk
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# write the view and the earliest, mean and latest register clock arrival
set views $out/$level/views
file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
set arrivals {}
foreach pin [all_registers -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $views/${level}_${corner}_clock.txt w]
puts $file [format "%.1f %.1f %.1f" [lindex $arrivals 0] $mean [lindex $arrivals end]]
close $file
puts [format "Wrote the %s view of %s: registers at %.1f to %.1f ps, mean %.1f ps" $corner $level \
  [lindex $arrivals 0] [lindex $arrivals end] $mean]
